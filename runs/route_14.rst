Run route_14: the route_13 repairs routed and signed off
========================================================

Run route_14 rebuilds the block from an empty build folder at flow commit
bcc12c1, with the RTL of ea70ecd, at eight threads, in one ``make signoff
SIGNOFF_FLAGS=--record``. Its flow is the one that route_13's trial judged
on the global routes (commit 7cb47d4), with one change to the stage stamps:
the synthesis stage now hashes the scan netlist itself, so an RTL change
that leaves the netlist alone repeats only the netlist stage. The RTL of
commit 745129b, whose bank assertions wait for a main reset after the
shift mode, gives the same scan netlist byte for byte (verify_5.rst), so
this layout is the layout of that RTL, and the record run compares it with
that RTL.

Global routing
--------------

Synthesis through the clock tree took 24 minutes and the global-route stage
56 minutes, with the same repairs as route_13's trial (the stages are
deterministic at a fixed thread count)::

  [INFO RSZ-0038] Inserted 1401 buffers in 708 nets.
  [INFO RSZ-0098] No setup violations found
  grt: SRAM read path held, 3862 nets, 2048 registers
  [INFO RSZ-0032] Inserted 2320 hold buffers.
  grt: port hold repair on 6362 nets to 1368 registers, 60136 nets held
  [INFO RSZ-0032] Inserted 1095 hold buffers.
  [INFO RSZ-0038] Inserted 61 buffers in 45 nets.
  [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT

Judged on ``estimate_parasitics -global_routing`` with both corners loaded,
the global routes had +34.6 ps of setup, +19.6 ps of hold at FF (a register
path), no pin over the slew or capacitance limits and no overflow. The
paths from the input ports had at least +32.6 ps of hold at FF
(in_data[230]), scan_in +36.4 ps, rst_n +44.0 ps and ring_rst_n +44.1 ps.

Detailed routing
----------------

``make route`` at eight threads routed the database to 0 markers in
2 h 27 min of the router (2 h 31 min for the route stage with fill), with a
peak of 28.3 GB, in 17 passes (route_12: 6 passes, 1 h 52 min)::

  [INFO DRT-0199]   Number of violations = 33996.
  [INFO DRT-0199]   Number of violations = 7652.
  [INFO DRT-0199]   Number of violations = 6870.
  [INFO DRT-0199]   Number of violations = 680.
  ...
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 14:32:18, elapsed time = 02:27:21, memory = 23734.98 (MB), peak = 28265.04 (MB)
  Total number of vias = 831771.

The passes after the third took 4 to 5 minutes each on a tail of shorts
and end-of-line spacing on M2 to M5 (94 markers after the ninth pass).
Why this run needed eleven more passes than route_12 was not looked into.

``make report-route`` (routed database, the platform's extraction rules,
the flow's constraints) read setup +19.4 ps and hold +8.6 ps at FF
(store[2].bank/sram_addr[1] to the SRAM address pin), with no pin over the
slew or capacitance limits.

Finish, views and the sign-off runs
-----------------------------------

``make gds`` (finish and GDS) and ``make views`` followed without a stop.
The record run (``signoff run signoff/dgr.toml --record``, 57 minutes)
passed every check but two, and those failed only on the pending rows of
route_12, which had nothing left under them::

  PASS  equiv        6 of 6 items passed, 516 s
  FAIL  electrical   13 of 14 items passed, 1630 s
          fail pending/slew/*: nothing fails under the pending row dgr:electrical:slew/*: remove the row
  FAIL  slack        36 of 38 items passed, 1631 s
          fail pending/hold/func/FF: nothing fails under the pending row dgr:slack:hold/func/FF: remove the row
          fail pending/hold/shift/FF: nothing fails under the pending row dgr:slack:hold/shift/FF: remove the row
  PASS  rtl          6 of 6 items passed, 1874 s
  SIGNOFF FAIL dgr (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, record

The rows were removed (commit 8dfcee6, ``signoff/pending`` is gone) and
the whole run was repeated with ``--record`` on the same database, which
wrote ``runs/signoff.csv`` again (see the end of this record).

.. list-table::
   :header-rows: 1

   * - Figure (record run)
     - route_12
     - route_14
   * - Setup at SS, func (ps)
     - +20.7 (out_ready[0])
     - +15.4 (out_ready[0] to store[0].lane_out/out_data[171])
   * - Setup at TT / FF, func (ps)
     - +156.1 / +232.8
     - +154.1 / +230.1
   * - Output setup at SS (ps)
     - +299.4
     - +296.9 (out_valid[1])
   * - Hold at SS / TT / FF (ps)
     - +15.1 / +5.8 / -0.9 (scan_in[1])
     - +46.4 / +26.6 / +10.4 (store[2].bank/sram_addr[1] to the SRAM)
   * - Output hold at FF (ps)
     - not noted
     - +45.4 (out_data[865])
   * - Pins over the 320 ps slew limit, SS / TT / FF
     - 7 / 2 / 2 (worst 399.6 ps at SS)
     - 0 / 0 / 0 (worst 273.3 ps at SS, wire20406/A)
   * - Port skew at SS, clk (ps)
     - 20.4
     - 20.2
   * - Register clock pin slew at TT, worst (ps)
     - 17.6
     - 18.7
   * - Static IR drop, VSS / VDD
     - 1.69% / 1.54%
     - 1.69% / 1.54% (store[3].sram/macro0)
   * - Power (workload, TT)
     - 68.34 mW
     - 68.71 mW
   * - Standard-cell area
     - 8,960.5 um2
     - 9,255.2 um2
   * - Wire length
     - 720,739 um
     - 743,490 um

Both modes give the same hold figures: the worst hold path at FF is a
register path, and every path from the input ports has more. The port
hold repair bought its margin with 1,095 hold buffers on the global routes
(20 in route_13, which repaired only the 15 scan, ring and reset ports),
and the block grew by 295 um2 of cells against route_12.

The comparisons with the RTL ran with test_mode free (only scan_en held at
0 under ``[[inserted]]``): rtl proved 1,033 of 1,033 outputs and 8,896 of
8,896 register next states equal to the RTL of commit 745129b, and equiv
8,621 of 8,621 against the scan netlist of this run. The gate-level runs,
the new test=shift and reset_both from random contents among them, pass on
the synthesized and the final netlist from three random starts and from
all ones.

The second whole run, on the same database with no pending rows and
``--record``, ended in SIGNOFF PASS::

  PASS  slack        36 of 36 items passed, 1005 s
  PASS  electrical   13 of 13 items passed, 1001 s
  PASS  rtl          6 of 6 items passed, 2170 s
  PASS  faults       6 of 6 items passed, 580 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dgr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures are the first run's, and it wrote them to ``runs/signoff.csv``.
``make checks`` passed all six of the project's own checks on the same
database::

  check-scan: PASS 9 chains shift through 1034/1032/1032/1037/1033/1033/1031/1034/355 stages, 8621 flops each on one chain
  check-xprop: PASS no unknown at in_ready, out_valid, ring_out or scan_out over 498 clock edges after the minimum resets
  check-outline: PASS die 227.88 x 182.25 um (1.2504:1), core 222.48 x 177.93 um (1.2504:1), starting utilization 48.5%
  check-vt: PASS SLVT 2.98% of 66085 logic cells, 1.28% of 362498 with fill and taps (at most 25%)
  check-clock: PASS SRAM clock lead at FF 21.1 ps at least (at least 10); aims: insertion 294.4 ps (met), spread 39.6 ps (missed), SRAM slew 39.2 ps (met)
  check-prune: PASS prune_loop setup at SS: worst +340.0 ps, total 0.0 ps over 1574 endpoints, 0 failing; 0 exceptions touch it, 0 arcs disabled, 0 inputs untimed or not one-cycle

``make views`` read every view back against the final database (LEF 2,095
ports, netlists of 66,093 and 362,506 instances, the SS and FF models within
1% or 2 ps of the block on 44 figures each). The pictures are
``route_14.png`` (placement after the tree), ``route_14_routed.png`` and
``route_14_clock.png`` (final database).

What is left
------------

The clock spread aim of 30 ps is missed (39.6 ps at SS), as in every routed
run; it is not one of the specification's limits. Route_14 has had no
release run. Detailed routing needed 17 passes and 2 h 27 min against 6 and
1 h 52 min in route_12; the cause was not looked into. The ECO stage was not
run.
