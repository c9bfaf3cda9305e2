Static IR drop with the processor's bump array
==============================================

The whole sign-off run of route_7 failed ir on VSS::

  drop/VSS  9.2106 % (at most 3), 64.5 mV at store[1].sram/macro1 (104.092, 137.976)
  drop/VDD  2.8296 % (at most 3), 19.8 mV at store[1].sram/macro1 (104.092, 137.976)

The feed of that run had 20 VDD points and 12 VSS points, one a bump. The
VSS points stood only between 35 and 135 um high, so the macro row, which
draws 51 of the 66 mW, was fed from below. This run fixes the bump array
that the block assumes and strengthens the upper mesh to suit it (commit
f1a6214).

Bump array
----------

A 50 um array for each rail, staggered by 25 um in x and y, leaves one rail
with 4 by 3 bumps over a 228 by 182 um outline, and its last row 41 um from
the north edge whatever the offset. That is the route_7 fault again. The
array now stands on a 25 um grid from (14, 16) um, 9 columns by 7 rows, with
VDD and VSS alternating along every row and column. Each rail still has a
bump every 50 um along a row or column, and both rails reach every edge.
Each pad is 16 um square. The integration notes give the array (Power
feed), and ``[power]`` of the sign-off configuration feeds each bump at ten
points 1.6 um apart along the M9 strap under its pad. These lines wrote the
points::

  for net, parity, shift in (("VDD", 0, -1.6), ("VSS", 1, 1.6)):
      print(f"sources.{net} = [")
      for j in range(7):
          for i in range(9):
              if (i + j) % 2 != parity:
                  continue
              x, y = 14 + 25 * i + shift, 16 + 25 * j
              points = [f'["M9", {x:.1f}, {y - 7.2 + 1.6 * k:.1f}]' for k in range(10)]
              print("  " + ", ".join(points[:5]) + ",")
              print("  " + ", ".join(points[5:]) + ",")
      print("]")

Grid
----

The trials rebuilt the grid of the route_7 database with its signal wires
removed and solved each rail with OpenROAD's analyze_power_grid, with the
kit's sheet and via resistances, every instance at its power from the
route_7 sign-off run (65.81 mW), and the feed points as block pins. On the
unchanged database this gave exactly the sign-off figures above, 9.21% and
2.83%.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Grid and feed
     - VDD
     - VSS
     - Worst place
   * - route_7 grid, route_7 points (sign-off)
     - 2.83%
     - 9.21%
     - store[1].sram/macro1
   * - route_7 grid with M9 pairs under the bump columns, new array
     - 2.14%
     - 3.42%
     - store[2].sram/macro0
   * - as above, with the swapped rails' sites
     - 2.16%
     - 3.43%
     - store[2].sram/macro0
   * - M8 pairs on the bump rows, 25 um pitch
     - 2.07%
     - 2.09%
     - store[3].sram/macro0
   * - M8 pairs at 12.5 um (kept)
     - 1.53%
     - 1.68%
     - store[3].sram/macro0
   * - M9 pairs at 12.5 um as well
     - 1.51%
     - 1.65%
     - store[3].sram/macro0
   * - M8 at 25 um, 50 um array per rail (20 VDD, 12 VSS bumps)
     - 2.52%
     - 2.97%
     - store[3].sram/macro0

With the route_7 M8 straps VSS stayed about 4 mV worse than VDD all over
the die, even in a corner that draws no current and with the rails' sites
swapped. The VSS M8 straps crossed M9 about 10 um from the centre of
every VSS pad, outside it, so each VSS bump fed its current along 1.6 um
M9 (0.25 ohm/um) before the first via down. With an M8 pair centred on every bump
row each pad sits on a crossing, and the two rails came out equal. Halving
the M8 pitch then took another 3 to 4 mV off the macro centres. M8 and M9 carry
no signals, so neither change takes a routing track.

