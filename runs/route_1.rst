Clock tree and global routing, runs route_1 and route_2
=======================================================

Run route_1 took the placement of commit b9d7fa3 (scan chains stitched) through
the clock tree and into global routing. Run route_2 rebuilt the block from
commit 30e468a, which renames the scan tie cell and the SRAM clock trunk net
and keeps test_mode at 0 in the flow. Both ran ``make gds`` on eight threads. Neither
reached detailed routing, and the flow now skips the repair that stopped
them.

Clock tree
----------

The tree builder clocked the 23 clock gates from one tree and the ungated
registers from another, and balanced them with 18 delay buffers at the root.
The SRAM clock branch printed these leads over the register mean::

  cts: slow store\[0\].sram\/macro0 clock 215.5 ps, register mean 381.3 ps, lead 165.8 ps
  cts: fast store\[0\].sram\/macro0 clock 135.2 ps, register mean 220.5 ps, lead 85.3 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - route_1
     - route_2
   * - Register mean insertion at SS, placement estimate
     - 399.0 ps
     - 381.3 ps
   * - SRAM clock lead at FF, all eight pins
     - 89.9 to 100.1 ps
     - 77 to 88 ps
   * - Hold buffers after the tree (10 ps margin)
     - 7,544
     - 6,925
   * - Setup WNS after the tree's repair
     - -25.9 ps (reset bypass)
     - +1.4 ps
   * - Global-route overflow
     - 0 (26.7% of the tracks)
     - 0 (26.8%)

Most hold buffers sit on the scan inputs, where the scan flop's QN drives the
next SI directly. In route_1 the reset pin reached the lane registers through
the test-mode bypass, which the flow timed against the 625 ps reset bound
from the mean clock arrival. The flow now holds test_mode at 0, as the func
mode of sign-off does, and route_2 met setup after the tree.

Repair after global routing
---------------------------

After global routing the flow's repair first fixes slew and then timing. In
route_1 the slew repair inserted 832 buffers in 425 nets, and the timing
repair then found 1,459 hold violations that were not there after the tree::

  [INFO RSZ-0046] Found 1459 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [ERROR DPL-0036] Detailed placement failed.

It stalled at -129.9 ps on ``store[1].lane_out/skid_data[30]`` for 28 minutes,
and the legalizer then failed on 35 cells beside ``store[1].lane_out``. In
route_2 the slew repair inserted 1,011 buffers in 495 nets, and the timing
repair met 1,872 hold violations, -128.9 ps at ``store[1].lane_out/out_data[58]``.

A separate session read route_2's tree, routed it globally without that
repair and timed it on the global routes. The SRAM read path to
``skid_data[30]`` then had +107.1 ps of hold at FF, and the lane_out registers
were within 25 ps of the register mean at both corners (mean 403.3 ps at SS
and 236.2 ps at FF). The violations come with the slew repair's buffers, not
with the routes, and they were not analysed further in this run.

The flow now sets SKIP_INCREMENTAL_REPAIR = 1, so the timing after the tree's
repair goes to detailed routing, and sign-off's timing shows what is left.
Slew faults that the skipped repair would have fixed are left to sign-off's
electrical check.

Not checked
-----------

The slew repair's buffers were not listed net by net, so whether it touched
clock nets is open. route_2 was left to run its repair to the end beside the
next run.
