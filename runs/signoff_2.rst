Whole sign-off run and release run of the routed route_8
========================================================

Run route_8 (RTL ea70ecd, flow 08a7676, grid f1a6214) was routed to 0
markers (record ``route_8.rst``). Its ECO stage was stopped in the
incremental route (record ``eco_1.rst``), so the finish stage and the GDS
were made from the routed database without the ECO, in a copy of the flow
folder, by ORFS ``do-finish do-gds`` at four threads. The whole sign-off
run and the release run read that copy::

  signoff run signoff/dgr.toml -D flow=build/route_8_pre -j 6 --record --out build/signoff/route_8_pre
  signoff run signoff/dgr.toml -D flow=build/route_8_pre -j 4 --release --out build/signoff/route_8_release

The whole run took 3,226 s beside other work (the ECO's detailed route, the
own checks and a CI rehearsal) and ended::

  SIGNOFF FAIL dgr (not signed off): 23 passed; failed: ir, slack, clocks, electrical, constrained, faults; not applicable: frozen, antenna, rebuilt, levels, record

The ir and faults items failed only because their pending rows of route_7
had nothing left to hold, and those rows are removed. The release run was
stopped after 45 minutes, with lock, size, placement, structure, design,
lvs, grid, equiv, parasitics, corners and crossings passed and electrical
and slack failed as in the whole run, because it could not end before this
work had to land. Release 1.0 is therefore not made. Both runs read a
checkout with uncommitted run records, and ``constraints/shift.sdc``
changed while they ran (below). The block is not signed off.

.. image:: route_8_routed.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim
     - pass; 1.6 Gsps in and out, eviction latency 4 cycles, gate-level
       runs on both netlists from random starts
   * - size, equiv, rtl, structure, crossings
     - pass; 49,991 logic cells, 54,748 synthesized
   * - placement, macros, grid, routing, lvs, drc
     - pass; 713,169 um of signal wire, 0 router markers
   * - power, ir
     - pass; 66.59 mW on the workload; VDD 1.53%, VSS 1.72% on the
       processor's bump array (route_7: VSS 9.21%)
   * - corners, parasitics, sdc, exceptions, goals
     - pass
   * - slack
     - fail; hold -14.0 ps at SS, -12.6 ps at TT, -16.0 ps at FF in func,
       -32.8 ps in shift on the reset pins' first synchronizer stage;
       setup -1.7 ps at the output budget of out_data[230]; setup in shift
       -4,180.8 ps (below); the SRAM read meets hold at every corner
   * - electrical
     - fail; 104 pins over 320 ps at SS, 33 at TT, 80 at FF, worst the
       clock pin of store[0].lane_out/skid_data[143]
   * - clocks
     - fail; clock slew 392.6 ps at TT on 548 register pins, port skew
       115 ps at SS on 18 of 2,089 port registers
   * - constrained
     - fail; the false path of the first answer to the shift crossing
   * - faults
     - 6 of 7 planted faults caught, the seventh item the stale pending row

The worst clock pins, slews and the output miss all sit behind the clones of
store[0].lane_out's clock gates whose registers span 320 um.

The shift-mode crossing
-----------------------

The whole run found a new setup miss in the shift mode: ring_rst_n to the
settings gate clones and settings_valid of the main domain, -4,180.8 ps at
SS. The change of design review row I4 synchronizes ring_rst_n into the
main domain, and with test_mode at 1 the synchronizer is bypassed, so the
port reaches clk logic straight. The shift constraints bound every crossing
by 1,250 ps, counted here from the port's input delay of 5,000 ps::

  Startpoint: ring_rst_n (input port clocked by ring_clk)
  Endpoint: ring/settings_gate/gate_1
                                5.0000    5.1642 ^ input external delay
                                          5.3907   data arrival time
                                1.2500    1.2500   max_delay
                                         -4.1808   slack (VIOLATED)