The worst drop stays at the macro centres (store[3].sram/macro0 at
170.3, 138.0 um). The logic area reads at most 9 mV, along the south edge
of the macro row.

Sign-off
--------

``signoff run signoff/dgr.toml --only ir -D flow=build/pdn -D stage=3_place``
on the floorplan and placement rebuilt with the new grid cannot judge the
drop, because power needs parasitics and extraction finds no routed net::

  [WARNING RCX-0107] Nothing is extracted out of 56773 nets!
  ERROR ir  0 of 1 items passed, 368 s
          error run: extraction found no routed net

The sign-off checks therefore ran on the route_7 routed database with its
signal wires kept and its grid rebuilt (supply wires and pins deleted, then
the grid script of commit f1a6214 and pdngen), in a flow folder of its own
passed with ``-D flow``. The grid check also ran on the new placement::

  signoff run signoff/dgr.toml --only ir -D flow=build/pdn/r7grid -j 3
    drop/VSS  1.6783 % (at most 3), 11.7 mV at store[3].sram/macro0 (170.252, 137.976)
    drop/VDD  1.5287 % (at most 3), 10.7 mV at store[3].sram/macro0 (170.252, 137.976)
    note: static, with ideal supplies: VSS at the 310 points of power.sources;
          VDD at the 320 points of power.sources
  signoff run signoff/dgr.toml --only routing -D flow=build/pdn/r7grid -j 3
    PASS  routing      6 of 6 items passed, 438 s
  signoff run signoff/dgr.toml --only drc -D flow=build/pdn/r7grid -j 3
    PASS  drc          3 of 3 items passed, 1149 s
    note: the deck ran on 88 of the die's 437 windows; --seed draws others
    note: 36100 markers lie in 16 rules that stock blocks break too, and are not judged
  signoff run signoff/dgr.toml --only grid -D flow=build/pdn -D stage=3_place -j 3
    PASS  grid         7 of 7 items passed, 42 s

The ir check itself passes, and the item fails only because the pending
row of the VSS drop no longer covers a failure.

The GDS for drc was streamed from that database by the flow's own
``do-gds`` step. In the same 88 windows as the route_7 sign-off run, the
only marker count that changed is V7.M8.AUX.2, one of the rules that stock
blocks break and that drc does not judge. It rose from 4,487 to 9,621,
in step with the vias between M7 and M8.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Rail
     - route_7 (sign-off)
     - route_7 cells, new grid and feed (sign-off)
   * - VDD
     - 2.83%, 19.8 mV at store[1].sram/macro1
     - 1.53%, 10.7 mV at store[3].sram/macro0
   * - VSS
     - 9.21%, 64.5 mV at store[1].sram/macro1
     - 1.68%, 11.7 mV at store[3].sram/macro0

Routing resources
-----------------

Only M8 and M9 and the V7 and V8 vias change. The grid script keeps the
settings of M1 to M7, and their straps and vias come out in the same
numbers as in route_7, so no signal track on M7 and below is taken or
freed. The route_7 signal wires pass the routing check against the new
grid. The vias between the M7 straps and M8 double, from 77
to 154 on VDD and 143 on VSS, all on the existing M7 straps. The top VSS
strap of M8 falls outside the core and is dropped, so VSS has 13 M8 straps
and VDD 14. The M9 supply pins move east, VDD by 2.5 um and VSS by
8.9 um, and VDD now comes first in each pair, so the LEF abstract changes.

Not checked
-----------

The drc deck covered 88 of 437 windows, so the new V7 and V8 vias in the
other windows are unchecked. Their arrays have the same sizes and cut pitch
as in route_7. The new placement was not routed, so ir, routing and drc ran
on the route_7 cells and wires, and the next routed run must repeat them.
The flow's own drop analysis in the final report was not run. The bumps,
the package and the processor's own grid are outside this analysis, and
current density is not judged, since the kit gives no limit.
