# Port budgets on the timing model, as the top sees them

source [file join [file dirname [info script]] views_ports.tcl]
set corner $::env(DGR_VIEWS_CORNER)

# read the model and the driving cell's library
foreach library $::env(DGR_VIEWS_DRIVER_LIBS) {
  read_liberty $library
}
read_liberty $::env(DGR_VIEWS_LIB)
model_top [netlist_ports $::env(DGR_VIEWS_NETLIST)] [file dirname $::env(DGR_VIEWS_REPORT)]/budget_${corner}_top.v
puts "views: read $::env(DGR_VIEWS_LIB) into a top of its own"

# read the block's clock insertion at the registers of each port group
set insertion [dict create]
set file [open $::env(DGR_VIEWS_INSERTION)]
foreach line [split [read $file] "\n"] {
  lassign [split $line "\t"] kind group clock value
  if { $kind eq "insertion_mean" } {
    dict set insertion $group $value
  }
}
close $file
foreach group {west east ring} {
  if { ![dict exists $insertion $group] } {
    error "views: $::env(DGR_VIEWS_INSERTION) gives no insertion for the $group ports"
  }
}

# clocks and environment of the functional mode
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Propagate the clocks as the top does. With ideal clocks OpenSTA moves the
# model's capture edge by a macro clock tree delay, which the arcs leave out.
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \
  [get_ports {in_valid* in_data* out_ready* ring_in ring_shift ring_capture ring_update}]
set_load 4 [all_outputs]
set_load 10 [get_ports out_*]

# The top derates the model's arcs as it derates its own cells.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# The clock reaches the model's clock pin at 0, with no driver. Place the
# top's registers at the block's insertion L, so that an input leaves at L
# plus its budget and an output is captured at L plus a period.
set budgets {
  west clk 500 {in_valid* in_data*} {in_ready*}
  east clk 625 {out_ready*} {out_valid* out_data*}
  ring ring_clk 5000 {ring_in ring_shift ring_capture ring_update} {ring_out}
}
foreach {group clock budget inputs outputs} $budgets {
  set latency [dict get $insertion $group]
  set_input_delay -clock $clock -max [expr { $latency + $budget }] [get_ports $inputs]
  set_input_delay -clock $clock -min $latency [get_ports $inputs]
  set_output_delay -clock $clock -max [expr { $budget - $latency }] [get_ports $outputs]
  set_output_delay -clock $clock -min [expr { -$latency }] [get_ports $outputs]
  puts [format "views: %s ports on %s, budget %d ps, top registers at %.1f ps" $group $clock $budget $latency]
}

# report the worst path of each group and direction
set lines [list [format "%-6s %-8s %-6s %9s %9s  %s" ports clock check "L ps" "slack ps" "worst path"]]
set misses 0
foreach {group clock budget inputs outputs} $budgets {
  foreach side {from to} ports [list $inputs $outputs] {
    foreach delay {max min} check {setup hold} {
      set paths [find_timing_paths -$side [get_ports $ports] -path_delay $delay -sort_by_slack]
      if { [llength $paths] == 0 } {
        error "views: no $check path $side the $group ports"
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      if { $slack < 0 } {
        incr misses
      }
      set ends "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
      lappend lines [format "%-6s %-8s %-6s %9.1f %+9.1f  %s" $group $clock $check [dict get $insertion $group] \
        $slack $ends]
    }
  }
}

# Print the table. A miss is a figure here, which the sign-off slack check
# judges on the block itself, so only a failure to run stops the target.
set file [open $::env(DGR_VIEWS_REPORT) w]
foreach line $lines {
  puts "views: $line"
  puts $file $line
}
set result "port budgets on the $corner model with the top at the block's insertion: $misses of 12 worst paths miss"
puts "views: $result"
puts $file $result
close $file
