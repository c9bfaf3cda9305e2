ECO stage on the routed database of run route_8
================================================

The ECO stage (``make eco``, ``flow/eco.mk``) runs between the route and
finish stages. It extracts the routed database of the route stage, repairs
slew, setup and hold at SS and FF with the SRAM read path held, places the
new cells with every other cell locked, removes the wires of the nets whose
pins changed, and routes them again. It ran once here, at eight threads on
the routed database of run route_8 (RTL ea70ecd, flow 42cf672), and was
stopped in its incremental detailed route.

Figures before the ECO
----------------------

The first session extracted ``5_3_fillcell.odb`` with the platform's rules
and timed both corners on that SPEF::

  before slow setup   -6.1 ps, hold    8.5 ps, hold misses   0 on the SRAM read path (worst    0.0 ps) and   0 elsewhere (worst    0.0 ps), slew 104, cap   0
  before fast setup  170.4 ps, hold  -16.0 ps, hold misses   0 on the SRAM read path (worst    0.0 ps) and  36 elsewhere (worst  -16.0 ps), slew  80, cap   0

The SRAM read into the lane_out registers meets hold at both corners with no
hold buffer in its path, which is the clock tree's SRAM taps at work
(route_7 missed it by 44.2 ps at SS on 263 endpoints).

Repair
------

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
   * - repair_design (slew and capacitance)
     - 102 buffers on 93 nets
   * - repair_timing -setup
     - 1 cell resized
   * - repair_timing -hold, 10 ps margin
     - 341 hold buffers (339 for FF misses, 1 for SS)
   * - SRAM read path held
     - 3,338 nets, 2,048 registers, all in lane_out; no hold buffer joined it

The placement of the 443 new cells and the removal of wires touched 868 nets,
none of them clock nets, and 425 wires were removed.

Incremental detailed route, stopped
-----------------------------------

The detailed route of the 868 nets ran its first pass over the whole die,
with 24 GB, and its marker count rose as it went::

  eco: detailed_route: 868 nets to route
      Completing 30% with 6268 violations.
      Completing 60% with 10583 violations.

After 20 minutes at 60% of the first pass it was stopped. The first full
detailed route of route_8 had needed 3 h 53 min to clear a similar count,
and the ECO would not have ended before this work had to land. It also left
the machine 8 GB of free memory beside the sign-off run. The cause of so many
markers for 868 nets was not analysed. Two explanations are open: the new
cells sit in the place of filler cells under wires that the router now has
to move, or the router treats the kept wires of neighbouring nets as
movable and rips them up. The sign-off run of route_8 was therefore made on
the routed database without the ECO (record ``signoff_2.rst``).

Not run
-------

The routed ECO database, its extraction and the figures after the ECO, and
the finish stage on it, were not reached. The next attempt should first
route a handful of the new buffers alone to see where the markers come from,
and may move the hold repair ahead of detailed routing, where the flow's
repair after global routing already left only 36 hold misses at FF.
