Whole sign-off run of the routed block, run route_7
===================================================

Run route_7 is the frozen RTL (commit 93f9cf2) built with the flow of commit
0c89316 by ``make gds``: scan stitched after global placement, the clock tree
with its SRAM branch, setup repair on the global routes, detailed routing to
0 violations, filler cells and the GDS. The whole sign-off run is::

  signoff run signoff/dgr.toml -j 12 --record

It took 1,150 s and ended::

  SIGNOFF FAIL dgr (not signed off): 25 passed; failed: ir, slack, electrical, faults

Every failing item stands in ``signoff/pending`` with its figure. The figures
went to ``runs/signoff.csv``.

.. image:: route_7.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass; 1.6 Gsps in and out, eviction latency 4 cycles, 29 of 30 and
       18 of 20 mutants
   * - size, equiv, rtl, structure, crossings
     - pass; 48,999 logic cells
   * - placement, macros, grid, routing, lvs, drc
     - pass; 716,630 um of signal wire, 0 router markers
   * - power
     - pass; 65.81 mW on the workload
   * - corners, parasitics, clocks, sdc, constrained, exceptions, goals
     - pass
   * - slack
     - fail; setup -12.2 ps at SS on one endpoint, hold -44.2 ps at SS
       (263 endpoints), -33.0 ps at FF (183), -17.5 ps at TT (61)
   * - electrical
     - fail; 92 pins over the 320 ps slew limit at SS, and scan_in[7] and
       scan_in[8] without an input buffer
   * - ir
     - fail; VSS 9.21% (64.5 mV), VDD within 3%
   * - faults
     - error; the planted fault of check-xprop cannot be judged while
       check-xprop fails on the clean design

The setup miss is a clock-gating check::

  out_ready[0] (in)                      1064.43
  store[0].lane_out/main_gate/gate/ENA   1316.74   data arrival time
  library setup time                      -94.53
  slack (VIOLATED)                        -24.77   (flow's own report; sign-off -12.2)

The worst hold path at SS runs from the SRAM of bank 0 into the lane_out skid
register. The SRAM clock reaches its pin at 204 ps through the SRAM branch,
whose trunk net carries 212 ps of slew, and the skid register's gated subtree
reaches 439 ps, so the read data arrives 44 ps early. At FF the SRAM lead is
between 51.8 and 88.3 ps (check-clock), and the worst hold misses are on
scan inputs.

The VSS drop comes from the bump plan of ``signoff/dgr.toml``: its VSS
points stand only between 35 and 135 um high, so the SRAM row at the top is
fed from below. The flow's own analysis, fed over every top strap, read
2.95% on VDD and 3.07% on VSS.

Own checks
----------

``make checks`` on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-scan
     - PASS, nine chains of 1,033, 1,032, 1,033, 1,036, 1,032, 1,033, 1,032,
       1,033 and 355 stages
   * - check-xprop
     - FAIL, 1,044 unknown samples (runs/signoff_0.rst)
   * - check-outline
     - PASS, die and core 1.2504 to 1, starting utilization 48.1%
   * - check-vt
     - PASS, SLVT 0.41% of 61,661 logic cells
   * - check-clock
     - PASS on the SRAM lead (51.8 ps at least at FF) and SRAM clock slew
       (45.1 ps at TT); the aims are missed, with 444.3 ps of latest
       insertion (356.7 ps mean) and 98.5 ps of spread at SS
   * - check-prune
     - PASS, prune_loop +302.5 ps at SS over 1,566 endpoints, no exception

``make views`` wrote and read back every view; the SS model gives out_valid[0]
760.8 ps of clock to output and the FF model 450.4 ps at 10 fF.

Next
----

An ECO stage on the routed database for hold and slew, a bump plan that
feeds the macro row, and the clock-gate enable of the lane outputs, whose
fix needs a change of RTL or of the clock gate's place in the tree.
