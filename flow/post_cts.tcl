# SRAM clock taps and timing repair after the tree

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(DGR_SRAM_CLOCK_CELL)]
set lead_target [expr { $::env(DGR_SRAM_LEAD_PS) }]

# The buffers that the tree builder puts below each clock gate stay in place.
# Its balance of the clone clock pins counts them, and with them taken out the
# gated registers arrived 17 to 24 ps ahead of the free ones.

# Read the constraints again, now that the clocks are propagated, so that the
# port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(DGR_SDC)

# Time hold on the reset pins, as the shift mode does at a zero minimum input
# delay. The functional constraints leave it out because both resets are
# asynchronous there, and route_8 then missed it by 33 ps in shift.
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]

proc driver_of { net } {
  foreach pin [$net getITerms] {
    if { [$pin getIoType] eq "OUTPUT" } {
      return $pin
    }
  }
  return NULL
}

# Return the tree nets from a leaf buffer's input up to the clk port, or an
# empty list where a clock gate stands in between.
proc tree_path { net } {
  set path {}
  while { ![llength [$net getBTerms]] } {
    set driver [driver_of $net]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return {}
    }
    lappend path $net
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [lappend path $net]
}

# find the free leaf buffers of clk, which drive register clock pins
set leaves {}
foreach inst [$block getInsts] {
  if { ![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] eq "NULL" } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if { [$output getSigType] ne "CLOCK" } {
    continue
  }
  set registers 0
  foreach pin [$output getITerms] {
    if { [$pin getIoType] eq "INPUT" && [[$pin getMTerm] getSigType] eq "CLOCK" } {
      incr registers
    }
  }
  if { $registers == 0 } {
    continue
  }
  set path [tree_path [[$inst findITerm A] getNet]]
  if { [llength $path] && [[lindex [[lindex $path end] getBTerms] 0] getName] eq "clk" } {
    lappend leaves [list $inst $path]
  }
}
if { ![llength $leaves] } {
  utl::error FLW 953 "cts: no free leaf buffer found on clk"
}
puts "cts: [llength $leaves] free leaf buffers on clk"

proc place_at { inst x y } {
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

proc mean_arrival { corner } {
  lassign [::clock_arrival::measure clk] clock_name register_pins means
  return [sta::time_sta_ui [dict get $means $corner]]
}

proc pin_arrival { name corner } {
  set vertex [lindex [[sta::find_pin "$name/clk"] vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]]
}

# Clock each bank's two SRAMs from a buffer of their own in the bank's pin
# channel. Its input taps the tree of the nearest free leaf buffer, at the
# level whose lead at FF comes closest to the target: the SRAMs then clock a
# stated step ahead of the registers, which gives their inputs hold time, and
# the step stays well short of the SRAM read's hold margin at every corner.
set banks {}
foreach name $::dgr_sram_clock_pins {
  dict lappend banks [string range $name 0 [expr { [string last / $name] - 1 }]] $name
}
set bank 0
foreach wrapper [lsort [dict keys $banks]] {
  set macros [dict get $banks $wrapper]
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$bank"]
  set net [odb::dbNet_create $block "sram_clock_$bank"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set xs {}
  set ys {}
  foreach name $macros {
    set macro [$block findInst $name]
    [$macro findITerm clk] connect $net
    set box [$macro getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [$box yMin]
  }
  set x [expr { ([lindex $xs 0] + [lindex $xs end]) / 2 }]
  set y [expr { [tcl::mathfunc::min {*}$ys] - 3000 }]
  place_at $buffer $x $y

  # nearest free leaf buffer
  set best {}
  set best_distance 0
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { ![llength $best] || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }

  # try each level of its tree, from the leaf upwards
  set choice {}
  foreach tap [lindex $best 1] {
    [$buffer findITerm A] connect $tap
    estimate_parasitics -placement
    set lead [expr { [mean_arrival fast] - [pin_arrival [lindex $macros 0] fast] }]
    puts [format "cts: %s tap %s lead at FF %.1f ps" $wrapper [$tap getName] $lead]
    if { ![llength $choice] || abs($lead - $lead_target) < abs([lindex $choice 1] - $lead_target) } {
      set choice [list $tap $lead]
    }
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect [lindex $choice 0]
  puts [format "cts: %s clocked from %s, %.1f um from its leaf, lead at FF %.1f ps" $wrapper \
    [[lindex $choice 0] getName] [expr { $best_distance / 1000.0 }] [lindex $choice 1]]
  incr bank
}

# legalize the new buffers before parasitics are estimated
detailed_placement
estimate_parasitics -placement

# report the SRAM clock lead over the registers at each corner
foreach corner {slow fast} {
  set mean [mean_arrival $corner]
  foreach name $::dgr_sram_clock_pins {
    set arrival [pin_arrival $name $corner]
    puts [format "cts: %s %s clock %.1f ps, register mean %.1f ps, lead %.1f ps" $corner $name \
      $arrival $mean [expr { $mean - $arrival }]]
  }
}

repair_timing_helper
detailed_placement
check_placement -verbose
