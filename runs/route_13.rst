Run route_13: repair margins set by the global-to-routed drift of route_12
==========================================================================

Run route_13 rebuilds the block from synthesis at flow commit b297632 (RTL
ea70ecd, as route_12) at eight threads, from an empty build folder: ``make
cts`` first, then ``make signoff SIGNOFF_FLAGS=--record``, which found
the inputs of every stage through the clock tree unchanged at b297632 by
their content, kept them, and went on from global routing. It is the attempt that
``route_12.rst`` names for the hold miss at FF and the slew misses at SS:
both are changes in the hook after global routing
(``flow/post_grt.tcl``), and every stage before it is route_12's flow.

Changes against route_12
------------------------

* Slew is repaired on the global routes with 42% of margin (20% in
  route_12): on route_12's long nets the extracted slew was up to 1.69
  times the global-route estimate, and 320 / 1.69 = 189 ps is a margin of
  42%. The capacitance margin stays at 20%.
* After the hold repair with 20 ps of margin, hold is repaired once more
  with 35 ps of margin on the fanout cone of the input ports of the scan
  chains, the ring and the two resets (15 ports), with every other net held
  while it runs. In route_12 the paths from the input ports lost up to
  23.4 ps of hold slack from the global to the detailed routes, and those
  from registers up to 11.0 ps.
* ``make signoff`` passes SIGNOFF_FLAGS to the sign-off command, so that
  the sign-off run of one ``make signoff`` is the record run.

The hook's new stop, on the count of port nets, was seen to fail once on
the synthesized database of this run, in a scratch session with one port
name misspelled::

  [ERROR FLW-0950] 10 port nets match {scan_in* ring_in ring_shft}, 11 expected

The first start of the global-route stage stopped after the first hold
repair, on a method name that odb does not have (``getDoNotTouch``; the
method is ``isDoNotTouch``). The loop was then run alone on the clock-tree
database (562 nets in the cone of the 15 ports, reaching 284 registers;
62,215 nets held and all let go again) before the stage was started again
at commit b297632. The first start's figures up to the stop were the same
as the second's.

Global routing
--------------

The global-route stage took 73 minutes (22.7 in route_12): the slew repair
at 42% of margin and the first hold repair each ran about half an hour.
From its log::

  [INFO RSZ-0034] Found 742 slew violations.
  [INFO RSZ-0036] Found 3 capacitance violations.
  [INFO RSZ-0039] Resized 68 instances.
  [INFO RSZ-0038] Inserted 1401 buffers in 708 nets.
  [INFO RSZ-0098] No setup violations found
  grt: SRAM read path held, 3862 nets, 2048 registers
  [INFO RSZ-0046] Found 2254 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2320 hold buffers.
  grt: port hold repair on 591 nets to 284 registers, 65907 nets held
  [INFO RSZ-0046] Found 8594 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 20 hold buffers.
  [INFO RSZ-0034] Found 45 slew violations.
  [INFO RSZ-0038] Inserted 61 buffers in 45 nets.
  [INFO GRT-0018] Total wirelength: 829757 um

The second hold repair counts every endpoint within 35 ps, but may only
buffer the nets of the port cone, hence the warning; it put 20 buffers
there. The global-routed database was judged in a session of its own on
``estimate_parasitics -global_routing`` with both corners loaded:

.. list-table::
   :header-rows: 1

   * - Figure, global routes
     - route_12
     - route_13
   * - Worst setup (ps)
     - +39.3 (out_ready[0])
     - +4.9 (out_ready[0] to store[0].lane_out/out_data[153])
   * - Worst hold (ps)
     - +18.3
     - +16.3 at FF (in_data[486] to lane_in/lane[1].record[230])
   * - Worst hold from the scan inputs at FF (ps)
     - +20.1 (scan_in[1])
     - +36.4 (scan_in[3])
   * - Pins over the slew or capacitance limit
     - 0
     - 0
   * - Overflow
     - 0
     - 0

