Hand-off views of run route_7
=============================

The views were written from the routed database of run route_7 into a
folder of their own and read back, with the view scripts of commit 064a83e::

  make views RESULTS=build/route_7/results/asap7/dgr/base VIEWS_DIR=build/handoff/views

From an empty folder the run took 7 min 14 s with two threads and ended::

  views: every view in build/handoff/views loads and agrees with build/route_7/results/asap7/dgr/base/6_final.odb

Read-back
---------

.. list-table::
   :header-rows: 1

   * - View
     - Read back with
     - Result
   * - ``dgr.gds``
     - KLayout
     - loads, top cell dgr 227.880 x 182.250 um, 127 cells
   * - ``dgr.lef``
     - OpenROAD, against the database: size, class, every pin's direction,
       use, layer and rectangles, and the blocked layers against the layers
       the layout draws on
     - PASS, 2,095 pins, 15 blocked layers, 0 faults; signals on M4 (west
       and east) and M5 (south), VDD and VSS on M9
   * - ``dgr.v``
     - OpenROAD link over the kit's LEF and SS Liberty, then every instance,
       cell and signal net against the database
     - PASS, 61,669 instances and 63,050 nets agree
   * - ``dgr_pg.v``
     - as ``dgr.v``, and the VDD and VSS pin of every instance from the text
     - PASS, 366,509 instances and 63,050 nets agree
   * - ``dgr.v`` with ``dgr.spef`` and each SDC
     - sta at SS, stopping on any warning
     - loads, 2 clocks in func and in shift
   * - ``dgr_SS.lib``, ``dgr_FF.lib``
     - sta, pins against the netlist's ports, then the arcs against the
       block (below)
     - 2,093 ports, 3,138 arcs each; PASS at both corners

OpenROAD links a netlist with supplies but leaves the supply pins of its
instances unconnected, so the supply connections of ``dgr_pg.v`` are read
from its text. The netlist writer escapes the hierarchy separator
differently from the database (``\lane_in/_05572_`` against
``lane_in\/_05572_``), so names are compared without backslashes.

Models against the block
------------------------

The same ports were timed in two sessions at each corner: the routed block
with its SPEF, and the model in a top of its own. Both had the same clocks,
case analysis, loads (4 fF, 10 fF on out_*) and 0 ps input slew, and no
derate or uncertainty. Setup is the period less the slack and hold the
negative slack, with the data at the pin at the clock edge. Lines of
``check/arcs_SS.txt``::

  arc          port           clock      block ps  model ps  diff ps slew 20 ps
  setup        out_ready[0]   clk           183.4     183.4     +0.0      181.0
  hold         in_data[0]     clk           236.7     236.7     +0.0      234.6
  output_max   out_valid[0]   clk           755.2     748.1     -7.1      761.3
  output_min   out_valid[0]   clk           708.8     733.5    +24.7      714.8
  output_max   out_data[0]    clk           499.9     498.1     -1.9      504.8
  output_min   in_ready[0]    clk           596.5     627.7    +31.2      602.5

.. list-table::
   :header-rows: 1

   * - Figure, 13 inputs and 9 outputs
     - SS
     - FF
   * - setup and hold, model less block
     - 0.0 ps on all 26
     - 0.0 ps on all 26
   * - latest clock to output, block later than the model by
     - up to 7.1 ps (out_valid[0])
     - up to 8.3 ps (out_valid[0])
   * - earliest clock to output, block earlier than the model by
     - up to 31.2 ps (in_ready[0])
     - up to 14.9 ps (in_ready[0])
   * - clock to output with 20 ps input slew, against 0 ps
     - +4.8 to +6.1 ps
     - +2.6 to +4.7 ps

The comparison passes when setup and hold agree within 1% or 2 ps, the
latest clock to output is within 10 ps below and 2 ps above the block's, and
the earliest within 35 ps above and 2 ps below. The two margins are those
that the integration notes ask the top to add at the block's outputs. They
have two causes, both in the model writer: it lumps the wire from the last
driver to an output pin into a pin capacitance (7.2 fF at out_valid[0],
1.8 fF at out_data[0]), and it gives each output arc one delay, so its
earliest clock to output is its latest.

Cause and fix of the load error
-------------------------------

