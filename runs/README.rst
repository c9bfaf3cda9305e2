Run records
===========

``runs.csv`` lists every run that decided something: the stage it reached,
setup WNS and TNS at SS and hold WNS at FF (ideal clocks before the tree),
global-route overflow, DRC count, synthesized cells and the placed area
with macros. Each row names its record.

.. list-table::
   :header-rows: 1

   * - Record
     - What it decided
   * - synth_w16.rst
     - Cells by unit at W = 16 against the plan, and W = 8.
   * - place_1.rst
     - Floorplan, placement and placed timing at W = 8, with the layout.
   * - place_2.rst
     - Supply pins of repair cells connected; the placement checks see
       floating supply pins and misplaced macros, each seen to fail once.
   * - verify_1.rst
     - Testbench, mutants and model at W = 8, with the surviving mutants.
   * - verify_2.rst
     - Coverage at 100% of lines and branches, and three survivors of
       verify_1 killed by new tests.
   * - route_1.rst
     - Scan stitching and the clock tree with its SRAM branch (runs
       route_1 and route_2), and the stalled hold repair on the global
       routes.
   * - route_2.rst
     - Rows out of the pin channels, the repair hook after global routing
       and its legalizer reach (runs route_3 to route_7).
   * - signoff_0.rst
     - Function and logic checks and the own checks on the netlist after
       global routing of route_7.
   * - signoff_1.rst
     - The whole sign-off run of the routed route_7, with every miss.
   * - verify_3.rst
     - Reset tests for each release order and every ring handshake, and
       the eviction-to-output latency of the sustained run.
   * - prune_1.rst
     - The prune loop reported as its own path group on run route_7.
   * - views_1.rst
     - The hand-off views of run route_7 read back against the layout,
       and the insertion that the top's tree must balance to.
   * - ir_1.rst
     - The bump array stated for the top, and the grid over the macro row
       that took VSS from 9.21% to 1.68%.
   * - cts_1.rst
     - Clock gates cloned per 24 registers, the SLVT tree and the SRAM
       taps, judged on the route_7 placement.
   * - verify_4.rst
     - The three surviving mutants proved equivalent at the ports by SBY.
   * - route_8.rst
     - Every closure fix in one rebuild: reset-aware RTL, chains that end on
       reset registers, cloned clock gates with SRAM taps, the new grid;
       detailed routing to 0 markers in 3 h 53 min.
   * - cts_2.rst
     - Clock-gate clusters cut by span, trials at CTS on the route_8
       placement.
   * - eco_1.rst
     - The ECO stage on the routed route_8: repair figures, and the
       incremental detailed route that was stopped.
   * - signoff_2.rst
     - The whole sign-off run of the routed route_8 and the release run.
   * - eco_2.rst
     - The ECO route tried with every guide kept: the router reroutes
       untouched nets from its first pass, so the ECO stage leaves the
       default chain.
   * - release_1.rst
     - Release 1.0 from the routed route_8 at commit a5bf3b2: the record run
       and the release run (SIGNOFF FAIL, not signed off).
   * - route_9.rst
     - Clones cut by span, hold on the reset pins, hold and setup repaired
       with margin on the global routes; detailed route in 1 h 44 min and a
       whole sign-off run: hold, clock slew, port skew and output setup
       closed, setup (-43.4 ps) and slew (45 pins) missed on wires of over
       100 um.
   * - views_2.rst
     - The hand-off views of release 1.0 read back against the layout, the
       insertion per corner, and the SS port budget of out_data[230] missed
       on the late clone.
   * - route_10.rst
     - Wires cut at 100 um on the global routes: five more buffers on the
       out_ready[0] chain, -201.8 ps at global routing; stopped.
   * - route_11.rst
     - The out_ready trees built again before global routing: -22.8 ps at
       global routing; the select gate of lane 0's output buffer stands
       150 um from its pin, so the next fix is at placement.
   * - route_12.rst
     - Each lane's output registers seeded by its pins before global
       placement: the out_ready[0] setup miss closed (+20.7 ps at SS after
       detailed routing); hold -0.9 ps at FF on scan_in[1] and 7 slew pins
       at SS left, with the global-to-routed drift of each.
   * - release_2.rst
     - Release 1.1 from the routed route_12 at commit 2577602: the release
       run (SIGNOFF FAIL on one hold path and 7 slew pins, not signed off).
   * - route_13.rst
     - Slew repaired with 42% of margin and the port paths' hold with 35 ps
       on the global routes: setup fell to +4.9 ps there, since no setup
       repair followed the last slew repair; a trial with one, and with
       the input lanes in the port hold repair, read +34.6 ps. Detailed
       routing stopped unfinished; both changes are in the flow for the
       next run.
   * - verify_5.rst
     - A bench run through the shift mode that the bank checks failed; the
       checks wait for a main reset after power-up and after shift, and the
       scan netlist stays byte for byte the same.
   * - route_14.rst
     - The route_13 repairs routed: hold +10.4 ps at FF and no pin over the
       slew limit, setup +15.4 ps at SS; the first whole sign-off run with
       every check passed.
