# scan chain stitching by location

# let the lane state registers seeded before global placement go
source $::env(DGR_FLOW)/read_path.tcl
source $::env(DGR_FLOW)/lane_seed.tcl
lane_seed_release

set block [ord::get_db_block]
set db [ord::get_db]
set chains_on_clk 8
set band_size 12

# follow a clock pin back through gates and buffers to its port
proc clock_source { iterm } {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if { $net == "NULL" } {
      return ""
    }
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver $pin
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc location { inst } {
  lassign [$inst getLocation] x y
  return [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}

# order flops up the west half of a strip and down the east half
proc serpentine { units band_size } {
  set xs {}
  foreach unit $units {
    lappend xs [lindex $unit 1]
  }
  set xs [lsort -real $xs]
  set middle [lindex $xs [expr { [llength $xs] / 2 }]]
  set west {}
  set east {}
  foreach unit $units {
    if { [lindex $unit 1] < $middle } {
      lappend west $unit
    } else {
      lappend east $unit
    }
  }
  set order {}
  foreach half [list $west $east] direction {-increasing -decreasing} {
    set half [lsort -real $direction -index 2 $half]
    set flip 0
    for {set start 0} {$start < [llength $half]} {incr start $band_size} {
      set band [lrange $half $start [expr { $start + $band_size - 1 }]]
      lappend order {*}[lsort -real [expr { $flip ? "-decreasing" : "-increasing" }] -index 1 $band]
      set flip [expr { !$flip }]
    }
  }
  return $order
}

# collect the scan flops of each clock
set domains [dict create clk {} ring_clk {}]
set flop_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_R" } {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if { ![dict exists $domains $source] } {
    utl::error FLW 941 "stitch: [$inst getName] is clocked from '$source'"
  }
  dict lappend domains $source $inst
  incr flop_count
}

# Keep each synchronizer's stages together, first stage ahead of the second,
# so that its first stage feeds only the next stage of its own chain.
set followers {}
foreach inst [concat [dict get $domains clk] [dict get $domains ring_clk]] {
  set name [$inst getName]
  if { [regexp {^(.*sync\\?/)meta(.*)$} $name -> prefix suffix] } {
    set second [$block findInst "${prefix}q${suffix}"]
    if { $second == "NULL" } {
      utl::error FLW 942 "stitch: no second stage for $name"
    }
    dict set followers $name $second
  }
}
if { [dict size $followers] == 0 } {
  utl::error FLW 947 "stitch: no synchronizer first stage found"
}
set seconds {}
dict for {first second} $followers {
  dict set seconds [$second getName] 1
}

proc units_of { flops followers seconds } {
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if { [dict exists $seconds $name] } {
      continue
    }
    set members [list $inst]
    if { [dict exists $followers $name] } {
      lappend members [dict get $followers $name]
    }
    lassign [location $inst] x y
    lappend units [list $members $x $y]
  }
  return $units
}

# cut the main clock's flops into strips of equal count by x
set units [lsort -real -index 1 [units_of [dict get $domains clk] $followers $seconds]]
set chains {}
set per_chain [expr { double([llength $units]) / $chains_on_clk }]
for {set chain 0} {$chain < $chains_on_clk} {incr chain} {
  set first [expr { int(round($chain * $per_chain)) }]
  set last [expr { int(round(($chain + 1) * $per_chain)) - 1 }]
  lappend chains [list clk [serpentine [lrange $units $first $last] $band_size]]
}
lappend chains [list ring_clk [serpentine [units_of [dict get $domains ring_clk] $followers $seconds] $band_size]]