The first comparison failed on 23 of 44 figures at SS. The models had been
written from ``constraints/func.sdc``, whose set_load stayed on the ports
while the model writer swept its own load on top, so the 10 fF of the
survivor lanes and the 4 fF of the others were counted twice.
``flow/views_timing.tcl`` now leaves set_load out of the model session, as
it already left out set_driving_cell.

.. list-table::
   :header-rows: 1

   * - Latest clock to output at SS, 10 fF
     - Block
     - Model before
     - Model after
   * - out_data[0]
     - 499.9 ps
     - 526.6 ps
     - 498.1 ps
   * - out_valid[0]
     - 755.2 ps
     - 760.8 ps
     - 748.1 ps
   * - in_ready[0] (4 fF)
     - 639.5 ps
     - 651.5 ps
     - 639.2 ps

The earlier SS model's 760.8 ps at out_valid[0] therefore matched the block
only because the double-counted load and the lumped wire nearly cancelled
there.

Insertion and port budgets
--------------------------

The block session also measured the clock arrival at the registers on each
group's port paths, midway between early and late, with 20 ps of slew at
the clock pins.

.. list-table::
   :header-rows: 1

   * - Registers
     - SS mean (range), ps
     - FF mean (range), ps
   * - west ports, 1,038 on clk
     - 339.3 (323.0 to 353.3)
     - 209.6 (198.5 to 218.5)
   * - east ports, 1,036 on clk
     - 317.8 (295.1 to 337.5)
     - 197.7 (185.6 to 210.5)
   * - all 8,264 on clk
     - 326.6 (286.9 to 385.4)
     - 202.2 (171.5 to 259.2)
   * - ring ports, 238 on ring_clk
     - 202.8 (190.2 to 207.6)
     - 127.9 (115.4 to 131.9)

Each model was then timed in a top with the top's registers at the mean of
each group, the specification's budgets (500 ps on the input lanes, 625 ps
on the survivor lanes, 5,000 ps on the ring ports, each as the -max delay
and 0 as the -min), 40 ps and 8 ps of uncertainty, 5% derate on the model's
delays, BUFx4_ASAP7_75t_R drivers and the port loads. No worst path misses
at either corner. The tightest are out_ready[0] setup at SS (+48.3 ps), and
in_data[211] (+20.6 ps) and ring_capture (+27.1 ps) hold at FF. The tables
are in the integration notes, section Clocks.

The first attempt timed the model with ideal clocks. OpenSTA then moved the
model's capture edge by a macro clock tree delay (-170 ps at out_ready[0])
and gave -121.7 ps, so the budget session propagates its clocks as a top
does. The clock pin also had the BUFx4 driver at first, which put 26.6 ps
ahead of the model's clock pin, and is now left undriven.

The budget table is a figure, not a check: a miss there does not stop
``make views``, because the block's own sign-off judges the same budgets
with derates inside the block. That sign-off finds out_ready[0] 12.2 ps
short at SS, where this table gives +48.3 ps. Most of the gap comes from the
reference: sign-off counts from the mean of all registers, and the
models carry no derate inside.

Bad inputs
----------

Each damaged view was made by hand in ``build/handoff/bad`` from the views
above (the earlier model from ``build/views``) and read back with the same
script as its good twin.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``dgr.lef`` with in_data[0] moved by 1 um and the M7 obstruction
       removed
     - FAIL, 2 faults: the pin's rectangle, and M7 drawn but not blocked
   * - ``dgr.v`` with the A and B inputs of ``lane_in/_05572_`` swapped
     - FAIL, 2 faults: the layout nets net15765 and net19801 each spread
       over two nets of the netlist
   * - the FF model against the SS block
     - FAIL, 44 of 44 figures outside
   * - the SS model of the earlier views, written with the port loads
     - FAIL, 14 of 44 figures outside

Not checked
-----------

* Only 13 inputs and 9 outputs were compared, at one load each. The
  remaining 2,071 ports were read for their pins and arcs alone.
* The shift-mode model was not written or compared, and the views of the
  shift mode are the SDC alone.
* The abstract was compared with the database, not with the GDS.
* The GDS was only loaded, not compared with the database. Sign-off's drc
  and lvs checks compare it on run route_7.
