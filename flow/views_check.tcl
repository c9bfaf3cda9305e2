# hand-off view read-back

source [file join [file dirname [info script]] views_ports.tcl]

set netlist $::env(DGR_VIEWS_NETLIST)
set ports [netlist_ports $netlist]
set bits [port_bits $ports]

if { [info exists ::env(DGR_VIEWS_LIB)] } {
  set model $::env(DGR_VIEWS_LIB)

  # read the model alone
  read_liberty $model
  set cells [get_lib_cells */dgr]
  if { [llength $cells] != 1 } {
    error "views: $model holds [llength $cells] cells named dgr"
  }
  set cell [lindex $cells 0]

  # compare its pins with the netlist's ports
  set pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if { ![$pin is_bus] } {
      dict set pins [get_property $pin name] [get_property $pin direction]
    }
  }
  set faults 0
  dict for {bit direction} $bits {
    if { ![dict exists $pins $bit] } {
      puts "views: $model has no pin $bit"
      incr faults
    } elseif { [dict get $pins $bit] ne $direction } {
      puts "views: $model has $bit as [dict get $pins $bit], the netlist as $direction"
      incr faults
    }
  }
  dict for {pin direction} $pins {
    if { ![dict exists $bits $pin] && $pin ni {VDD VSS} } {
      puts "views: $model has pin $pin, which the netlist lacks"
      incr faults
    }
  }
  if { $faults > 0 } {
    error "views: $model does not match the ports of $netlist ($faults faults)"
  }

  # count the arcs, and list the ports that none reaches
  set arcs 0
  set timed {}
  foreach arc [$cell timing_arc_sets] {
    incr arcs
    foreach end [list [$arc from] [$arc to]] {
      if { $end ne "NULL" } {
        dict set timed [get_property $end name] 1
      }
    }
  }
  set untimed {}
  foreach bit [dict keys $bits] {
    if { ![dict exists $timed $bit] } {
      lappend untimed $bit
    }
  }

  # instantiate the model in a top of its own
  model_top $ports [file dirname $model]/check/[file rootname [file tail $model]]_top.v

  # time clock to output at the survivor lanes' load
  create_clock -name clk -period 1250 [get_ports clk]
  set_propagated_clock [all_clocks]
  set_load 10 [get_ports {out_valid[0]}]
  set_output_delay 0 -clock clk [get_ports {out_valid[0]}]
  set figures {}
  foreach delay {max min} {
    set path [find_timing_paths -to [get_ports {out_valid[0]}] -path_delay $delay]
    if { [llength $path] != 1 } {
      error "views: $model has no clock to output arc at out_valid\[0\]"
    }
    lappend figures [get_property [lindex [get_property $path points] end] arrival]
  }
  puts [format "views: %s loads, %d ports, %d pins, %d timing arcs, out_valid\[0\] clock to output %.1f ps max %.1f ps min at 10 fF" \
    $model [dict size $bits] [dict size $pins] $arcs {*}$figures]
  puts "views: [llength $untimed] ports without an arc: [join [lsort -dictionary $untimed] { }]"
} elseif { [info exists ::env(DGR_VIEWS_LEF)] } {
  set abstract $::env(DGR_VIEWS_LEF)

  # read the abstract over the platform's technology, in openroad
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  read_lef $abstract
  set master [[ord::get_db] findMaster dgr]
  if { $master == "NULL" } {
    error "views: $abstract has no macro dgr"
  }

  # compare its pins with the netlist's ports and supplies
  set faults 0
  dict for {bit direction} [dict merge $bits {VDD inout VSS inout}] {
    set term [$master findMTerm $bit]
    if { $term == "NULL" || [llength [$term getMPins]] == 0 } {
      puts "views: $abstract has no pin $bit"
      incr faults
    }
  }
  set extra [expr { [llength [$master getMTerms]] - ([dict size $bits] + 2 - $faults) }]
  if { $faults > 0 || $extra != 0 } {
    error "views: $abstract does not match the ports of $netlist ($faults missing, $extra extra)"
  }
  puts [format "views: %s loads, macro dgr %.3f x %.3f um, class %s, %d pins" $abstract \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
    [$master getType] [llength [$master getMTerms]]]
} else {
  set constraints $::env(DGR_VIEWS_SDC)
  set parasitics $::env(DGR_VIEWS_SPEF)

  # link the netlist to the slow cells
  suppress_msg 1212
  foreach library $::env(DGR_VIEWS_LIBS) {
    read_liberty $library
  }
  read_verilog $netlist
  link_design dgr

  # read the parasitics and the constraints, and stop on any warning
  sta::redirect_string_begin
  set failed [catch {
    read_spef $parasitics
    read_sdc $constraints
  } message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if { $failed } {
    error "views: $message"
  }
  set warnings [regexp -all -line {^Warning} $log]
  if { $warnings > 0 } {
    error "views: $warnings warnings while reading $parasitics and $constraints"
  }
  puts "views: $netlist links with [llength [get_cells *]] instances, $parasitics and $constraints load,\
    [llength [all_clocks]] clocks"
}
