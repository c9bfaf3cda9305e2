Hand-off views of release 1.0
=============================

The views of release 1.0 were written from the final database of run
route_8 (RTL ea70ecd) and read back by ``make views`` at commit 274c1e9,
with its defaults::

  VIEWS_DB = build/flow/results/asap7/dgr/base/6_final.odb
  VIEWS_DIR = build/views

The view scripts are those of commit 064a83e, which made the views of run
route_7. Every view was written again, and the run took 9 min 44 s with
two threads and ended::

  views: every view in build/views loads and agrees with build/flow/results/asap7/dgr/base/6_final.odb

The database and the GDS have the SHA-256 sums that the release run lists
among its inputs (``ddbb7de1`` and ``7f906762``), so the views and the
sign-off figures of release 1.0 describe the same layout. Commit a5bf3b2
changed only the run table and the pending list after 274c1e9.

Read-back
---------

.. list-table::
   :header-rows: 1

   * - View
     - Read back with
     - Result
   * - ``dgr.gds``
     - KLayout
     - loads, top cell dgr 227.880 x 182.250 um, 144 cells
   * - ``dgr.lef``
     - OpenROAD, against the database: size, class, every pin's direction,
       use, layer and rectangles, and the blocked layers
     - PASS, 2,095 pins, 15 blocked layers, 0 faults; signals on M4 (west
       and east) and M5 (south), VDD and VSS on M9, nine straps each
   * - ``dgr.v``
     - OpenROAD link over the kit's LEF and SS Liberty, then every instance,
       cell and signal net against the database
     - PASS, 61,346 instances and 62,961 nets agree
   * - ``dgr_pg.v``
     - as ``dgr.v``, and the VDD and VSS pin of every instance from the text
     - PASS, 367,304 instances and 62,961 nets agree
   * - ``dgr.v`` with ``dgr.spef`` and each SDC
     - sta at SS, stopping on any warning
     - loads, 2 clocks in func and in shift
   * - ``dgr_SS.lib``, ``dgr_FF.lib``
     - sta, pins against the netlist's ports, then the arcs against the
       block (below)
     - 2,093 ports, 3,139 arcs each, no arc on scan_en and test_mode; PASS at
       both corners

Lines of ``check/lef.txt`` and of the log::

  VDD: 27 shapes on M9, all in the abstract
  in_data        1024  west   M4         41.244   140.028
  out_data       1024  east   M4         41.244   140.028
  scan_out          9  south  M5        112.044   127.404
  PASS build/views/dgr.lef against build/flow/results/asap7/dgr/base/6_final.odb: 2095 ports, 15 blocked layers, 0 faults
  views: PASS build/views/dgr_pg.v against build/flow/results/asap7/dgr/base/6_final.odb: 367304 instances and 62961 nets agree

The pins stand where they stood in run route_7. The M9 straps of both rails
start at x = 11.6 um (VDD) and 14.8 um (VSS) on a 25 um pitch, under the
bump columns of the processor's array, where route_7 had them at 9.1 and
5.9 um.

Models against the block
------------------------

The block with its SPEF and each model in a top of its own were timed at
the same 13 inputs and 9 outputs, with the clocks, case analysis, loads and
0 ps input slew of the route_7 comparison. Lines of ``check/arcs_SS.txt``::

  arc          port           clock      block ps  model ps  diff ps slew 20 ps
  setup        out_ready[0]   clk           180.1     180.1     +0.0      180.4
  hold         in_data[0]     clk           211.9     211.9     +0.0      208.5
  output_max   out_valid[0]   clk           674.6     667.2     -7.4      679.5
  output_min   in_ready[0]    clk           573.2     600.7    +27.5      578.1
  PASS model at SS against the block: 44 figures, 0 outside 1% or 2 ps and the output margins

