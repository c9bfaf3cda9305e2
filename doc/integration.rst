================
dgr integration
================

dgr is delivered as one flat hard macro of 227.88 x 182.25 um. Nine copies
share the processor's die, one per detector sector, so the outline, the pin
edges and the power pins are the same for every copy. These notes describe
release 1.0, the routed database of run route_8 (RTL of commit ea70ecd,
flow of commits 08a7676 to 274c1e9, release commit a5bf3b2), and each
figure names the run or check that gave it. The block is not signed off.
Its release run ends in SIGNOFF FAIL on hold (inputs, scan paths and reset
pins), one output setup path, clock slew, port skew and pin slew, because
some clock-gate clones drive registers up to 320 um apart and the hold
repair timed placement wires only. The misses that concern you are listed
under Open points.

Release 1.1 (``runs/release_2.rst``) replaces it: the routed database of
run route_12 (flow commit 51e8822, same RTL, release commit 2577602). Its
release run ends in SIGNOFF FAIL on one hold path at FF (scan_in[1],
-0.9 ps) and 7 pins over the slew limit at SS; setup, clock slew, port skew
and the output budgets pass, and its views were built and read back
(``runs/route_12.rst``). The pins, edges, layers, budgets, clocks, resets
and supplies below are the same in both releases. The scan chain lengths
(1,031 to 1,037 and 355 flops in route_12) and the timing and power figures
below are those of release 1.0 unless a line names route_12; the latter
have not been measured again on release 1.1 beyond ``runs/route_12.rst``.

Run route_14 (``runs/route_14.rst``, flow commit bcc12c1, RTL of commit
745129b, which synthesizes to the same netlist as ea70ecd) passes the whole
sign-off run with nothing pending, and its views are built and read back.
It has had no release run, so it is not a release yet, and the figures
below were not measured on it unless a line names route_14. The pins,
edges, layers, clocks, resets and supplies are the same as in both
releases.

``make views`` writes the views below into ``build/views`` from the final
database, reads each one back and compares it with the layout, and ``make
signoff`` builds them as part of a whole rebuild. The views of release 1.0
were built this way at commit 274c1e9. To write them from another flow
folder into a folder of your own, name both::

  make views RESULTS=build/route_8_pre/results/asap7/dgr/base VIEWS_DIR=build/handoff/views

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``dgr.gds``
     - The layout as streamed by the flow, standard cells as instances of
       the kit's cells and the SRAMs as empty fakeram_256x128 cells.
   * - ``dgr.lef``
     - Abstract of class BLOCK, written with ``write_abstract_lef
       -bloat_occupied_layers``: every layer the block uses is blocked over
       the whole outline, because the block has no free track on M1 to M9.
   * - ``dgr.v``
     - Netlist of the cells that carry signals. Taps, fill and decap cells
       are left out.
   * - ``dgr_pg.v``
     - Netlist of every instance with its VDD and VSS connections, for an
       LVS at the top.
   * - ``dgr.spef``
     - Parasitics extracted from the routed database with the platform's
       rules.
   * - ``dgr_SS.lib``, ``dgr_FF.lib``
     - Timing models at SS and FF. Each is written in a session that loads
       one corner only, because with both loaded the fast model takes the
       slow clock-to-output and hides hold misses at the top.
   * - ``dgr_func.sdc``, ``dgr_shift.sdc``
     - The constraints of both modes as plain SDC, with the measured mean
       clock arrival written in as the reference of every port delay.

The timing models are written from the func constraints without the input
driving cell and without the port loads. The model would otherwise count the
driver into every arc, and it would count the 10 fF of the survivor lanes
twice, because the model writer sweeps the load on top of a set one. Both
errors were measured on run route_7 only (about 40 ps of clock-to-output at
SS and 13 ps at FF for the driver, about 27 ps at SS on out_data[0] for the
load), and not again on release 1.0.
scan_en and test_mode have no arcs in the models, because the func mode holds
them at 0.

Note these limits of the models when you time the top with them.

* They carry no OCV derate. Your derate applies to their delay arcs, but not
  to their setup and hold constraints, so the block's inner paths are seen
  without derate. The block's own sign-off times them with 5%.
