Sign-off of the netlist after global routing, run route_7
=========================================================

Detailed routing of run route_7 was still running when this record was
written, so no whole sign-off run of a routed block exists yet. The checks
that judge the netlist, the placement and the bench were run on route_7's
database after global routing (commit 0c89316, RTL of commit 93f9cf2), whose
netlist detailed routing does not change::

  signoff run signoff/dgr.toml --only design,bench,gatesim,size,equiv,rtl,structure,crossings,placement,macros \
      -D stage=5_1_grt -j 6 --out build/signoff/grt7

All ten passed::

  PASS  placement    4 of 4 items passed, 17 s
  PASS  size         2 of 2 items passed, 24 s
  PASS  structure    6 of 6 items passed, 26 s
  PASS  design       14 of 14 items passed, 27 s
  PASS  crossings    6 of 6 items passed, 66 s
  PASS  equiv        6 of 6 items passed, 106 s
  PASS  bench        15 of 15 items passed, 296 s
  PASS  macros       7 of 7 items passed, 298 s
  PASS  rtl          6 of 6 items passed, 316 s
  PASS  gatesim      22 of 22 items passed, 409 s
  figures: bench_in_gsps=1.6 bench_out_gsps=1.6 bench_evict_latency_cycles=4 synth_cells=53420
  die_area_um2=41531 core_area_um2=39586 cell_area_um2=8592.7

equiv and rtl compare in functional mode with scan_en and test_mode at 0,
and leave the scan outputs out, as ``[[inserted]]`` states. crossings found
every crossing under the four entries of ``signoff/dgr.toml``: the four ring
toggles through their synchronizers, the two reset pins, and the settings and
snapshot data that the toggles qualify.

Own checks
----------

The project's scripts that need no parasitics ran on the same database, each
with ``CHECK_ODB=build/flow/results/asap7/dgr/base/5_1_grt.odb``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-vt
     - PASS, SLVT 0.41% of 61,661 logic cells (R 23.73%, L 75.86%)
   * - check-outline
     - PASS, die 227.88 x 182.25 um and core 222.48 x 177.93 um, both
       1.2504 to 1, starting utilization 48.1%
   * - check-scan
     - PASS, nine chains shift through 1,033, 1,032, 1,033, 1,036, 1,032,
       1,033, 1,032, 1,033 and 355 stages, every flop on one chain
   * - check-xprop
     - FAIL, 1,044 unknown samples after the minimum resets

check-xprop releases rst_n after 16 clk edges and ring_rst_n after 8 ring_clk
edges, with every flop and SRAM word unknown at the start::

  xprop: scan_out[0] is x at 20.000 ns
  xprop: in_ready[0] is x at 27.500 ns
  xprop: all in_ready high first at 120.000 ns
  XPROP FAIL 1044 unknown samples

scan_out shows the last flop of each chain, which is a data register without
a reset, so it stays unknown in functional mode until the chain is shifted.
in_ready is unknown from 27.5 ns until 120 ns. rst_n is released 60 ns
before ring_rst_n, and the main side loads its copy of the ring's update
toggle while that toggle is still unknown, so in_ready can rise before the
ring leaves reset, depending on the power-up state. With both resets released
together at 80 ns in a trial, in_ready stayed known. This contradicts the
specification, which has in_ready rise after the later release, and it is an
RTL fault to fix. Both stand in ``signoff/pending``.

Not run
-------

Timing, parasitics, clocks, electrical, routing, grid, power, IR drop, DRC,
LVS, the faults of the own checks, check-clock and check-prune all need the
routed database, and were not run. Coverage and mutants were last run in
verify_2, on the same RTL.
