# Port timing of the routed block or of its model

set role $::env(DGR_VIEWS_ROLE)
set table $::env(DGR_VIEWS_TABLE)

# ports compared, by clock
set inputs {
  clk {in_valid[0] in_valid[3] in_data[0] in_data[255] in_data[1023] out_ready[0] out_ready[3] scan_in[0]}
  ring_clk {ring_in ring_shift ring_capture ring_update scan_in[8]}
}
set outputs {
  clk {in_ready[0] in_ready[3] out_valid[0] out_valid[3] out_data[0] out_data[1023] scan_out[0]}
  ring_clk {ring_out scan_out[8]}
}

# Registers whose clock arrival the top must match, by port group, and all
# registers of each clock, from whose mean the port budgets count. The scan
# ports are left out, because the shift mode times them at the test clock.
set groups {
  west clk {in_valid* in_data* in_ready*}
  east clk {out_valid* out_data* out_ready*}
  ring ring_clk {ring_in ring_shift ring_capture ring_update ring_out}
  clk clk *
  ring_clk ring_clk *
}

# read the block or the model
if { $role eq "block" } {
  read_db $::env(DGR_VIEWS_DB)
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  foreach library $::env(DGR_VIEWS_LIBS) {
    read_liberty $library
  }
  puts "views: read $::env(DGR_VIEWS_DB) and [llength $::env(DGR_VIEWS_LIBS)] Liberty files"
} elseif { $role eq "model" } {
  source [file join [file dirname [info script]] views_ports.tcl]
  read_liberty $::env(DGR_VIEWS_LIB)
  model_top [netlist_ports $::env(DGR_VIEWS_NETLIST)] [file rootname $table]_top.v
  puts "views: read $::env(DGR_VIEWS_LIB) into a top of its own"
} else {
  error "views: DGR_VIEWS_ROLE is $role, not block or model"
}

# Set the same clocks and loads on both, with inputs at the model's own 0 ps
# slew. No derate or uncertainty is set, because the model carries neither.
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_input_transition 0 [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports out_*]
dict for {clock ports} $inputs {
  set_input_delay 0 -clock $clock [get_ports $ports]
}
dict for {clock ports} $outputs {
  set_output_delay 0 -clock $clock [get_ports $ports]
}

# The load lines of the SDC are timed wrongly until the SPEF is read again.
if { $role eq "block" } {
  read_spef $::env(DGR_VIEWS_SPEF)
  puts "views: read $::env(DGR_VIEWS_SPEF)"
}

# Time setup and hold at the inputs, as setup = period - slack and hold = -slack
# with the data at the pin at the clock edge, and clock to output, latest and
# earliest.
proc time_ports { file suffix } {
  dict for {clock ports} $::inputs {
    set period [get_property [get_clocks $clock] period]
    foreach port $ports {
      foreach delay {max min} kind {setup hold} {
        set paths [find_timing_paths -from [get_ports $port] -path_delay $delay]
        if { [llength $paths] != 1 } {
          error "views: no $kind path from $port"
        }
        set slack [get_property [lindex $paths 0] slack]
        set value [expr { $kind eq "setup" ? $period - $slack : -$slack }]
        puts $file [format "%s%s\t%s\t%s\t%.2f" $kind $suffix $port $clock $value]
      }
    }
  }
  dict for {clock ports} $::outputs {
    foreach port $ports {
      foreach delay {max min} kind {output_max output_min} {
        set paths [find_timing_paths -to [get_ports $port] -path_delay $delay]
        if { [llength $paths] != 1 } {
          error "views: no path to $port"
        }
        set arrival [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
        puts $file [format "%s%s\t%s\t%s\t%.2f" $kind $suffix $port $clock $arrival]
      }
    }
  }
}

set file [open $table.part w]
puts $file "kind\tport\tclock\tps"
time_ports $file ""

# Time the block again with the 20 ps slew of a BUFx4 on every input, to show
# what the model's fixed slew leaves out.
if { $role eq "block" } {
  set_input_transition 20 [all_inputs]
  time_ports $file "_slew20"
}

# Measure the clock arrival at the registers of each group, midway between
# the earliest and the latest, as the port budgets count it. The clock pins
# still have the 20 ps slew set above.
if { $role eq "block" } {
  foreach {group clock patterns} $groups {
    if { $patterns eq "*" } {
      set registers [all_registers -clock $clock -cells]
    } else {
      set registers [concat \
        [get_fanout -from [get_ports -quiet $patterns -filter "direction == input"] -endpoints_only -only_cells] \
        [get_fanin -to [get_ports -quiet $patterns -filter "direction == output"] -startpoints_only -only_cells]]
    }
    set arrivals {}
    foreach register [lsort -unique $registers] {
      if { [string match ICG* [get_property $register ref_name]] || [string match fakeram* [get_property $register ref_name]] } {
        continue
      }
      foreach pin [get_pins -of_objects $register -filter "is_register_clock == 1"] {
        set vertex [lindex [$pin vertices] 0]
        set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
        set late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
        lappend arrivals [expr { ($early + $late) / 2 * 1e12 }]
      }
    }
    if { [llength $arrivals] == 0 } {
      error "views: no register clock pin on the $group ports"
    }
    set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    foreach kind {insertion_min insertion_mean insertion_max} value [list [tcl::mathfunc::min {*}$arrivals] $mean \
      [tcl::mathfunc::max {*}$arrivals]] {
      puts $file [format "%s\t%s\t%s\t%.2f" $kind $group $clock $value]
    }
    puts [format "views: %s, %d registers on %s, clock arrival %.1f to %.1f ps, mean %.1f ps" \
      $group [llength $arrivals] $clock [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
  }
}

close $file
file rename -force $table.part $table
puts "views: wrote $table"
