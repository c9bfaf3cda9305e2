Run route_12: each lane's output registers seeded by its pins
==============================================================

Run route_12 rebuilds the block from synthesis at flow commit 51e8822 (RTL
ea70ecd, as route_9) with ``make grt`` and the chain after it at eight
threads. It is the placement attempt that ``route_11.rst`` names for the
setup miss of route_9, and it carries the slew margin that the route_11
trial tried on the global routes.

Cause, read on the route_9 placement
------------------------------------

The placed database of route_9 was timed with placement parasitics before
this run overwrote it (ideal clocks). Its worst setup path was an output
path of lane 0, from an output register at the west end to its pin on the
east edge, and the out_ready[0] paths were the next::

  worst slack max -181.89
  judge: path slack -181.9 end out_data[165] start store[0].lane_out/out_data[165]$_DFFE_PN_/QN
  judge: path slack -43.0 end store[0].lane_out/out_data[143]$_DFFE_PN_/D start out_ready[0]
  judge: point store[0].lane_out/out_data[165]$_DFFE_PN_/QN                    15.8   170.9 arrival 172.3
  judge: point out_data[165]                                                  217.2   167.1 arrival 766.9

The output registers of each lane's output buffer, counted in 20 um bins
of x (um) on that placement::

  lane 0 out_data x-bins: 0 163 20 1 40 4 60 2 80 1 100 4 120 1 140 1 160 3 180 1 200 70 220 5
  lane 1 out_data x-bins: 200 178 220 78
  lane 2 out_data x-bins: 180 85 200 171
  lane 3 out_data x-bins: 160 20 180 150 200 86

163 of lane 0's 256 output registers, with their skid registers and the
buffer's state registers (out_valid at x = 61 um), stood west of bank 0's
macros, 200 um from their pins. Each output register and its skid register
are pulled as much by the SRAM read net as by the pin, and the placer left
them where its first spread put them. The one gate that combines out_ready[0]
with out_valid to select hold or take for all 256 registers then stood
between the two groups, at x = 64 um, which is the 150 um out and back of
the route_9 path. The repairs after placement bought the output paths back
with buffers, but not the out_ready path, whose budget inside the block is
625 ps.

Changes against route_9
-----------------------

* ``flow/lane_seed.tcl``, run before global placement
  (``flow/pre_place.tcl``): each lane's 256 output registers are put in the
  rows of the pins they drive, from 3 um inside the east edge of the core,
  with 60% of a register's width free after each, and the lane's seven state
  registers (out_valid, loaded, taken, taken_seen) in the rows within four of
  its out_ready pin. All 1,052 are held FIRM through global placement, and
  the hook after it (``flow/stitch.tcl``) sets them back to PLACED, so that
  the legalizer and the repairs may move them as any other cell. It stops the
  flow if a lane has other than 256 output and 7 state registers, if an
  output register drives no out_data port, or if any held register is not
  let go.
* On the global routes both slew repairs keep 20% of slew and capacitance
  margin (as in the route_11 trial), setup is repaired with 25 ps of margin
  (10 ps in route_9) and hold with 20 ps (15 ps in route_9, which lost
  9.7 ps of hold slack from the global to the detailed routes and ended at
  +2.0 ps at FF).

::

  lane seed: lane 0, 256 output and 7 state registers in rows from y 115.29 to 140.94 um
  lane seed: lane 1, 256 output and 7 state registers in rows from y 90.72 to 115.56 um
  lane seed: lane 2, 256 output and 7 state registers in rows from y 65.88 to 90.99 um
  lane seed: lane 3, 256 output and 7 state registers in rows from y 41.04 to 66.69 um
  lane seed: 1052 registers seeded, west to x 213.52 um
  lane seed: 1052 registers released

The hook's stops were each seen to fail once, on the database of this run
before global placement, with three bad inputs made in a scratch session (a
release with nothing seeded, the state patterns without loaded*, one output
register cut from its pin)::

  [ERROR FLW-0946] lane seed: 0 registers released, 1052 expected
  [ERROR FLW-0941] lane seed: lane 0 has 256 output and 5 state registers, 256 and 7 expected
  [ERROR FLW-0942] lane seed: store\[2\].lane_out\/out_data\[104\]$_DFFE_PN_ drives no out_data port

Placement, clock tree and global routing
----------------------------------------

Each stage was judged on its own database with the same script (worst
setup and hold, with both corners loaded; placement parasitics before
global routing):

