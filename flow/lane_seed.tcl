# Each lane's output buffer, seeded by its pins before global placement
#
# Each lane's output buffer (dgr_lane_out) drives its 256 out_data pins from
# 256 output registers, and keeps its state in a few more: out_valid, the
# load and transfer counts (loaded, taken) and the transfer strobe
# (taken_seen). out_ready selects hold or take for every output register
# through one gate that also reads out_valid.
#
# In the placement of route_9, 163 of lane 0's 256 output registers and its
# state registers stood west of bank 0's macros, at the far end from the
# lane's pins on the east edge: each output register and its skid register
# are pulled by the SRAM read net as much as by the pin, and the placer left
# them where its first spread put them. The out_ready[0] select then served
# both ends from x = 64 um, and the path ran 150 um west and back; it missed
# setup by 43.4 ps at SS after detailed routing (runs/route_9.rst,
# runs/route_11.rst). Lanes 1 to 3 had all their output registers by the
# east edge.
#
# Here every lane's output registers are put in the rows of their pins, next
# to the east edge, and its state registers in the rows of its out_ready pin,
# and all are held there (FIRM) through global placement, so that the placer
# builds the out_ready and SRAM read cones around them. The hook after global
# placement lets them go again (lane_seed_release), and the legalizer and the
# repairs may move them as any other cell.

set ::dgr_lane_state {out_valid* taken* loaded*}
# distance of the seeded cells from the east edge of the core
set ::dgr_lane_seed_inset 3.0
# rows either side of the out_ready pin's row that take state registers
set ::dgr_lane_state_rows 4
# free space left after each seeded register, as a share of its width, so
# that the strip is about as dense as the placement's target (0.62)
set ::dgr_lane_seed_gap 0.6

proc lane_registers { lane } {
  set prefix "store\\\[$lane\\\].lane_out\\/"
  set outputs {}
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [string first $prefix $name] != 0 || ![is_register $inst] } {
      continue
    }
    set local [string range $name [string length $prefix] end]
    if { [string match out_data* $local] } {
      lappend outputs $inst
      continue
    }
    foreach pattern $::dgr_lane_state {
      if { [string match $pattern $local] } {
        lappend state $inst
        break
      }
    }
  }
  return [list $outputs $state]
}

# the port that a register drives, directly or through one inverter or buffer
proc driven_port { inst } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    foreach port [$net getBTerms] {
      return $port
    }
    foreach load [$net getITerms] {
      set next [$load getInst]
      if { ![$load isInputSignal] || ![regexp {^(INV|BUF)} [[$next getMaster] getName]] } {
        continue
      }
      foreach out [$next getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          foreach port [[$out getNet] getBTerms] {
            return $port
          }
        }
      }
    }
  }
  return ""
}

proc port_y { port } {
  set box [[lindex [$port getBPins] 0] getBBox]
  return [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc lane_seed { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set right [expr { [$core xMax] - round($::dgr_lane_seed_inset * 1000) }]
  # the rows that reach the east edge of the core, by their bottom
  set rows [dict create]
  foreach row [$block getRows] {
    if { [[$row getBBox] xMax] >= [$core xMax] - 1000 } {
      dict set rows [[$row getBBox] yMin] $row
    }
  }
  set bottoms [lsort -integer [dict keys $rows]]
  set row_height [expr { [lindex $bottoms 1] - [lindex $bottoms 0] }]
  # next free place in each row, from the east
  set next [dict create]
  foreach bottom $bottoms {
    dict set next $bottom $right
  }
  set seeded 0
  for {set lane 0} {$lane < 4} {incr lane} {
    lassign [lane_registers $lane] outputs state
    if { [llength $outputs] != 256 || [llength $state] != 7 } {
      utl::error FLW 941 "lane seed: lane $lane has [llength $outputs] output and [llength $state] state registers, 256 and 7 expected"
    }
    set places {}
    foreach inst $outputs {
      set port [driven_port $inst]
      if { $port eq "" || ![string match out_data* [$port getName]] } {
        utl::error FLW 942 "lane seed: [$inst getName] drives no out_data port"
      }
      lappend places $inst [port_y $port]
    }
    set ready [$block findBTerm "out_ready\[$lane\]"]
    if { $ready eq "NULL" } {
      utl::error FLW 943 "lane seed: no port out_ready\[$lane\]"
    }
    foreach inst $state {
      lappend places $inst [port_y $ready]
    }
    set lowest ""
    set highest ""
    set state_rows [expr { $::dgr_lane_state_rows }]
    foreach {inst y} $places {
      set home [expr { [lindex $bottoms 0] + int(($y - [lindex $bottoms 0]) / $row_height) * $row_height }]
      if { ![dict exists $next $home] } {
        utl::error FLW 944 "lane seed: no row by the east edge at y [expr { $y / 1000.0 }] um for [$inst getName]"
      }
      # a state register takes the row with the most room near its pin
      set bottom $home
      if { [lsearch -exact $state $inst] >= 0 } {
        for {set step -$state_rows} {$step <= $state_rows} {incr step} {
          set candidate [expr { $home + $step * $row_height }]
          if { [dict exists $next $candidate] && [dict get $next $candidate] > [dict get $next $bottom] } {
            set bottom $candidate
          }
        }
      }
      set row [dict get $rows $bottom]
      set site [[$row getSite] getWidth]
      set x [expr { [dict get $next $bottom] - [[$inst getMaster] getWidth] }]
      set x [expr { $x - ($x - [[$row getBBox] xMin]) % $site }]
      if { $x < [[$row getBBox] xMin] } {
        utl::error FLW 945 "lane seed: row at y [expr { $bottom / 1000.0 }] um is full"
      }
      dict set next $bottom [expr { $x - round([[$inst getMaster] getWidth] * $::dgr_lane_seed_gap) }]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $bottom
      $inst setPlacementStatus FIRM
      incr seeded
      if { $lowest eq "" || $bottom < $lowest } { set lowest $bottom }
      if { $highest eq "" || $bottom > $highest } { set highest $bottom }
    }
    puts [format "lane seed: lane %d, %d output and %d state registers in rows from y %.2f to %.2f um" \
      $lane [llength $outputs] [llength $state] [expr { $lowest / 1000.0 }] [expr { $highest / 1000.0 }]]
  }
  set westmost $right
  foreach bottom $bottoms {
    if { [dict get $next $bottom] < $westmost } {
      set westmost [dict get $next $bottom]
    }
  }
  puts [format "lane seed: %d registers seeded, west to x %.2f um" $seeded [expr { $westmost / 1000.0 }]]
  return $seeded
}

proc lane_seed_release { } {
  set released 0
  for {set lane 0} {$lane < 4} {incr lane} {
    lassign [lane_registers $lane] outputs state
    foreach inst [concat $outputs $state] {
      if { [$inst getPlacementStatus] eq "FIRM" } {
        $inst setPlacementStatus PLACED
        incr released
      }
    }
  }
  if { $released != 4 * 263 } {
    utl::error FLW 946 "lane seed: $released registers released, [expr { 4 * 263 }] expected"
  }
  puts "lane seed: $released registers released"
}