* Their arcs hold at the slew of an ideal clock and of ideal inputs. A 20 ps
  slew at the pins moves clock-to-output by 3.5 to 4.9 ps, and setup and
  hold by up to 3.8 ps, at SS (release 1.0).
* The wire from the last driver to an output pin is lumped into a pin
  capacitance. The latest clock-to-output of the block is up to 7.4 ps later
  than the SS model and 9.2 ps later than the FF model (out_valid[0],
  release 1.0). Add 10 ps of setup margin at the block's outputs.
* An output arc has one delay, so the earliest clock-to-output is the
  latest. The block's earliest is up to 27.5 ps earlier at SS and 13.0 ps at
  FF (in_ready[0], release 1.0). Add 35 ps of hold margin at the block's
  outputs.

The read-back and its figures are recorded in the run record Hand-off views
of release 1.0.

Pins
====

Every signal pin is a rectangle 0.4 um deep and 0.024 um wide at the die
edge. The positions count from the die's lower left corner along the edge
(y on the west and east edges, x on the south edge). Lane i of in_data and
out_data is bits 256i+255 to 256i. On the west and east edges each lane is a
group of 258 pins on a 0.096 um pitch, its data bits from bit 256i upward and
then its ready and valid pins, with lane 0 to the north (115.548 to
140.220 um) and lane 3 to the south (41.244 to 65.916 um). The two edges
mirror each other. The south pins stand on a 0.96 um pitch. The budget counts
from the mean clock arrival at the block's registers (see Clocks).

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 8 18 18 14

   * - Ports
     - Dir
     - Edge
     - Layer
     - Span (um)
     - Budget in func
     - Load or driver
   * - in_valid[3:0], in_data[1023:0]
     - in
     - west
     - M4
     - 41.244 to 140.220
     - 500 ps
     - BUFx4_ASAP7_75t_R
   * - in_ready[3:0]
     - out
     - west
     - M4
     - 65.820 to 140.124
     - 500 ps
     - 4 fF
   * - out_valid[3:0], out_data[1023:0]
     - out
     - east
     - M4
     - 41.244 to 140.220
     - 625 ps
     - 10 fF
   * - out_ready[3:0]
     - in
     - east
     - M4
     - 65.820 to 140.124
     - 625 ps
     - BUFx4_ASAP7_75t_R
   * - clk, rst_n, ring_clk, ring_rst_n
     - in
     - south
     - M5
     - 100.524 to 103.404
     - clocks, and resets bounded to 625 ps and 5,000 ps
     - BUFx4_ASAP7_75t_R
   * - ring_in, ring_shift, ring_capture, ring_update
     - in
     - south
     - M5
     - 104.364 to 107.244
     - 5,000 ps
     - BUFx4_ASAP7_75t_R
   * - ring_out
     - out
     - south
     - M5
     - 108.204
     - 5,000 ps
     - 4 fF
   * - scan_en, test_mode
     - in
     - south
     - M5
     - 109.164, 110.124
     - static in func, 5,000 ps in shift
     - BUFx4_ASAP7_75t_R
   * - scan_in[8:0], scan_out[8:0]
     - in, out
     - south
     - M5
     - 111.084 to 127.404, interleaved
     - 625 ps on clk, 5,000 ps on ring_clk
     - BUFx4_ASAP7_75t_R, 4 fF

The order along each edge, the port names and the directions are those of
``dgr.lef``, which the read-back compares shape by shape with the layout. In
the shift mode every port has a budget of half the 10 ns shift period.

Clocks
======

clk and ring_clk are asynchronous. The block's own crossings are toggles
through two-flop synchronizers and data held until such a toggle is seen
(specification, Clocks). The top needs no constraint between the two clocks
beyond those of the block.