.. list-table::
   :header-rows: 1

   * - Figure
     - route_9
     - route_12
   * - Placement: worst setup, ideal clocks (ps)
     - -181.9 (out_data[165], from the west end)
     - +104.1 (ring/counters[84])
   * - Placement: out_ready[0] to the output registers (ps)
     - -43.0
     - +210.7
   * - Clock tree: setup after the tree (ps)
     - -60.8 (out_ready[0])
     - no violation in the repair; +77.8 judged
   * - Clock tree: SRAM lead at FF / SS (ps)
     - 24.7 to 38.7 / 36.0 to 58.4
     - 21.8 to 29.4 / 33.2 to 43.1
   * - Global routing: slew repair
     - 101 buffers
     - 188 buffers in 88 nets, then 1 in 1 net
   * - Global routing: hold repair
     - 1,396 buffers
     - 2,392 buffers (2,311 endpoints inside the 20 ps margin)
   * - Global routing: worst setup (ps)
     - +11.9 (out_ready[0])
     - +39.3 (out_ready[0] to store[0].lane_out/out_data[153])
   * - Global routing: worst hold (ps)
     - +11.7
     - +18.3
   * - Global routing: pins over the slew limit
     - 1
     - 0
   * - Global routing: overflow
     - 0
     - 0
   * - Global-route stage, minutes
     - 14.5 (the stage's rerun at 0885a61)
     - 22.7

The out_ready[0] path now stays by the east edge (x, y in um, arrival in
ps at SS on the global routes)::

  judge: point out_ready[0]                                                   224.8   140.7 arrival 931.1
  judge: point input9661/Y                                                    223.9   139.9 arrival 1054.3
  judge: point store[0].lane_out/_2024_/B                                     222.9   138.5 arrival 1055.1
  judge: point store[0].lane_out/_2024_/Y                                     222.9   138.5 arrival 1126.2
  judge: point load_slew23734/Y                                               220.3   142.8 arrival 1273.6
  judge: point store[0].lane_out/_2506_/Y                                     214.4   135.5 arrival 1411.2
  judge: point store[0].lane_out/out_data[153]$_DFFE_PN_/D                    218.6   130.7 arrival 1411.8

Two hold buffers stand at the out_ready[0] input (60 ps of the path),
put there by the hold repair for the port's minimum input delay.

The placement picture (``route_12.png``; the routed wiring in
``route_12_routed.png`` and the clock tree in ``route_12_clock.png``, both of
the final database) shows the east strip of output
registers from y = 40 to 145 um, narrower and denser than in ``route_9.png``,
where lane 0's registers also filled a strip at the west edge.

Detailed routing, finish and the whole sign-off run
---------------------------------------------------

The chain went on from the global routes without a stop (the judged setup
and hold were over the bar that the chain script set, -10 ps and 0 ps).
``make route`` at eight threads routed the database to 0 markers in
1 h 52 min with a peak of 28.1 GB, in the same passes as route_9::

  [INFO DRT-0199]   Number of violations = 31350.
  [INFO DRT-0199]   Number of violations = 6530.
  [INFO DRT-0199]   Number of violations = 5461.
  [INFO DRT-0199]   Number of violations = 274.
  [INFO DRT-0199]   Number of violations = 29.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 13:56:22, elapsed time = 01:52:18, memory = 24356.48 (MB), peak = 28100.30 (MB)
  Total wire length = 720738 um.
  Total number of vias = 800917.

``make report-route`` (routed database, the platform's extraction rules,
the flow's constraints) read setup +24.7 ps (out_ready[0] to
store[0].lane_out/out_data[168]) and hold -3.3 ps at FF (scan_in[1]), with
7 pins over the slew limit at SS and 2 at FF. ``make gds`` (finish and GDS,
6 minutes) and ``make views`` (8 minutes) followed; every view loads and
agrees with the final database (LEF 2,095 ports, netlists 63,797 and
365,514 instances, the SS and FF models within 1% or 2 ps of the block on
44 figures each, and the port budgets hold on both models with the top's
registers at the block's insertion: 0 of 12 worst paths miss). Then ``make record``, the whole sign-off run with
``--record`` (42 minutes)::

  PASS  clocks       16 of 16 items passed, 1532 s
  OPEN  electrical   7 of 13 items passed, 697 s
          fail slew/func/SS: 7 pins over; worst store[0].lane_out/_2428_/A 0.3996 ns (at most 0.32), store[0].lane_out/skid_data[169]$_DFF_P_/D 0.3996 ns (at most 0.32)
          fail slew/func/TT: 2 pins over; worst store[0].lane_out/_2428_/A 0.3517 ns (at most 0.32), ...
          fail slew/func/FF: 2 pins over; worst store[0].lane_out/_2428_/A 0.3274 ns (at most 0.32), ...
  FAIL  slack        34 of 37 items passed, 698 s
          fail hold/func/FF: -0.000878 ns (at least 0), scan_in[1] to store[0].bank/waiting[118]$_SDFF_PP0_/SI; 1 of 18532 endpoints miss, by 0.000878 ns in all
          fail hold/shift/FF: -0.000878 ns (at least 0), scan_in[1] to store[0].bank/waiting[118]$_SDFF_PP0_/SI; 1 of 18526 endpoints miss, by 0.000878 ns in all
          fail pending/setup/func/SS: nothing fails under the pending row dgr:slack:setup/func/SS: remove the row
  SIGNOFF FAIL dgr (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, record

(the shift-mode slew lines, the same as func, are left out above.)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off run)
     - route_9
     - route_12
   * - Setup at SS, func (ps)
     - -43.4, 3 endpoints (out_ready[0])
     - +20.7 (out_ready[0] to store[0].lane_out/out_data[168])
   * - Setup at TT / FF, func (ps)
     - not noted
     - +156.1 / +232.8
   * - Output setup at SS (ps)
     - met
     - +299.4 (out_valid[1])
   * - Hold at SS / TT / FF (ps)
     - +20.3 / +10.1 / +2.0
     - +15.1 / +5.8 / -0.9 (scan_in[1], one endpoint, both modes)
   * - Pins over the 320 ps slew limit, SS / TT / FF
     - 45 / 9 / 7
     - 7 / 2 / 2 (worst 399.6 ps at SS)
   * - Mean clock arrival at SS, register spread, port skew (ps)
     - 275.4, 61.9, 39.7
     - 256.2, 40.3, 20.4
   * - Register clock pin slew at TT, worst (ps)
     - not noted
     - 17.6
   * - Static IR drop, VSS / VDD
     - 1.68% / 1.53%
     - 1.69% / 1.54% (store[3].sram/macro0)
   * - Power (workload, TT)
     - 68.40 mW
     - 68.34 mW
   * - Standard-cell area
     - 8,958.0 um2
     - 8,960.5 um2
   * - Wire length
     - 719,026 um
     - 720,739 um

``make checks`` on the same database passed all six of the project's own
checks::

  check-scan: PASS 9 chains shift through 1034/1032/1032/1037/1033/1033/1031/1034/355 stages, 8621 flops each on one chain
  check-xprop: PASS no unknown at in_ready, out_valid, ring_out or scan_out over 498 clock edges after the minimum resets
  check-outline: PASS die 227.88 x 182.25 um (1.2504:1), core 222.48 x 177.93 um (1.2504:1), starting utilization 48.5%
  check-vt: PASS SLVT 2.88% of 63789 logic cells, 1.20% of 365506 with fill and taps (at most 25%)
  check-clock: PASS SRAM clock lead at FF 21.8 ps at least (at least 10); aims: insertion 295.6 ps (met), spread 40.3 ps (missed), SRAM slew 39.6 ps (met)
  check-prune: PASS prune_loop setup at SS: worst +347.4 ps, total 0.0 ps over 1574 endpoints, 0 failing; 0 exceptions touch it, 0 arcs disabled, 0 inputs untimed or not one-cycle

The setup miss of route_9 is closed: the out_ready[0] path now has +20.7 ps
at SS after detailed routing, against +39.3 ps on the global routes, so it
lost 19 ps from global to detailed routes (55 ps in route_9, where its
wires were 300 um). The pending row for it was removed after this run. The
register spread at SS fell from 61.9 to 40.3 ps, which is still over the
aim of 30 ps.

What is left, and why
---------------------

Both misses were read on the routed database against its global routes,
timed in two sessions with the same script: the global-routed database on
``estimate_parasitics -global_routing``, and the routed one on the
extraction of ``make report-route``, both with the flow's constraints.

Hold. Over the 943 endpoints that are in both lists of the 400 worst hold
paths of each path group at FF, the slack fell from global to detailed routes by 2.1 ps at the median on
paths from registers (11.0 ps at most) and by 4.2 ps at the median on paths
from the input ports (23.4 ps at most). The one miss is the largest::

     routed  global  start                              end
       -3.3    20.1  scan_in[1]                         store[0].bank/waiting[118]$_SDFF_PP0_/SI
        9.5    20.8  ring_rst_n                         ring_reset/pin_sync/meta$_DFF_P_/D
       10.2    20.6  ring_capture                       ring/capture_toggle$_SDFF_PP0_/D

On the global routes the net from scan_in[1]'s input buffer to the
register carried 17.2 fF and 29.1 ps of wire delay at FF; extracted it
carries 8.2 fF and 12.1 ps, so the data path got 24 ps faster, while the
launch and capture clock arrivals fell by 24 and 30 ps. The south-edge ports sit next to the
first registers they feed, and the global route reads their short nets
long. The next attempt repairs hold once more after the global repair with
more margin on the paths from the input ports alone (every other net held),
and keeps 20 ps elsewhere.

Slew. The global-route estimate had no pin over 256 ps (the limit less
20%), while the extraction has 7 pins over 320 ps at SS, on four nets::

   routed  global  pin
    399.6   236.4  store[0].lane_out/skid_data[169]$_DFF_P_/D
    335.3   243.3  store[0].lane_out/skid_data[168]$_DFF_P_/D
    329.6   217.1  lane_in/bank[2].record[139]$_DFF_P_/D
    326.3   <200   store[0].lane_out/skid_data[111]$_DFF_P_/D

Each is a net of 145 to 205 um driven by a BUFx2 or BUFx3 (place19843,
place19844, place16977, place20016) that stands at x = 17 um, in the rows
west of the macro row; three carry bank 0's SRAM read data to lane 0's skid
registers, now at the east edge, and one a lane_in record to bank 2. The
wire capacitance of the first is 39.2 fF on the global route and 52.6 fF
extracted. Over the 349 pins above 250 ps after extraction the slew is up
to 1.69 times its global-route estimate, so a repair on the global routes
has to aim at 320 / 1.69 = 189 ps, a margin of 42%. That is the next
attempt for slew.

Both attempts are flow changes in the hook after global routing, so the
next run starts from this run's clock tree.
