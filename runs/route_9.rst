Run route_9
===========

Run route_9 carries the fixes for the misses of route_8 that hang off the
clock tree and the repair before detailed routing. It changes only the tree
and routing hooks (``flow/pre_cts.tcl``, ``flow/post_cts.tcl``,
``flow/post_grt.tcl``, ``flow/backend.mk``, new ``flow/read_path.tcl``), so
it starts from the placement of route_8 (RTL ea70ecd).

Changes
-------

* Clock-gate clones are cut by 30 um of span as well as by 24 registers,
  the buffers that the tree builder puts below each clone are kept, and the
  clone clock pins are clustered within 30 um. This is trial macro30 of
  ``cts_2.rst``, which removes the 320 um clones behind the clock slew, port
  skew and output setup misses of route_8.
* The flow times hold on rst_n and ring_rst_n as the shift mode does. The
  functional constraints drop it, because both resets are asynchronous
  there, and route_8 missed it by 33 ps in shift.
* After global routing, setup is repaired with 10 ps of margin and hold with
  15 ps at SS and FF, with the SRAM read path held. The repair after the
  tree times placement wires only, and route_8 missed hold by up to 16 ps at
  FF after detailed routing. The ECO on the routed database cannot take
  this over (``eco_2.rst``).
* A second slew repair runs after the buffers are legalized.

Trial at global routing
-----------------------

The flow files were first run outside the stage stamps, at six threads, on
the route_8 placement (``do-cts`` and ``do-grt`` of ORFS in a folder of
their own), without the second slew repair, which was added after this
trial. The tree reproduced macro30 of ``cts_2.rst`` (setup -60.8 ps after the
tree on the out_ready path, 3,356 hold buffers against 3,352, the four more
being on the reset pins)::

  cts: 25 clock gates split into 318, at most 24 registers and 30 um each, as ICGx3_ASAP7_75t_SL
  cts: fast store\[3\].sram\/macro0 clock 159.4 ps, register mean 184.1 ps, lead 24.7 ps
  [INFO RSZ-0032] Inserted 3356 hold buffers.

After global routing the setup repair took the out_ready path from
-29.7 ps to +11.9 ps, and the hold repair found 1,371 endpoints inside the
15 ps margin and inserted 1,396 hold buffers in 13.6 minutes, with the 3,294
nets of the SRAM read path held::

  grt: SRAM read path held, 3294 nets, 2048 registers
  [INFO RSZ-0046] Found 1371 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1396 hold buffers.

Timed on the global routes (estimate_parasitics -global_routing), both
corners loaded:

.. list-table::
   :header-rows: 1

   * - Figure
     - route_8
     - route_9 trial
   * - Clock gates (cells)
     - 242
     - 318
   * - Hold buffers (after the tree, after global routing)
     - 4,237, none
     - 3,356, 1,396
   * - SRAM lead at FF / SS (ps)
     - 30.5 to 37.8 / 50.8 to 72.9
     - 24.7 to 38.7 / 36.0 to 58.4
   * - Setup after global routing (ps)
     - -1.1
     - +11.9 (store[0].lane_out/out_data[150])
   * - Hold after global routing, worst (ps)
     - not repaired
     - +11.7 at FF (lane_in/lane[0].record[221])
   * - Register clock pin slew at SS, worst (ps)
     - 568 at CTS
     - 27.1 (lane_in/bank[3].gate/gate_11)
   * - Pins over the 320 ps slew limit
     - not measured
     - 1 at SS and FF (wire24139/A, an SRAM read net)
   * - Overflow
     - 0
     - 0

The one slew violator is a wire buffer on an SRAM read net. The first slew
repair put a buffer in the pin channel, which has no rows, and the legalizer
moved it 86 um to the nearest row, which left 365 ps at the next buffer's
input. The second slew repair targets it.

What the trial leaves open: the register spread (51.9 ps at CTS in
``cts_2.rst``) against the aim of 30 ps, the 4,752 hold buffers, which add
cells to a detailed route that already needed 3 h 53 min in route_8, and
everything after global routing. The run itself, through the stage stamps
at eight threads, follows in the next section.

Run through the stage stamps
----------------------------

``make grt`` at eight threads, flow commit 0001f2f, ran the clock-tree and
global-route stages again from the route_8 placement. The tree matched the
trial exactly (318 clones, the same SRAM leads, 3,356 hold buffers, -60.8 ps
of setup after the tree), and so did the repair after global routing (101
slew buffers, 1,396 hold buffers). The second slew repair put one buffer on
one net, and no pin is left over the slew limit. Timed on the global routes
in one session with both corners loaded::

  worst slack max 11.9
  worst slack min 11.7
  judge: clock pins worst slew slow 27.060555 at lane_in/bank[3].gate/gate_11/CLK, over 89 ps: 0

The tree is drawn in ``route_9_grt_clock.png`` (red the tree down to the
registers, black the SRAM taps, blue the macros). No line runs far from a
clone to its registers any more, as the 320 um ones did in
``route_8_clock.png``.