Both clocks enter on the south edge. The timing models include the block's
own clock tree in every arc, from its clock pin. The port budgets count from
the mean clock arrival at the block's registers, so your tree must reach the
block's clk pin earlier than the registers of yours that face the block, by
the block's own insertion below. The figures are the clock arrival at the
registers on each group's port paths, midway between early and late, with
no derate and 20 ps of slew at the clock pins, from the read-back of the
views of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Registers
     - Clock
     - SS, mean (range), ps
     - FF, mean (range), ps
   * - west ports (in_valid, in_data, in_ready), 1,038
     - clk
     - 289.5 (267.5 to 312.2)
     - 193.8 (178.1 to 209.8)
   * - east ports (out_valid, out_data, out_ready), 1,036
     - clk
     - 278.6 (253.8 to 399.4)
     - 187.5 (169.0 to 296.7)
   * - all registers on clk, 8,266
     - clk
     - 284.0 (241.8 to 400.4)
     - 190.1 (162.7 to 301.3)
   * - ring ports, 238
     - ring_clk
     - 128.7 (121.5 to 161.5)
     - 86.1 (80.8 to 107.8)
   * - all registers on ring_clk, 355
     - ring_clk
     - 129.7 (119.5 to 161.6)
     - 87.0 (79.2 to 107.9)

The late end of the east group (399.4 ps at SS) is a group of lane 0's
out_data registers on clones of the clock gates of store[0].lane_out, whose
registers span 320 um. The block's own check-clock on the same database,
which applies the 5% derate of the sign-off constraints and drives clk
through BUFx4_ASAP7_75t_R, gives 455.7 ps of latest insertion, a mean of
310.5 ps and 158.6 ps of register spread at SS. Both miss the tree's aims
of 400 ps and 30 ps.

The read-back times the SS and FF models in a top of their own with your
registers at the mean of each group, the budgets above, 40 ps of setup and
8 ps of hold uncertainty, 5% derate on the models' delay arcs, the
BUFx4_ASAP7_75t_R drivers and the port loads. The worst slack of each group
is below (release 1.0). At FF every budget is met. At SS the output setup
of out_data[230] misses by 17.3 ps, because its register sits on the late
clone.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 16 34

   * - Ports
     - Check
     - SS, ps
     - FF, ps
     - Worst path at SS
   * - west inputs
     - setup, hold
     - +382.6, +29.5
     - +521.0, +16.8
     - in_valid[0], in_data[249]
   * - west outputs
     - setup, hold
     - +357.6, +208.1
     - +532.1, +96.4
     - in_ready[0], in_ready[3]
   * - east inputs
     - setup, hold
     - +94.0, +93.6
     - +232.2, +42.0
     - out_ready[0], out_ready[3]
   * - east outputs
     - setup, hold
     - -17.3, +114.2
     - +217.6, +42.3
     - out_data[230], out_data[588]
   * - ring inputs
     - setup, hold
     - +4,453.9, +71.4
     - +4,618.6, +27.1
     - ring_shift, ring_capture
   * - ring output
     - setup, hold
     - +4,665.9, +244.5
     - +4,818.0, +111.5
     - ring_out

These slacks leave out the margins that the models cannot carry (see Views).
With 10 ps of setup margin and 35 ps of hold margin at the outputs, the east
outputs come to -27.3 ps of setup and +79.2 ps of hold at SS, and +7.3 ps of
hold at FF. The block's own sign-off times the same budgets with derates
inside the block and counts them from the mean of all its registers (310.5
ps at SS), and finds setup at out_data[230] 1.7 ps short at SS in the
release run (Open points).

Your tree and the block's can scale differently from SS to FF, so one tree
may not match both corners. Balance to the SS figures and check hold at FF
with the FF model.

The SRAM clock pins inside the block are tapped from the tree ahead of the
registers that drive them, by 15.2 to 40.3 ps at FF (check-clock on release
1.0), and that lead is part of the block's own timing. ring_clk drives the
ring's 355 registers alone.

Resets
======

rst_n resets the main domain and ring_rst_n the ring. Both are active low,
may be asserted at any time and are synchronized inside the block, so you
drive them from any clock or none. Both clocks must run for either reset to
complete. The minimum lengths are those of the specification (section
Resets).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Minimum length
   * - rst_n
     - 8 clk cycles and 2 ring_clk cycles, so 16 clk cycles with the
       functional clocks
   * - ring_rst_n
     - 8 ring_clk cycles

