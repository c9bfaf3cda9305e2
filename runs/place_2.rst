Supply pins of repair cells, and the placement checks
=====================================================

The placement checks of run place_1 passed, but a planted fault showed that
they could not see an unconnected supply pin: ``check_power_grid`` judges
the grid's shapes, not the cells' pins. A check of every cell's supply pins
then found 11,284 pins without a net on the database of place_1, all on the
input buffers and placement buffers that repair had added after the power
grid was built::

  unconnected supply pin input8631/VDD
  unconnected supply pin input8631/VSS
  placement checks: 0 unmatched constraints, 0 timing setup warnings, 0 placement violations,
  0 macro faults, 0 supply nets with faults, 11284 unconnected supply pins
  [ERROR FLW-0921] placement checks failed

A second planted fault, one SRAM moved onto its neighbour, passed
``check_placement`` as well, since it judges the standard cells only.

Fix
---

``flow/post_place.tcl`` now runs ``global_connect`` after detailed placement
and before the checks, and ``flow/check_place.tcl`` counts unconnected
supply pins and macros that overlap or leave the core. Run place_2 is the
RTL of commit 361832a with this flow. Placement and timing are the same as
in place_1 to the last digit (setup WNS +49.7 ps, hold WNS -12.8 ps at FF,
19,650 um2, 50%), and the checks print::

  placement checks: 0 unmatched constraints, 0 timing setup warnings, 0 placement violations,
  0 macro faults, 0 supply nets with faults, 0 unconnected supply pins

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - check_place.tcl, supply pins
     - one endcap cell's VDD pin disconnected (on the place_1 database)
     - 11,285 unconnected supply pins, FLW-0921
   * - check_place.tcl, macros
     - SRAM macro0 of bank 0 moved onto macro1
     - 1 macro fault, FLW-0921
   * - check_place.tcl, constraints
     - a copy of func.sdc naming a port ring_output
     - 2 unmatched constraints, FLW-0921
   * - check_place.tcl, unconstrained endpoints
     - the first placement, before the reset pins had an input delay
     - two unconstrained endpoints at the reset synchronizers, FLW-0921
   * - check_floorplan.py
     - a copy of flow/config.mk with MAX_ROUTING_LAYER = M8
     - FAIL top routing layer M8, exit 1

The planted faults were made by short scripts on a copy of the database in
the build folder. They are not part of the flow.
