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

Not finished
------------

Detailed routing ran for 61 minutes at eight threads and was stopped in its
first optimization pass, because it could not end before this work had to
land. It left 32,492 markers after the initial pass and 39,630 after pass 0,
against about 28,000 in route_7, whose whole detailed route took about 70
minutes; pass 1 was at 31,210 markers at 40% after 20 minutes::

  [INFO DRT-0199]   Number of violations = 39630.
  [INFO DRT-0195] Start 1st optimization iteration.
      Completing 40% with 31210 violations.

The cause of the extra markers was not looked into. There is therefore no
routed database, no sign-off run and no own-check run on the final layout
of route_8. The next session resumes from
the stage stamps: the route stage runs again from the global-routed
database. The ECO stage, the final stage, the views and the whole sign-off
run follow. The figures of route_7 stay in signoff/pending until then.