A main reset alone keeps the ring's settings, and in_ready rises only once
the main domain has copied them again. A ring reset alone returns the
settings to their defaults and leaves the traffic running. The edge by edge
sequences of both, of the two together and of each in test mode are given in
the dgr interface document (section Resets) and in the specification
(section Resets). In the functional mode the two resets may be released in
either order, and in_ready rises only after the main domain has copied the
ring's settings. On release 1.0 check-xprop finds no unknown at in_ready,
out_valid, ring_out or scan_out over 498 clock edges after the minimum
resets. During a main reset out_data can change while out_valid is low
(design review, row R5), which affects no transfer.

Ring
====

The host reads and writes the settings and counters through the ring on
ring_clk, with ring_in, ring_shift, ring_capture and ring_update driven as
levels and ring_out read back. The commands, the first edge at which they
are accepted after ring_rst_n rises, the capture and update latencies and
the chain layout are given in the dgr interface document (sections Ring
registers and Ring). With clk at 1.25 ns you may send updates on consecutive
ring_clk edges. In the functional mode clk must run at least 4 times as fast
as ring_clk.

Scan
====

The block has full scan in nine chains, chain i from scan_in[i] to
scan_out[i]. Each chain inverts at every flop, because SDFHx1_ASAP7_75t_R
has only QN, so after n shift cycles scan_out gives the bit shifted in n
cycles earlier, inverted when the chain length is odd. The lengths are those
of release 1.0 (``scan_chains.tsv`` of run route_8), and every chain shifts
through in the scan simulation of check-scan on that database.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Clock
     - Flops
   * - 0 to 7
     - clk
     - 1,034, 1,032, 1,032, 1,037, 1,033, 1,033, 1,032 and 1,033 (8,266)
   * - 8
     - ring_clk
     - 355

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Pin
     - func
     - shift
   * - scan_en, test_mode
     - 0
     - 1
   * - clk, ring_clk
     - 1.25 ns and 10 ns
     - 10 ns each, ring_clk a quarter period behind clk in the simulation
   * - rst_n, ring_rst_n
     - as needed
     - 1
   * - in_valid, in_data, out_ready, ring_in, ring_shift, ring_capture,
       ring_update
     - traffic
     - 0
   * - scan_in
     - any value
     - shift data

The shift column gives the values held in the scan simulation. Other values
were not simulated. test_mode at 1 passes both reset pins straight past
their synchronizers. The SRAM chip enables are held off while scan_en is 1,
so shifting cannot write the store. No capture mode is defined or timed.

Power
=====

VDD and VSS are the block's only supplies, both on M9. In release 1.0 each
rail has nine vertical straps 1.6 um wide at a 25 um pitch over the whole
height of the block, VDD from x = 11.6 um and VSS from x = 14.8 um, so that
one pair runs under each column of the bump array given under Power feed.
Signals use M1 to M7 only, and the abstract blocks M1 to M9 over the whole
outline, so your grid must connect on M9 and your signals must route around
the block.

Power by mode
-------------

The power below is the power check of the release run of release 1.0, at
TT, on the activity of the sustained workload of the testbench (all four
lanes driven in every beat, every survivor lane ready, 8,782.5 ns in the
func mode). The
activity comes from a simulation without cell delays, so glitch power is left
out.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Power, mW
     - Share
   * - eight SRAMs, from the typical-only model (estimate)
     - 51.32
     - 77.1%
   * - clock tree
     - 5.19
     - 7.8%
   * - registers
     - 4.87
     - 7.3%
   * - logic
     - 5.21
     - 7.8%
   * - total of one copy, func mode, sustained workload
     - 66.59
     -
   * - nine copies
     - 599.3
     -

Leakage is 1.11 mW of that total at TT. Leakage at SS or FF, the shift
mode, an idle block and a block in reset were not measured.

Power feed
----------

The block assumes that the processor feeds it from bumps directly above it,
in one regular array that covers the whole outline. The M8 and M9 straps are
aligned to this array, so your top must place every copy of the block at
this offset against its bumps.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - bump grid
     - 25 um in x and y, 9 columns by 7 rows over the outline
   * - first bump, from the block's lower left corner
     - (14, 16) um, VDD
   * - rails
     - VDD and VSS alternate along every row and column, VDD where the
       column and row numbers add up to an even number
   * - pitch of each rail
     - 50 um along a row or column, staggered by 25 um between the rails
   * - bumps
     - 32 VDD and 31 VSS
   * - pad
     - 16 um square, joined to the M9 strap of its own rail
   * - current
     - about 3 mA a bump on the sustained workload (95 mA a rail at 0.7 V
       from the 66.59 mW of the release run)

