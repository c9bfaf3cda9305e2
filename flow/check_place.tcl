# placement checks

# read the source constraints again and stop on any query that matches nothing
utl::redirectStringBegin
read_sdc $::env(DGR_SDC)
set sdc_log [utl::redirectStringEnd]
puts $sdc_log
set unmatched [regexp -all -line {(not found|matches nothing|no valid)} $sdc_log]

# stop on unconstrained endpoints, unclocked registers and loops
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_log [utl::redirectStringEnd]
puts $setup_log
set setup_faults [regexp -all -line {^Warning} $setup_log]

# stop on illegal cells and macros
set placement_faults 0
if { [catch { check_placement -verbose } message] } {
  puts "check_placement: $message"
  set placement_faults 1
}

# stop on supply pins off the grid
set grid_faults 0
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    puts "check_power_grid $net: $message"
    incr grid_faults
  }
}

puts "placement checks: $unmatched unmatched constraints, $setup_faults timing setup warnings,\
  $placement_faults placement violations, $grid_faults supply nets with faults"
if { $unmatched + $setup_faults + $placement_faults + $grid_faults > 0 } {
  utl::error FLW 921 "placement checks failed"
}
