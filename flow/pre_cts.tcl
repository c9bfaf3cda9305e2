# clock tree preparation

# Estimate clock wires on M5, where the router puts the trunks, in place of the
# platform's mixed figure, which is 2.7 times M5's resistance.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net, so that the tree builder does not
# balance them on a macro tree of their own. Each bank joins the tree through a
# buffer of its own after the tree is built.
set ::dgr_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x128" } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if { $net == "NULL" || [$net getName] ne "clk" } {
    utl::error FLW 951 "cts: [$inst getName]/clk is not on the clk net"
  }
  $pin disconnect
  lappend ::dgr_sram_clock_pins [$inst getName]
}
if { [llength $::dgr_sram_clock_pins] != 8 } {
  utl::error FLW 952 "cts: [llength $::dgr_sram_clock_pins] SRAM clock pins found, 8 expected"
}
puts "cts: [llength $::dgr_sram_clock_pins] SRAM clock pins held off the tree"

# Split each clock gate into clones that each drive one compact cluster of its
# registers. A single gate drove up to 284 registers across the core, and the
# tree below it arrived 100 ps after the free registers. A cluster is cut
# again while it holds more than DGR_GATE_SINKS registers or spans more than
# DGR_GATE_SPAN_UM (width plus height), which keeps each clone's load within
# what one gate drives under the clock slew bar.
set ::dgr_gate_sinks $::env(DGR_GATE_SINKS)
set ::dgr_gate_span [expr { round($::env(DGR_GATE_SPAN_UM) * [[ord::get_db_block] getDbUnitsPerMicron]) }]
set gate_master [[ord::get_db] findMaster $::env(DGR_GATE_CELL)]

proc split_sinks { sinks } {
  set gate_sinks $::dgr_gate_sinks
  set gate_span $::dgr_gate_span
  set count [llength $sinks]
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set span_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set span_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $count <= $gate_sinks && $span_x + $span_y <= $gate_span } {
    return [list $sinks]
  }
  set axis [expr { $span_x >= $span_y ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $sinks]

  # cut by count so that the clones stay near full
  set parts [expr { max(2, int(ceil($count / double($gate_sinks)))) }]
  set cut [expr { $count * ($parts / 2) / $parts }]

  # Cut a scattered group at its widest gap instead, where that gap is a
  # quarter of the span limit or more. Each side keeps a quarter of the
  # registers at least, because a clone with few loads arrives early.
  set least [expr { max(1, $count / 4) }]
  set widest 0
  for { set index $least } { $index <= $count - $least } { incr index } {
    set gap [expr { [lindex $sorted $index $axis] - [lindex $sorted [expr { $index - 1 }] $axis] }]
    if { $gap > $widest } {
      set widest $gap
      set gap_cut $index
    }
  }
  if { $widest * 4 >= $gate_span } {
    set cut $gap_cut
  }
  return [concat [split_sinks [lrange $sorted 0 [expr { $cut - 1 }]]] [split_sinks [lrange $sorted $cut end]]]
}

set block [ord::get_db_block]
set gates [lsort [lmap inst [$block getInsts] {
  expr { [string match ICG* [[$inst getMaster] getName]] ? [$inst getName] : [continue] }
}]]
set clones 0
foreach name $gates {
  set gate [$block findInst $name]
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach pin [$gated_net getITerms] {
    if { [$pin getIoType] eq "INPUT" } {
      lassign [[$pin getInst] getLocation] x y
      lappend sinks [list $pin $x $y]
    }
  }
  $gate swapMaster $gate_master
  set clusters [split_sinks $sinks]
  set index 0
  foreach cluster $clusters {
    if { $index == 0 } {
      set clone $gate
      set net $gated_net
    } else {
      set clone [odb::dbInst_create $block $gate_master "${name}_$index"]
      set net [odb::dbNet_create $block "[$gated_net getName]_$index"]
      $net setSigType CLOCK
      foreach term {CLK ENA SE} {
        [$clone findITerm $term] connect [[$gate findITerm $term] getNet]
      }
      [$clone findITerm GCLK] connect $net
      foreach sink $cluster {
        set pin [lindex $sink 0]
        $pin disconnect
        $pin connect $net
      }
      incr clones
    }
    set xs [lmap sink $cluster { lindex $sink 1 }]
    set ys [lmap sink $cluster { lindex $sink 2 }]
    $clone setLocation [expr { int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2) }] \
      [expr { int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2) }]
    $clone setPlacementStatus PLACED
    incr index
  }
}
puts "cts: [llength $gates] clock gates split into [expr { [llength $gates] + $clones }], at most $::dgr_gate_sinks registers and $::env(DGR_GATE_SPAN_UM) um each, as $::env(DGR_GATE_CELL)"