The global-route stage ran once more at commit 0885a61, which adds
``flow/read_path.tcl`` to its inputs, with the same repair counts (101, 1,396
and 1 buffers). The database was left at global routing. Detailed routing took 3 h 53 min
at eight threads in route_8, and it could not have ended here, with finish
and a sign-off run after it, before this work had to land. It is the next
step, from the stamps as they stand (``make route``).

First two passes of detailed routing
------------------------------------

To see whether the 515 more hold buffers make routing harder, the global
routes of this run were copied to a folder of their own and routed for two
passes only (``DETAILED_ROUTE_ARGS=-droute_end_iter 1 -verbose 1``, eight
threads, the rest of the machine idle but for a CI rehearsal in the first
20 minutes)::

  [INFO DRT-0199]   Number of violations = 31062.
  [INFO DRT-0267] cpu time = 03:21:01, elapsed time = 00:26:03, memory = 23072.45 (MB), peak = 25168.70 (MB)
  [INFO DRT-0199]   Number of violations = 6310.
  [INFO DRT-0267] cpu time = 04:13:34, elapsed time = 00:32:49, memory = 24684.07 (MB), peak = 27260.39 (MB)

.. list-table::
   :header-rows: 1

   * - Pass
     - route_7
     - route_8
     - route_9
   * - 0, markers (minutes)
     - 28,300
     - 39,630 (41.5)
     - 31,062 (26.1)
   * - 1, markers (minutes)
     - 5,033
     - 8,169 (53.9)
     - 6,310 (32.8)

The markers are of the same kinds as in route_8, mostly M2 end-of-line
keep-outs and M2 and M3 spacing and shorts (M2 eolKeepOut 12,174 after pass
0 and 2,871 after pass 1). Route_9 starts from fewer markers than route_8
and clears them faster, so its detailed route should take no longer. That
database was not kept, and the route stage of the flow starts afresh.

The two-pass database was also extracted with the platform's rules and
timed, to see how far hold moves from the global routes to the detailed
ones. The figures are not usable: the nets of the worst paths came out with
a small part of their global-route capacitance (the clk port net 2.4 fF
against 20.6 fF, the net from scan_in_buffer_7 0.5 fF against 21.1 fF), so
that database does not yet carry a complete wire on many nets. No estimate
of hold after detailed routing is drawn from it.

Detailed routing, finish and the whole sign-off run
---------------------------------------------------

``make route`` at eight threads, flow commit 0885a61, kept every stage up to
global routing and routed the database to 0 markers in 1 h 44 min, less than
half the time of route_8, with a peak of 28.1 GB::

  [INFO DRT-0199]   Number of violations = 5170.
  [INFO DRT-0199]   Number of violations = 214.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 13:15:16, elapsed time = 01:44:16, memory = 22806.79 (MB), peak = 27424.94 (MB)
  Total wire length = 719025 um.
  Total number of vias = 799532.