.. list-table::
   :header-rows: 1

   * - Figure, 13 inputs and 9 outputs
     - SS
     - FF
   * - setup and hold, model less block
     - 0.0 ps on all 26
     - 0.0 ps on all 26
   * - latest clock to output, block later than the model by
     - up to 7.4 ps (out_valid[0])
     - up to 9.2 ps (out_valid[0])
   * - earliest clock to output, block earlier than the model by
     - up to 27.5 ps (in_ready[0])
     - up to 13.0 ps (in_ready[0])
   * - clock to output with 20 ps input slew, against 0 ps
     - +3.5 to +4.9 ps
     - +2.0 to +3.7 ps
   * - setup and hold with 20 ps input slew, against 0 ps
     - up to 3.8 ps
     - up to 4.5 ps

Both corners pass within the margins of 10 ps (latest) and 35 ps
(earliest) that the integration notes ask the top to add at the block's
outputs. At FF the latest clock to output of out_valid[0] uses 9.2 ps of
the 10 ps, against 8.3 ps on run route_7.

Insertion and port budgets
--------------------------

The block session measured the clock arrival at the registers of each port
group, midway between early and late, with 20 ps of slew at the clock pins
and no derate (``check/block_SS.tsv``, ``check/block_FF.tsv``).

.. list-table::
   :header-rows: 1

   * - Registers
     - SS mean (range), ps
     - FF mean (range), ps
     - SS mean, route_7
   * - west ports, 1,038 on clk
     - 289.5 (267.5 to 312.2)
     - 193.8 (178.1 to 209.8)
     - 339.3
   * - east ports, 1,036 on clk
     - 278.6 (253.8 to 399.4)
     - 187.5 (169.0 to 296.7)
     - 317.8
   * - all 8,266 on clk
     - 284.0 (241.8 to 400.4)
     - 190.1 (162.7 to 301.3)
     - 326.6
   * - ring ports, 238 on ring_clk
     - 128.7 (121.5 to 161.5)
     - 86.1 (80.8 to 107.8)
     - 202.8
   * - all 355 on ring_clk
     - 129.7 (119.5 to 161.6)
     - 87.0 (79.2 to 107.9)
     - not measured

Each model was then timed in a top with the top's registers at the mean of
each group, the specification's port budgets, 40 ps and 8 ps of
uncertainty, 5% derate on the model's delays, BUFx4_ASAP7_75t_R drivers and
the port loads, as for run route_7. At FF no worst path misses. At SS one of
the 12 misses (``check/budgets_SS.txt``)::

  ports  clock    check       L ps  slack ps  worst path
  east   clk      setup      278.6     +94.0  out_ready[0] to block/out_ready[0]
  east   clk      setup      278.6     -17.3  block/out_data[230] to out_data[230]
  west   clk      hold       289.5     +29.5  in_data[249] to block/in_data[249]
  port budgets on the SS model with the top at the block's insertion: 1 of 12 worst paths miss

The register of out_data[230] sits on the clone of store[0].lane_out's
clock gate whose loads span 320 um, the late end of the east group (399.4
ps against a mean of 278.6 ps at SS). The output setup miss of the release
run (-1.7 ps at out_data[230], in ``signoff/pending``) has the same cause.
The model figure is the tighter one, mainly because of its reference. The
sign-off run counts the budget from the mean arrival of all registers with
the BUFx4 driver on clk (310.5 ps at SS in its port skew item), while this
top places its registers at the east group's mean of 278.6 ps.

The tightest figures at FF are hold at ring_capture (+27.1 ps), at
in_data[249] (+16.8 ps) and at out_ready[1] and out_data[588] (+42.0 and
+42.3 ps).

As before, the budget table is a figure and not a check, and a miss there
does not stop ``make views``. The integration notes give both tables
(section Clocks).

Not checked
-----------

* No damaged view was read back for this run. The read-back scripts are
  unchanged since they were seen to fail on the damaged views of run
  route_7 (record Hand-off views of run route_7, section Bad inputs).
* Only 13 inputs and 9 outputs were compared, at one load each. The other
  2,071 ports were read for their pins and arcs alone.
* The shift-mode model was not written or compared. The shift SDC, with the
  bound of one shift period from ring_rst_n to clk, was only loaded.
* The abstract was compared with the database, not with the GDS. The GDS
  was only loaded here, and the release run's drc and lvs checks compared
  the same file.
