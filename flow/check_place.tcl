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

# stop on macros outside the core or on top of each other
set macro_faults 0
set core [[ord::get_db_block] getCoreArea]
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $edges x0 y0 x1 y1
  if { $x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax] } {
    puts "macro [$inst getName] lies outside the core"
    incr macro_faults
  }
  foreach {name other} $placed {
    lassign $other u0 v0 u1 v1
    if { $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1 } {
      puts "macro [$inst getName] overlaps $name"
      incr macro_faults
    }
  }
  lappend placed [$inst getName] $edges
}

# stop on supply pins off the grid
set grid_faults 0
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    puts "check_power_grid $net: $message"
    incr grid_faults
  }
}

# stop on supply pins that no net reaches
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      if { $floating < 10 } {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr floating
    }
  }
}

puts "placement checks: $unmatched unmatched constraints, $setup_faults timing setup warnings,\
  $placement_faults placement violations, $macro_faults macro faults, $grid_faults supply nets with faults,\
  $floating unconnected supply pins"
if { $unmatched + $setup_faults + $placement_faults + $macro_faults + $grid_faults + $floating > 0 } {
  utl::error FLW 921 "placement checks failed"
}