``make gds`` (7 minutes) and ``make views`` (9 minutes) followed; every view
loads and agrees with the final database, and the port budgets hold on the FF
model with the top at the block's insertion. Then ``make record``, the whole
sign-off run with ``--record`` (42 minutes)::

  FAIL  slack        35 of 38 items passed, 647 s
          fail setup/func/SS: -0.043423 ns (at least 0), out_ready[0] to store[0].lane_out/out_data[150]$_DFFE_PN_/D; 3 of 18667 endpoints miss, by 0.1117 ns in all
          fail pending/output_setup/func/SS: nothing fails under the pending row dgr:slack:output_setup/func/SS: remove the row
          fail pending/hold/*: nothing fails under the pending row dgr:slack:hold/*: remove the row
  OPEN  electrical   7 of 13 items passed, 646 s
          fail slew/func/SS: 45 pins over; worst store[0].lane_out/_2610_/A 0.5261 ns (at most 0.32), ...
  FAIL  clocks       16 of 18 items passed, 1524 s
          fail pending/slew/*: nothing fails under the pending row dgr:clocks:slew/*: remove the row
          fail pending/port_skew/*: nothing fails under the pending row dgr:clocks:port_skew/*: remove the row
  SIGNOFF FAIL dgr (not signed off): 26 passed; failed: slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, record

The clocks check and the hold, output-setup parts of the slack check fail
only because their pending rows from route_8 no longer have anything to
fail on: route_9 closes them. The rows were removed after this run, and the
figures it wrote are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_8 (sign-off)
     - route_9 (sign-off)
   * - Hold in func, worst (ps), SS / TT / FF
     - -14.0 / -12.6 / -16.0
     - +20.3 / +10.1 / +2.0
   * - Hold in shift, worst (ps)
     - -32.8
     - +2.0 at FF
   * - Setup in func at SS (ps)
     - -1.7 (out_data[230] output budget)
     - -43.4 (out_ready[0] to store[0].lane_out/out_data[150], 3 endpoints, -111.7 in all)
   * - Prune loop group at SS (ps)
     - +273.3
     - +264.8
   * - Register clock slew and port skew
     - 392.6 ps at TT on 548 pins; 115 ps on 18 port registers
     - pass; port skew 39.7 ps, register spread 61.9 ps, latest insertion 275.4 ps
   * - Pins over 320 ps of slew, SS / TT / FF
     - 104 / 33 / 80
     - 45 / 9 / 7
   * - IR drop VSS / VDD
     - 1.72% / 1.53%
     - 1.68% / 1.53%
   * - Power at TT on the workload (mW)
     - 66.59
     - 68.40
   * - Standard-cell area (um2)
     - 8,670.6
     - 8,958.0

From global to detailed routes hold at FF moved by 9.7 ps (+11.7 to +2.0),
so the 15 ps margin was enough by 2 ps. Setup on the out_ready[0] path moved
by 55.3 ps (+11.9 to -43.4), and the slew repair, which had left no pin
over the limit on the global routes, ends with 45 at SS.

Cause of the setup and slew misses
----------------------------------

The worst path, from the sign-off report at SS::

     3   42.4534    0.0275    0.0849    1.3474 ^ rebuffer20600/Y (BUFx24_ASAP7_75t_SL)
     1    0.5753    0.0242    0.1227    1.4701 ^ store[0].lane_out/_2519_/Y (AO221x2_ASAP7_75t_SL)

The 122.7 ps before the AO221 output is mostly wire: rebuffer20600 stands at
(100.7, 94.0) um and its loads at (210.6 to 220.2, 166 to 171) um, a net of
196 um (half-perimeter). The worst slew pin, store[0].lane_out/_2610_/A, is
on net20176 from place20180 (BUFx3, at 17.1, 178.7 um, next to
store[0].sram/macro1) to the skid register of the same lane at 212.6 um:
209 um driven by a BUFx3, 494 ps at the load in the report of the path.
The store[0] and store[1] macros stand at the west end of the row and their
lanes' output registers at the east edge next to out_data, so every read bit
of those banks crosses the block. Counted on the routed database by the
half-perimeter of each signal net: 1,070 nets over 100 um, 352 over 150 um
and 66 over 200 um, the longest the SRAM read nets of store[0].sram/macro1
(up to 245 um) and the buffered nets from them. Of the 45 slew pins at SS,
28 are on nets of 104 to 209 um (half-perimeter), and 17 on nets of 50 to
94 um driven by the QN output of an SDFHx1 register that feeds logic and the
next register's scan input (lane_in records), at 321 to 375 ps.

The estimate on the global routes reads these wires low: the repair had left
no pin over the limit, and with no margin. The fix in run route_10 bounds the
wires and keeps margin: the slew repair on the global routes cuts every wire
at 100 um and keeps 20% of slew and capacitance margin (256 ps at the
repair, which also covers the register outputs at 321 to 375 ps), setup is
repaired with 25 ps of margin, and hold with 20 ps, from the 9.7 ps that
hold moved here. A floorplan change was not taken: every lane's output pins
are on the east edge, so whichever banks stand at the west end of the row
have their reads cross the block. Run route_10 (``route_10.rst``) showed that the wire cut
makes the out_ready[0] path worse, and run route_11 (``route_11.rst``) that
the path's limit is the place of lane 0's output-buffer select gate.

Pictures: ``route_9.png`` (placement after the tree, macros, cells and pins,
wires hidden) and ``route_9_routed.png`` (the routed layout). The clock tree
is unchanged by detailed routing and drawn in ``route_9_grt_clock.png``.

Own checks
----------

``make checks`` on the same database passed (8 minutes)::

  check-scan: PASS 9 chains shift through 1034/1032/1032/1037/1033/1033/1032/1033/355 stages, 8621 flops each on one chain
  check-xprop: PASS no unknown at in_ready, out_valid, ring_out or scan_out over 498 clock edges after the minimum resets
  check-outline: PASS die 227.88 x 182.25 um (1.2504:1), core 222.48 x 177.93 um (1.2504:1), starting utilization 48.5%
  check-vt: PASS SLVT 3.13% of 62928 logic cells, 1.36% of 359705 with fill and taps (at most 25%)
  check-clock: PASS SRAM clock lead at FF 25.1 ps at least (at least 10); aims: insertion 335.9 ps (met), spread 61.9 ps (missed), SRAM slew 41.7 ps (met)
  check-prune: PASS prune_loop setup at SS: worst +264.8 ps, total 0.0 ps over 1576 endpoints, 0 failing; 0 exceptions touch it, 0 arcs disabled, 0 inputs untimed or not one-cycle

The clock tree meets the insertion aim on the routed block (335.9 ps latest
at SS, against 455.7 ps in route_8) and misses the spread aim (61.9 ps
against 30 ps; 158.6 ps in route_8, 51.9 ps at CTS in this tree).

Routed timing ahead of the sign-off run
---------------------------------------

``make report-route`` (``flow/report_route.tcl``, added after this run)
extracts the detailed-routed database with the platform's rules and times it
with the flow's constraints, in 7 minutes, before finish. Run on the
routed route_9 database it gives the sign-off figures within 0.3 ps::

  worst slack max -43.1
  tns max -110.8
  worst slack min 1.7

against -43.4 ps, -111.7 ps and +2.0 ps in the sign-off run, and the same 45
pins over the slew limit at SS, in the same order. It is used to judge the
next runs as soon as detailed routing ends.
