Repair on the global routes, runs route_3 to route_7
====================================================

These runs settled how the flow repairs timing between global and detailed
routing. All of them start from the same netlist, and route_4 to route_7
from the same clock tree, which the stage stamps kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - route_3
     - No repair after global routing (route_2's tree)
     - Setup -278.8 ps at SS on the prune loop, with 165 to 184 ps of slew
       on the window's fan-out nets. Stopped in detailed routing, where the
       first pass left 29,907 violations.
   * - route_4
     - Rows cut out of the pin channels and bank gaps, stock repair
     - Setup after the tree -97.7 ps on one clock-gate enable. The slew
       repair put 26 wire buffers over the macro row, and the legalizer
       failed on them (DPL-0036).
   * - route_5
     - Repair in a hook, legalizer reach 30 by 50 um
     - 25 wire buffers still out of reach (DPL-0036).
   * - route_6
     - Legalizer reach 30 by 90 um
     - Every buffer placed. Setup -18.0 ps on the clock-gate enable. Hold
       repair found 1,164 endpoints at -28.1 ps and stalled at -23.1 ps
       with 735 buffers and no gain, so it was stopped.
   * - route_7
     - Setup repair only after global routing
     - See the sign-off record.

Pin channels
------------

In route_2 the lane_out clock leaves of bank 1 sat in the pin channel of
bank 2, about 50 um from their parent buffer in bank 3's channel. On the
global routes the leaf ``clkbuf_leaf_25_store[1].lane_out/main_clk`` took
128.9 ps, and the scan path into ``store[1].lane_out/out_data[58]`` missed
hold by 69.5 ps at FF. With the rows stopping 5 um from each macro
(MACRO_ROWS_HALO_X = 5.0) no cell can be placed in a channel or a bank gap.
The hold violations on the global routes fell from 1,872 (-128.9 ps) in
route_2 to 1,164 (-28.1 ps) in route_6.

The cost is that long nets to the SRAM pins at the north end of a channel get
their wire buffers 80 um from the nearest row. The repair hook
(``flow/post_grt.tcl``) runs the flow's own repair with a legalizer reach of
30 um across and 90 um up or down, and writes the route guides again.

Hold on the global routes
-------------------------

Hold is repaired after the tree with a 10 ps margin on placement parasitics
(5,127 buffers in route_4 to route_7). The global routes move the clock
leaves by up to about 30 ps against that estimate, mostly on the scan paths
between neighbouring flops of different clock gates. The repair on the global
routes could not close this in any run: in route_1 it stalled at -129.9 ps
after 28 minutes, and in route_6 at -23.1 ps with 735 buffers and no gain.
Since route_7 the hold that is left after the tree goes to sign-off, and an
ECO on the routed database is the next step.

The setup miss on ``store[0].lane_out/main_gate/gate/ENA`` is a clock-gating
check. The gate's clock pin is about 200 ps ahead of its registers, and its
enable comes from out_ready, which has only 557 ps inside the block.