Under each pad lie one VDD and VSS pair of M9 straps and one pair of M8
straps. The sign-off analysis feeds each bump at ten points 1.6 um apart
along its own M9 strap, which together cover the pad. On this feed the
release run gives a static drop of 1.72% on VSS (12.0 mV at
clkbuf_3_7__f_clk) and 1.53% on VDD (10.7 mV at store[3].sram/macro0), so
the bumps, the package and the processor's grid may take the rest of the
3%.

Vt mix
======

SLVT cells must stay at or below 25% of the instances, to hold the
processor's leakage budget. Release 1.0 stays well below it (check-vt on
its database).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Cells
     - Count
     - RVT
     - LVT
     - SLVT
   * - logic, clock and repair cells
     - 61,338
     - 22.32%
     - 76.17%
     - 1.50%
   * - with fill and taps
     - 367,296
     - 69.72%
     - 29.60%
     - 0.68%

The 8,621 flops and the 4,237 hold buffers are RVT, the 402 clock buffers
and the 242 clock gates are SLVT, and the rest of the logic is mostly LVT.
That split comes from a count of the same database by cell name, not from
check-vt. The eight SRAMs are not counted.

Estimates
=========

fakeram_256x128 has a typical view only, so every figure that passes through
the SRAM is an estimate: the read path into the output buffers and the hold
of the SRAM inputs (timed with a 10% derate on the typical view), the SRAM
clock lead, and 51.32 mW of the 66.59 mW. The port arcs of the models do not
pass through the SRAM, since the SRAM pins are driven from registers and
read into registers, so the port budgets above are not estimates.

Open points
===========

These misses of the release run of release 1.0 concern you. Each stands in
``signoff/pending`` with its figure and cause.

* Output setup at SS misses by 1.7 ps at out_data[230], and the SS model
  misses the same budget by 17.3 ps with your registers at the east group's
  mean (see Clocks). Its register sits on a clock-gate clone of
  store[0].lane_out whose registers span 320 um.
* Hold misses at the west inputs with the specification's min input delay
  of 0, by up to 14.0 ps at SS and 12.8 ps at FF (in_data[249]), so your
  paths into those pins need that much more hold for now. Inside the block
  hold misses by up to 16.0 ps at FF on scan paths (223 endpoints in func).
  In the shift mode the first synchronizer stage of rst_n and ring_rst_n
  misses by up to 32.8 ps at SS. The SRAM read meets hold at every corner.
* Port skew at SS is 115.1 ps on 18 of 2,089 port registers, against 62.5
  ps. They are the out_data registers on the same clones.
* Register clock slew reaches 392.6 ps at TT on 548 clock pins, against
  60 ps, and 104 pins exceed the 320 ps slew limit at SS (33 at TT, 80 at
  FF), worst the clock pin of store[0].lane_out/skid_data[143] at 441 ps.

The scan input buffers and the reset release order, open on run route_7,
pass on release 1.0 (the port buffer item of the electrical check and
check-xprop).

What was not checked
====================

* The models were compared with the block on 13 input and 9 output ports at
  each corner, not on every port, and at one load and slew per port.
* The models carry no derate inside and no min output delays, and the
  budget session counts from the mean of each port group rather than of
  all registers, so a top timed with them sees the block differently from
  the block's own sign-off (out_data[230]: -17.3 ps on the SS model, -1.7
  ps in sign-off). No flat timing of a top with nine copies was run.
* The power of the shift mode and the leakage at SS and FF were not
  measured. The SRAM figures are estimates.
* The static drop of nine copies side by side and the current of the shared
  bumps between copies were not analysed.
* The abstract was compared with the database of release 1.0, not with an
  extraction of its GDS. DRC and LVS of the GDS pass in the release run.
* The effect on the models of the input driver and of a port load set
  twice was measured on run route_7 only (see Views).
* No capture mode for scan test is defined, and no ATPG was run.
