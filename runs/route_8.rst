Run route_8: the closure fixes in one run
=========================================

Run route_8 takes every fix that could be justified from the misses of run
route_7 into one rebuild from synthesis: the two RTL changes of rows I3 and
I4 of the design review (RTL commit ea70ecd), the outline fixed in the flow
settings, chains that end on reset registers with every scan input
buffered, the clock tree of record cts_1 (cloned gates, SLVT tree, SRAM taps
30 ps ahead at FF) and the grid of record ir_1. It ran at eight threads from
commit 08a7676 for the flow (place, tree and global route) with the grid of
commit f1a6214.

Through global routing
----------------------

Synthesis gave 7,945.5 um2 of standard cells, 190.6 um2 more than at RTL
freeze, nearly all from the hold multiplexer of the output registers, and
the frozen core then starts at 48.5%::

  outline: cells 7945.5 um2, macros 11235.8 um2, core 222.48 x 177.93 um, die 227.88 x 182.25 um, utilization 48.5% (frozen at 48%)

The chains end on reset registers (``lane_in/accepted``, ``arrival_cut``
and ``ring/capture_toggle`` among them), 1,032 to 1,037 flops on clk and 355
on ring_clk. The tree stage printed::

  cts: 25 clock gates split into 242, at most 24 registers each, as ICGx3_ASAP7_75t_SL
  cts: 727 buffers below the clock gates taken out
  cts: store\[0\].sram\ clocked from clknet_3_3__leaf_clk, 13.2 um from its leaf, lead at FF 36.5 ps
  cts: store\[1\].sram\ clocked from clknet_3_3__leaf_clk, 7.6 um from its leaf, lead at FF 29.8 ps
  cts: store\[2\].sram\ clocked from clknet_3_7__leaf_clk, 5.0 um from its leaf, lead at FF 36.8 ps
  cts: store\[3\].sram\ clocked from clknet_3_4__leaf_clk, 4.4 um from its leaf, lead at FF 35.2 ps
  [INFO RSZ-0032] Inserted 4237 hold buffers.

The SRAM leads after the taps were 30.5 to 37.8 ps at FF and 50.8 to 72.9 ps
at SS. Global routing had no overflow, and the repair after it left setup at
-1.1 ps on two endpoints::

  Total          5054375       1238497           24.50%             0 /  0 /  0
      final |  1 |  9 |  10 |  0 |  1 |  +0.0% |  -1.099 |  -1017.6 |  -2.1 |  2 | store\[0\].lane_out\/out_data\[150\]$_DFFE_PN_/D

The worst setup path is now the one that the change of row I3 put into the
data path: out_ready[0], which arrives 625 ps after the launch reference,
fans out to the 256 hold multiplexers of lane 0's out_data. After the tree
it missed by 101 ps on placement parasitics, with buffer stages of 100 to
150 ps on long wires; repair took it to -48.7 ps after the tree and to
-1.1 ps after global routing.

On the global-routed database, before detailed routing, the sign-off
command's equiv, structure and crossings checks passed with the cloned gates,
and check-xprop passed::

  signoff run signoff/dgr.toml --only equiv,structure,crossings -D stage=5_1_grt -j 2 --out build/signoff/equiv_grt
  PASS  structure    6 of 6 items passed, 25 s
  PASS  equiv        6 of 6 items passed, 48 s
  PASS  crossings    6 of 6 items passed, 52 s

  make check-xprop check-scan check-vt check-outline CHECK_ODB=.../5_1_grt.odb CHECKS=build/checks_grt
  check-xprop: PASS no unknown at in_ready, out_valid, ring_out or scan_out over 498 clock edges after the minimum resets
  check-scan: PASS 9 chains shift through 1034/1032/1032/1037/1033/1033/1032/1033/355 stages, 8621 flops each on one chain
  check-vt: PASS SLVT 1.50% of 61338 logic cells, 1.43% of 64664 with fill and taps (at most 25%)
  check-outline: PASS die 227.88 x 182.25 um (1.2504:1), core 222.48 x 177.93 um (1.2504:1), starting utilization 48.5%

.. list-table::
   :header-rows: 1

   * - Figure
     - route_7
     - route_8
   * - Clock gates (cells)
     - 25
     - 242
   * - Hold buffers after the tree
     - 5,127
     - 4,237
   * - SRAM lead at FF (ps)
     - 51.8 to 88.3
     - 30.5 to 37.8
   * - SRAM lead at SS (ps)
     - 147.5 to 157.7
     - 50.8 to 72.9
   * - Setup after global routing (ps)
     - -18.0 (route_6)
     - -1.1
   * - Overflow
     - 0
     - 0

The clock tree is drawn in ``route_8_clock.png`` (red the tree, green the
cloned gates to their registers, black the SRAM taps). Some clones drive
registers that lie far apart. The clusters are cut by count, so a group whose
registers are scattered gives clusters that span much of the core: the
loads of ``store[0].lane_out/main_gate/gate_7`` and ``skid_gate/gate_7`` span
320 um (width plus height), those of ``lane_in/bank[3].gate/gate_4`` 127 um,
and ten more clones span 66 to 95 um. Those clones carry the late tail of
the gated arrivals, and the next change of the cloning step is to cut by
distance as well as by count.

Detailed routing
----------------

A first attempt was stopped after 61 minutes in pass 1. The second ran the
route stage again from the global-routed database at eight threads, partly
beside a four-thread tree trial, and took 3 h 53 min to 0 markers::

  [INFO DRT-0199]   Number of violations = 39630.    (pass 0, 41.5 min)
  [INFO DRT-0199]   Number of violations = 8169.     (pass 1, 53.9 min)
  [INFO DRT-0199]   Number of violations = 7348.     (pass 2, 32.5 min)
  [INFO DRT-0199]   Number of violations = 636.      (pass 3, 25.3 min)
  [INFO DRT-0199]   Number of violations = 21.       (pass 12)
  [INFO DRT-0199]   Number of violations = 0.        (pass 16, stubborn tiles)
  [INFO DRT-0267] cpu time = 28:06:23, elapsed time = 03:53:04, memory = 38979.01 (MB), peak = 41687.14 (MB)

Route_7 reached 0 markers in 65 minutes, after 28,300 markers in pass 0 and
5,033 in pass 1. The extra markers of route_8 are M2 and M3 spacing, shorts
and end-of-line keep-outs (M2 metal spacing 3,736 against 786 after pass 0,
M3 3,067 against 926). Crowding was ruled out as their cause: cell density
and signal pins per 5.4 um bin on the global-routed databases of both runs
are alike (90th percentile 0.60 against 0.61 of the bin area, and 516
against 519 pins). The last 21 markers, M2 spacing, took the stubborn-tile
passes, one of which ran 40 minutes and took the router to 41.7 GB, close
to the machine's 48 GB. The cause of the extra markers is still open;
the netlist of route_8 has 833 more AO221x2 cells and about 1,000 more
AND4x1 and AND2x2 than that of route_7, and whether they come with the hold
multiplexers of the output registers and crowd pin access was not checked.

Signal wire came to 713,168 um with 787,648 vias (route_7: 716,630 um).