ring_rst_n is held at 1 during shift (integration notes, Scan). The first
answer, a false path from the port to clk, was read by the sign-off
command's constrained check of the record run, which failed it because a
false path leaves a crossing unbounded. The constraint now bounds that
crossing by one shift period (``set_max_delay 10000 -ignore_clock_latency
-from [get_ports ring_rst_n] -to [get_clocks clk]``). A run of the timing
checks alone on the same database then passed setup in shift at every
corner (its slack item no longer lists setup/shift, and 29 of 37 items
passed against 26)::

  signoff run signoff/dgr.toml -D flow=build/route_8_pre --only slack,constrained,exceptions,sdc,clocks -j 3 --out build/signoff/route_8_shift
  FAIL  slack        29 of 37 items passed, 369 s

The constrained, exceptions, sdc and clocks items of that run had not ended
when this work landed. The early run on the placed database of route_8,
with the final constraint, passed them::

  signoff run signoff/dgr.toml --early build/flow/results/asap7/dgr/base/3_place.odb --out build/signoff/early_chk
  PASS  exceptions   3 of 3 items passed, 78 s
  PASS  constrained  19 of 19 items passed, 78 s
  PASS  sdc          21 of 21 items passed, 80 s
  figures: timed_endpoints=38821 exceptions=17 excepted_endpoints=979 max_delays_ns=16.875

The new bound raises the figures exceptions and max_delays_ns above those in
runs/signoff.csv (16 and 6.875 ns), so the next whole run must be recorded
again.

The record run read the first SDC in its slack check and the false path in
its constrained check. The release run read the false path in both.

Eviction latency on the netlists
--------------------------------

The gatesim check ran the workload on the synthesized and the final
netlist, from three random starts and from all ones, eight runs in all.
Each printed the same distribution as the RTL::

  workload: eviction to first valid cycle on the survivor lane, 5135 survivors, least 4, most 4 cycles

Own checks
----------

``make checks`` on the same database passed every own check::

  check-scan: PASS 9 chains shift through 1034/1032/1032/1037/1033/1033/1032/1033/355 stages, 8621 flops each on one chain
  check-xprop: PASS no unknown at in_ready, out_valid, ring_out or scan_out over 498 clock edges after the minimum resets
  check-outline: PASS die 227.88 x 182.25 um (1.2504:1), core 222.48 x 177.93 um (1.2504:1), starting utilization 48.5%
  check-vt: PASS SLVT 1.50% of 61338 logic cells, 0.68% of 367296 with fill and taps (at most 25%)
  check-clock: PASS SRAM clock lead at FF 15.2 ps at least (at least 10); aims: insertion 455.7 ps (missed), spread 158.6 ps (missed), SRAM slew 40.8 ps (met)
  check-prune: PASS prune_loop setup at SS: worst +273.3 ps, total 0.0 ps over 1576 endpoints, 0 failing; 0 exceptions touch it, 0 arcs disabled, 0 inputs untimed or not one-cycle

check-clock shows the SRAM taps at work (SRAM lead 15.2 to 40.3 ps at FF,
hold of the SRAM read 0.4 to 28.9 ps at FF with no hold buffer in it) and
the two tree aims missed: 455.7 ps of latest insertion and 158.6 ps of
register spread at SS. Both come from the clones of scattered register
groups, above all the two of store[0].lane_out that span 320 um, which also
carry the clock slew and port skew misses. Record ``cts_2.rst`` cuts the
clusters by span, which took the spread on the same placement from 193.7 to
51.9 ps and the latest arrival to 344.2 ps at CTS; it was not built here.

Views
-----

``make views`` with ``VIEWS_DB`` on the same final database built and read
back every view (``views: every view in build/views_r8 loads and agrees with
.../6_final.odb``). The port budgets on the SS model, with the top at the
block's insertion, miss on one worst path, the same out_data[230] as the
sign-off run::

  east   clk      setup      278.6     -17.3  block/out_data[230] to out_data[230]
  port budgets on the SS model with the top at the block's insertion: 1 of 12 worst paths miss

The views' shift SDC was first written while constraints/shift.sdc held the
false path, and was written again from the final constraint. The views were
not read back after that.
