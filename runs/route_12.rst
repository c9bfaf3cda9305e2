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

The placement picture (``route_12.png``) shows the east strip of output
registers from y = 40 to 145 um, narrower and denser than in ``route_9.png``,
where lane 0's registers also filled a strip at the west edge.
