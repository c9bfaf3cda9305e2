Run route_11: out_ready trees built again before global routing
===============================================================

Run route_11 was a trial at global routing, in a folder of its own, from the
clock tree of route_9 (``do-grt`` of ORFS at eight threads, 35 minutes). It
was judged at global routing and not routed further, and its settings were
not kept in the flow, which still builds route_9.

Changes against route_9
-----------------------

* A new hook before global routing (in place of the plain supply
  connection) takes the 103 buffers out of the fanout cones of the four
  out_ready ports (3,231 nets up to 1,036 registers; the port input buffers
  and the hold buffers stay), builds the trees again with
  ``repair_design -slew_margin 20 -cap_margin 20`` on placement parasitics,
  and legalizes. The first try, with the removal after global routing,
  crashed the tool (signal 11 in ``grt::GlobalRouter::removeNet`` under
  ``remove_buffers``), so the removal moved before global routing.
* On the global routes both slew repairs keep 20% of slew and capacitance
  margin, with no wire cut; setup is repaired with 25 ps of margin and hold
  with 20 ps, as in route_10.

::

  grt: out_ready cone, 3231 nets, 1036 registers, 103 buffers removed
  [INFO RSZ-0026] Removed 103 buffers.
  [INFO RSZ-0038] Inserted 434 buffers in 154 nets.
  [INFO RSZ-0094] Found 421 endpoints with setup violations.
      final |       0 |     248 |       41 |     17 |     0 |    +0.1% |   11.010 |     -951.6 |        0.0 |     29 | store\[0\].lane_out\/out_data\[131\]$_DFFE_PN_/D
  [INFO RSZ-0046] Found 3081 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 555 hold buffers.
  [INFO RSZ-0038] Inserted 4 buffers in 3 nets.

Timed on the global routes, both corners loaded::

  worst slack max -22.8
  worst slack min 18.9
  tns max -580.3
  store[0].lane_out/out_data[129]$_DFFE_PN_/D (SDFHx1_ASAP7_75t_R) 1459.35 1482.19  -22.84 (VIOLATED)

No pin was over the slew limit at SS or FF, and the global route had no
overflow.

Reading
-------

The setup repair ended at +11.0 ps, and the hold repair and the buffers
placed after it took the out_ready[0] paths to -22.8 ps. The worst path with
the place of each cell (x, y in um, arrival in ps at SS)::

  judge: point wire24497/A                                           210.5    125.3 arrival 986.6
  judge: point wire24496/A                                           115.1     93.7 arrival 1038.7
  judge: point rebuffer24626/A                                        63.6     78.3 arrival 1094.5
  judge: point store[0].lane_out/_2024_/B                             63.9     78.6 arrival 1127.8
  judge: point store[0].lane_out/_2024_/Y                             63.9     78.6 arrival 1162.1
  judge: point wire24332/A                                           116.2     84.2 arrival 1175.4
  judge: point wire24331/A                                           203.0     77.0 arrival 1255.8
  judge: point wire24330/A                                           213.8    133.1 arrival 1320.8
  judge: point wire24329/A                                           217.7    156.1 arrival 1366.5
  judge: point store[0].lane_out/out_data[129]$_DFFE_PN_/D           215.1    168.5 arrival 1482.2

The rebuilt tree no longer goes to the west end, but the path still runs
from the east pin 150 um west to the gate that combines out_ready[0] with
lane 0's buffer state (store[0].lane_out/_2024_, at x = 64 um, placed
between the skid registers by bank 0's macros and the output registers) and
150 um back east: about 300 ps of the 625 ps that the port leaves inside the
block are wire and wire buffers. The three attempts after the tree (route_9
with 10 ps of margin, route_10 with wires cut at 100 um, this one with the
trees built again) all leave that gate where the placement put it, and none
meets setup on the global routes with the margin that the step to detailed
routes needs (55 ps on this path in route_9). The limit is in the placement:
the select logic of each lane's output buffer has to stand near the lane's
out_ready pin and output registers, with the skid registers, whose SRAM read
has about 600 ps of slack, moved to it. That needs a placement run (a region
for each lane's output buffer, or the out_ready budget tightened in the
flow's own constraints so that timing-driven placement pulls the cone
together), which is the next attempt.

The slew margin of 20% left no pin over the limit on the global routes; it
has not been carried to detailed routing.

The hook of this trial, run as ``PRE_GLOBAL_ROUTE_TCL`` in place of
``flow/pre_route.tcl``, for the next attempt to start from::

  # global routing preparation
  
  # connect the supply pins of the cells that the tree and repair added
  global_connect
  
  # Rebuild the buffer trees behind out_ready. In route_9 the tree that the
  # placement repair built from out_ready[0] to the selects of lane 0's output
  # buffer ran from the east pin to the west end of the block and back east
  # (buffers at x = 64, 16, 101 and 220 um), because it served the skid
  # registers near bank 0's macros and the output registers at the east edge in
  # one chain; the path missed setup by 43.4 ps after detailed routing. The
  # port input buffers and the hold buffers stay.
  source $::env(DGR_FLOW)/read_path.tcl
  set ready_nets {}
  foreach port [[ord::get_db_block] getBTerms] {
    if { [string match out_ready* [$port getName]] } {
      lappend ready_nets [$port getNet]
    }
  }
  lassign [fanout_cone $ready_nets] ready_cone ready_ends
  set ready_buffers {}
  foreach net [dict values $ready_cone] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match BUFx* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
          && ![string match input* [$inst getName]] && ![string match hold* [$inst getName]] } {
        lappend ready_buffers [$inst getName]
      }
    }
  }
  puts "grt: out_ready cone, [dict size $ready_cone] nets, [dict size $ready_ends] registers, [llength [lsort -unique $ready_buffers]] buffers removed"
  remove_buffers {*}[lsort -unique $ready_buffers]
  
  # Build the trees again from the placed loads, then legalize.
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  detailed_placement -max_displacement {30 90}
  check_placement -verbose
  global_connect