The out_ready[0] path lost 35 ps against route_12, in the 256-register
enable net after the gate that combines out_ready[0] with the output
buffer's state: that net is now driven through two buffer levels in series
(a BUFx24 with 102 loads and a BUFx16f with 97 loads after it), and the
path from that gate to the register's D input takes 320.4 ps against
285.6 ps. The setup repair with 25 ps of margin found no violation after
the first slew repair, so the loss came in a later step (the hold repairs,
the last slew repair or their legalization), after which no setup repair
runs. Which step it was was not traced: the stage saves no database
between its steps.

``make signoff`` runs the stages in one chain, and detailed routing had
started when this was read. It was left to run, so that the
global-to-routed drift of the two changes is measured on this database,
while a trial of the global-route stage with a setup repair after the last
slew repair ran beside it (below).

Trial: a setup repair after the last slew repair, and the input lanes in the port hold repair
-------------------------------------------------------------------------------------------------

The global-route stage was run again beside detailed routing, in a copy of
the repository and of this run's clock-tree database, with two changes to
the hook, both read off the judged database above:

* a setup repair with 25 ps of margin after the last slew repair, since
  the out_ready[0] path lost its slack after the last setup repair;
* the input lanes (in_valid, in_data) added to the port hold repair, since
  in_data[486] was now the worst hold path at FF (+16.3 ps) and its net is
  of the same kind as scan_in[1]'s. out_ready stays out of it, as the
  block's worst setup path.

The steps before the port hold repair gave the same log lines as in this
run. From there::

  grt: port hold repair on 6362 nets to 1368 registers, 60136 nets held
  [INFO RSZ-0046] Found 8594 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1095 hold buffers.
  [INFO RSZ-0034] Found 45 slew violations.
  [INFO RSZ-0038] Inserted 61 buffers in 45 nets.
  [INFO RSZ-0094] Found 51 endpoints with setup violations.
  [INFO RSZ-0099] Repairing 51 out of 51 (100.00%) violating endpoints...
  [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT

Judged with the same script (the stage took 89 minutes, with detailed
routing at eight threads on the same machine):

.. list-table::
   :header-rows: 1

   * - Figure, global routes
     - route_13
     - trial
   * - Worst setup (ps)
     - +4.9 (out_ready[0])
     - +34.6 (out_ready[0] to store[0].lane_out/out_data[153])
   * - Worst hold at FF (ps)
     - +16.3 (in_data[486])
     - +19.6 (store[1].lane_out/skid_data[85] to store[2].lane_out/skid_data[253] SI, a register path)
   * - Worst hold from the scan inputs at FF (ps)
     - +36.4 (scan_in[3])
     - +36.4 (scan_in[3])
   * - Pins over the slew or capacitance limit
     - 0
     - 0

The one Vt swap is the BUFx16f of the enable tree (load_slew24295, RVT to
SLVT), which took the path from the gate's output to the D input from
320.4 to 290.7 ps; each of the five worst out_ready[0] paths gained
29.7 ps. The input-lane paths are no longer among the eight worst hold
paths of their group at FF, the eighth of which has +20.0 ps. Both changes
went into ``flow/post_grt.tcl`` after this trial, for the next run.

Detailed routing
----------------

Detailed routing of this run's global routes (without the trial's changes)
started at 21:33 by the machine's clock. Its first pass ended with 32,086
violations after 55.7 minutes (31,350 in route_12), and it was in its
second pass, at 25,126 violations, when the work on this run stopped. The
run was stopped there, without a routed database: its global routes carry
the +4.9 ps setup figure above, which the trial has since replaced, and
the next run starts from the global-route stage with both changes. No
sign-off run was made on route_13, so ``runs/signoff.csv`` still holds the
record run of route_12.

What it leaves open
-------------------

The slew and hold changes of this run have not yet been seen on extracted
routes: whether 42% of slew margin and 35 ps of hold margin on the port
paths cover the drift is for the next routed run to show. The global-route
stage now takes 73 to 89 minutes against 23 in route_12, most of it in the
slew repair at 42% of margin and the first hold repair.
