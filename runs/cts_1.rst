Clock tree from the floorplan
=============================

Run route_7 missed every aim of the clock tree at SS: 444.3 ps of latest
insertion, 98.5 ps of register spread, and an SRAM branch that reached the
SRAM pins at about 204 ps while the gated lane_out registers arrived at up
to 439 ps. That lead of 150 to 235 ps at SS gave the 263 hold misses of the
SRAM read into the lane_out skid registers.

The cause was in the structure. The RTL has 25 clock gates, most of them for
188 to 284 registers spread over up to 185 um (``lane_in/bank[3].gate`` spans
x = 37 to 222 um). The tree builder puts each gate's clock pin on a tree of
its own, clustered by four over 168 um, and builds a subtree of two or more
buffer levels below each gate. The SRAM branch started at the clk port and
had two buffers, against the register tree's six levels, so its lead grew
with the corner.

Trials
------

Each trial ran the clock-tree stage of the flow on the placed database of
run route_7 (``3_place.odb``, RTL 93f9cf2) at four threads, with a
measurement script in place of the post-tree hook. Arrivals are at SS with
propagated clocks on placement parasitics, over the clk registers only.

.. list-table::
   :header-rows: 1

   * - Trial
     - Free registers (ps)
     - Gated registers (ps)
     - Spread (ps)
   * - route_7 (one gate per enable, LVT)
     - about 345 mean
     - up to 444
     - 98.5
   * - gates cloned per 24 registers, SLVT tree
     - 290 to 336, mean 308
     - 321 to 382, mean 348
     - 92
   * - as above, with the buffers below each clone taken out
     - 290 to 336, mean 308
     - 308 to 364, mean 331
     - 73

Clustering the gate clock pins more finely (``-macro_clustering_size 8
-macro_clustering_max_diameter 40``) changed the gated arrivals by under
10 ps, so the stock clustering stays. With the buffers below the clones taken
out, every clone drives its 24 registers itself, and the gated registers lie
within 23 ps of the free ones on average. The remaining spread comes from the
tree that the tree builder gives the 227 clone clock pins, which it balances
against the register tree only coarsely.

SRAM taps
---------

The flow tries each level of the tree above the nearest free leaf buffer of
each bank and keeps the one whose lead at FF is closest to 30 ps::

  cts: store\[0\].sram\ clocked from clknet_3_3_0_clk, 3.1 um from its leaf, lead at FF 16.6 ps
  cts: store\[1\].sram\ clocked from clknet_2_1_0_clk, 6.4 um from its leaf, lead at FF 33.6 ps
  cts: store\[2\].sram\ clocked from clknet_2_2_0_clk, 3.9 um from its leaf, lead at FF 33.1 ps
  cts: store\[3\].sram\ clocked from clknet_3_6_0_clk, 8.2 um from its leaf, lead at FF 22.3 ps

With all four taps in place the leads were 21.6 to 34.0 ps at FF and 36.8 to
61.8 ps at SS, against 51.8 to 88.3 ps and about 150 ps on the separate
branch of run route_7.

What this leaves
----------------

The trials were judged on placement parasitics of the route_7 placement,
before hold repair. The spread of 73 ps misses the aim of 30 ps. The next
step on the spread is a tree for the clone clock pins that is balanced with
the register tree, which the tree builder does not do. The figures of the
routed block are in the run that follows this record.