# End each chain on the nearest register that synthesis gave a synchronous
# reset, so that scan_out holds a known value in the functional mode. A strip
# without one takes the nearest from a chain of the same clock.
proc has_reset { unit } {
  set members [lindex $unit 0]
  return [expr { [llength $members] == 1 && [string match {*$_SDFF*} [[lindex $members 0] getName]] }]
}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lassign [lindex $chains $chain] clock order
  lassign [lindex $order end] members end_x end_y
  set best {}
  set best_distance 0
  for {set other 0} {$other < [llength $chains]} {incr other} {
    lassign [lindex $chains $other] other_clock other_order
    if { $other_clock ne $clock } {
      continue
    }
    set last [expr { $other == $chain ? [llength $other_order] : [llength $other_order] - 1 }]
    for {set index 0} {$index < $last} {incr index} {
      set unit [lindex $other_order $index]
      if { ![has_reset $unit] } {
        continue
      }
      set distance [expr { abs([lindex $unit 1] - $end_x) + abs([lindex $unit 2] - $end_y) }]
      if { ![llength $best] || $distance < $best_distance } {
        set best [list $other $index]
        set best_distance $distance
      }
    }
  }
  if { ![llength $best] } {
    utl::error FLW 948 "stitch: no register with a reset for chain $chain on $clock"
  }
  lassign $best other index
  set unit [lindex $chains $other 1 $index]
  lset chains $other 1 [lreplace [lindex $chains $other 1] $index $index]
  lset chains $chain 1 [concat [lindex $chains $chain 1] [list $unit]]
}

# Connect each chain from its scan_in port through the flops to a new buffer
# on its scan_out port, and drop the ties that held the scan inputs low.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set list_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $list_file "chain\tclock\tposition\tinstance"
set stitched 0
set chain 0
foreach entry $chains {
  lassign $entry clock order

  # Buffer the scan input at its port, since the flow buffered the ports
  # before the chains existed.
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net ""
  foreach pin [$port_net getITerms] {
    if { [string match BUF* [[[$pin getInst] getMaster] getName]] && [[[$pin getInst] findITerm Y] getNet] != "NULL" } {
      set net [[[$pin getInst] findITerm Y] getNet]
    }
  }
  if { $net eq "" } {
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set net [odb::dbNet_create $block "scan_in_$chain"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    set port [$block findBTerm "scan_in\[$chain\]"]
    set box [$port getBBox]
    $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { max([$box yMin], [[$block getCoreArea] yMin]) }]
    $buffer setPlacementStatus PLACED
  }
  set position 0
  set previous ""
  foreach unit $order {
    foreach inst [lindex $unit 0] {
      set si [$inst findITerm SI]
      set tie_net [$si getNet]
      $si disconnect
      if { $tie_net != "NULL" && [$tie_net getITermCount] == 1 } {
        foreach pin [$tie_net getITerms] {
          odb::dbInst_destroy [$pin getInst]
        }
        odb::dbNet_destroy $tie_net
      }
      $si connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "scan_net_${chain}_$position"]
        $qn connect $net
      }
      puts $list_file "$chain\t$clock\t$position\t[$inst getName]"
      incr position
      incr stitched
      set previous $inst
    }
  }
  if { $previous == "" } {
    utl::error FLW 943 "stitch: chain $chain on $clock has no flops"
  }

  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach pin [$out_net getITerms] {
    set driver [$pin getInst]
    if { ![string match TIELO* [[$driver getMaster] getName]] } {
      utl::error FLW 944 "stitch: scan_out\[$chain\] is driven by [$driver getName], not a tie"
    }
    odb::dbInst_destroy $driver
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[$previous getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "stitch: chain %d on %s, %d flops, last at (%.1f, %.1f) um" $chain $clock $position {*}[location $previous]]
  incr chain
}
close $list_file

if { $stitched != $flop_count } {
  utl::error FLW 945 "stitch: $stitched of $flop_count flops on chains"
}

# stop on any scan input still tied
foreach inst [$block getInsts] {
  if { ![string match TIELO* [[$inst getMaster] getName]] } {
    continue
  }
  set tie_net [[$inst findITerm L] getNet]
  if { $tie_net != "NULL" } {
    foreach pin [$tie_net getITerms] {
      if { [[$pin getMTerm] getName] eq "SI" } {
        utl::error FLW 946 "stitch: [[$pin getInst] getName] still has a tied scan input"
      }
    }
  }
}
puts "stitch: $stitched flops on [llength $chains] chains, [dict size $followers] synchronizer stages kept with their next stage"
