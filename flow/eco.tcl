# ECO repair and placement

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DGR_FLOW)/eco_timing.tcl
source $::env(DGR_FLOW)/read_path.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Every stage bars its own cells. Without this the repair takes the HB*xp67
# delay cells.
set_dont_use $::env(DONT_USE_CELLS)

# Time on the extracted wires of the route stage. Nets that the repair makes
# afterwards have no parasitics, which the resizer reports as EST-0027.
foreach scene $scenes {
  read_spef -corner $scene $::env(RESULTS_DIR)/5_4_eco_before.spef
}

set block [ord::get_db_block]
# Record every cell's master, place and nets, to find what each step changed.
proc snapshot { } {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend nets [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] $nets]
  }
  return $cells
}

proc changes { before after } {
  set added {}
  set resized {}
  set removed {}
  dict for {name cell} $after {
    if { ![dict exists $before $name] } {
      lappend added $name
    } elseif { [lindex [dict get $before $name] 0] ne [lindex $cell 0] } {
      lappend resized $name
    }
  }
  dict for {name cell} $before {
    if { ![dict exists $after $name] } {
      lappend removed $name
    }
  }
  return [list $added $resized $removed]
}

# Take the fillers out so that new cells find room, and open the global
# routing to follow every change.
remove_fillers
global_route -start_incremental
set cells_start [snapshot]

# repair slew and capacitance
repair_design -slew_margin 10 -cap_margin 10 -verbose
set cells_design [snapshot]
lassign [changes $cells_start $cells_design] added resized removed
note "repair_design: [llength $added] slew and cap buffers, [llength $resized] resized, [llength $removed] removed"

# repair setup
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
set cells_setup [snapshot]
lassign [changes $cells_design $cells_setup] added resized removed
note "repair_timing -setup: [llength $added] buffers, [llength $resized] resized, [llength $removed] removed"

# Keep hold buffers off the SRAM read path. Its hold is the clock tree's to
# meet, so its nets are held for the hold repair and its misses are reported.
lassign [sram_read_cone] read_nets read_ends
foreach net [dict values $read_nets] {
  $net setDoNotTouch 1
}
set outside [llength [lsearch -all -inline -not [dict keys $read_ends] *lane_out*]]
note "SRAM read path: [dict size $read_nets] nets held, [dict size $read_ends] registers reached, $outside outside lane_out"

# Repair hold at both corners. The constraints carry 8 ps of hold uncertainty
# and the 5% derates. The margin of 10 ps covers the new nets, which the
# resizer times without wires (EST-0027) until they are routed and extracted.
set hold_margin 10
set misses [dict create]
foreach scene $scenes {
  lassign [hold_misses $scene $hold_margin] sram other
  dict set misses $scene $other
}
repair_timing -hold -hold_margin $hold_margin -verbose
set cells_hold [snapshot]
lassign [changes $cells_setup $cells_hold] added resized removed
foreach net [dict values $read_nets] {
  $net setDoNotTouch 0
}

# count the hold buffers by the corner whose misses they serve
set per_scene [dict create slow 0 fast 0]
foreach name $added {
  set buffer [$block findInst $name]
  set outputs {}
  foreach iterm [$buffer getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend outputs [$iterm getNet]
    }
  }
  lassign [fanout_cone $outputs] nets ends
  foreach scene $scenes {
    foreach end [dict keys [dict get $misses $scene]] {
      if { [dict exists $ends $end] } {
        dict incr per_scene $scene
        break
      }
    }
  }
}
note "repair_timing -hold: [llength $added] hold buffers ([dict get $per_scene slow] serve slow misses,\
 [dict get $per_scene fast] fast misses), [llength $resized] resized, [llength $removed] removed"

# check that no hold buffer joined the SRAM read path
lassign [sram_read_cone] nets ends
set intruders {}
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [dict exists $nets [$net getName]] } {
      lappend intruders $name
      break
    }
  }
}
if { [llength $intruders] > 0 } {
  utl::error FLW 962 "eco: hold buffers on the SRAM read path: [lrange $intruders 0 9]"
}

# Place the new and resized cells alone. Every other cell is locked while the
# legalizer runs. The reach is that of the repair on the global routes, since
# wire buffers near the SRAM pins have no row within 80 um.
set locked {}
dict for {name cell} $cells_start {
  set inst [$block findInst $name]
  if { $inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  if { [dict exists $cells_hold $name] && [lindex [dict get $cells_hold $name] 0] eq [lindex $cell 0] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {30 90}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Remove the wires of every net whose pins changed or moved, so that the
# router connects them again. The rest keep their wires. A cell that kept its
# master and place touches only the nets that it joined or left, which keeps
# the clock net of a register off the list when a hold buffer is put at its
# data pin.
set cells_placed [snapshot]
set touched [dict create]
dict for {name cell} $cells_placed {
  if { ![dict exists $cells_start $name] } {
    set nets [lindex $cell 4]
  } else {
    set old [dict get $cells_start $name]
    if { [lrange $old 0 3] ne [lrange $cell 0 3] } {
      set nets [concat [lindex $old 4] [lindex $cell 4]]
    } else {
      set nets {}
      foreach net [lindex $old 4] {
        if { $net ni [lindex $cell 4] } {
          lappend nets $net
        }
      }
      foreach net [lindex $cell 4] {
        if { $net ni [lindex $old 4] } {
          lappend nets $net
        }
      }
    }
  }
  foreach net $nets {
    dict set touched $net 1
  }
}
dict for {name cell} $cells_start {
  if { ![dict exists $cells_placed $name] } {
    foreach net [lindex $cell 4] {
      dict set touched $net 1
    }
  }
}
set destroyed 0
set clock_nets {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  if { [$net getSigType] eq "CLOCK" } {
    lappend clock_nets $name
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
note "routing: [dict size $touched] nets touched, $destroyed wires removed, [llength $clock_nets] of them clock nets: [join $clock_nets {, }]"

# route the touched nets globally
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
