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
