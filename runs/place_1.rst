First placement at W = 8
========================

This run took the RTL at commit 361832a (W = 8, FULL_BANKS_ALLOWED = 0)
with the flow of commit 3c4207d through synthesis, scan replacement,
floorplan, power grid and placement: ``make place report check-floorplan
image early``, eight threads. Clocks are ideal, parasitics are the
placement estimates, the scan flops, OCV derates and uncertainty are in.
The clock tree is not built, so hold is not repaired yet.

.. image:: place_1.png
   :width: 600

Synthesis
---------

Yosys counted 53,427 cells (8 macros and 25 clock gates among them) and
8,619 flip-flops, all swapped to SDFHx1 afterwards.

.. list-table:: Cells by unit at W = 8
   :header-rows: 1

   * - Unit
     - Plan at W = 16
     - This run
   * - dgr_prune
     - 20,000
     - 12,320
   * - dgr_window
     - 4,500
     - 3,659
   * - dgr_lane_in
     - 5,000
     - 8,093
   * - dgr_bank (four)
     - 14,000
     - 19,992
   * - dgr_lane_out (four)
     - 3,000
     - 6,664
   * - dgr_ring
     - 2,500
     - 2,603

Floorplan
---------

The outline script printed::

  outline: cells 7754.9 um2, macros 11235.8 um2, core 222.48 x 177.93 um, utilization 48.0%
  macros: row 182.76 um wide from x 22.03, end strips 19.87 um west and 19.85 um east

The die is 226.80 x 182.25 um. The outline follows the synthesis area and is
not fixed until RTL freeze. check_floorplan.py passed every item (pin
channels of 10 um, macros flush with the north core edge, no cell inside the
1.5 um keep-outs, 1,032 lane pins on each side edge in lane order, 29 pins
on the south edge, supply pins on M9, 8,619 scan flops with SE on scan_en).

Timing after placement
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS at SS, all groups
     - +49.7 ps (scan_en into SE pins, at its 625 ps budget)
   * - setup TNS at SS
     - 0
   * - prune_loop worst setup slack at SS
     - +337.5 ps (window/entry[566] to prune/arrival_loses_q[22])
   * - worst register to register on clk at SS
     - +113.5 ps (phase_e to the counter adders in dgr_ring)
   * - hold WNS at FF
     - -12.8 ps, TNS -4,823 ps, all on SRAM wd_in pins
   * - area, utilization after placement
     - 19,650 um2 with macros, 50%
   * - Vt mix
     - LVT 66.1%, RVT 33.9%, SLVT 0%

The ten worst setup paths all start at scan_en, which the flow's SDC leaves
free of case analysis. Hold misses at the SRAM data pins are expected before
the tree: the flow repairs hold after clock-tree synthesis, with the SRAM
clock branch tapped ahead of the registers. The setup target of this stage
(WNS no worse than -62 ps) is met with 112 ps to spare.

The earlier run at W = 16 (same flow settings, RTL of commit 58398fb) had
its worst path from the pair registers through the kill reduction and the
duplicate count into the counter adders, at +4.3 ps. At W = 8 that path has
about 110 ps of slack and no RTL change was made for it.

Sign-off, early
---------------

``signoff run signoff/dgr.toml --early`` on the placed database::

  PASS  placement    2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          21 of 21 items passed
  figures: timed_endpoints=30198 exceptions=14 excepted_endpoints=1694 max_delays_ns=6.875

Not run
-------

Clock-tree synthesis, routing and everything after them; chain stitching
(SI is tied low for now); the flow's placement with routability checked
against a global route.
