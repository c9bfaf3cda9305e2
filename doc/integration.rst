================
dgr integration
================

dgr is delivered as one flat hard macro. Nine copies share the processor's
die, one per detector sector, so the outline, the pin edges and the power
pins are the same for every copy. ``make views`` writes the views below into
``build/views`` from the final database, and ``make signoff`` builds them as
part of a whole rebuild.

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

The timing models are written from the func constraints with the input
driving cell removed, since the model would otherwise count the driver into
every arc (about 40 ps of clock-to-output at SS and 13 ps at FF). The models carry no OCV
derate, so the top applies its own. scan_en and test_mode have no arcs in
the models, because the func mode holds them at 0.

Clocks
======

clk and ring_clk are asynchronous. The block's own crossings are toggles
through two-flop synchronizers and data held until such a toggle is seen
(specification, Clocks). The top needs no constraint between the two clocks
beyond those of the block.

The port budgets count from the mean clock arrival at the block's registers,
so the top must balance its own registers to the latency in the timing
model. The SRAM clock pins inside the block clock ahead of the registers,
and that lead is part of the block's own timing.

Scan
====

The nine chains and their lengths are listed in the specification (Modes and
scan). Each chain inverts at every flop, so after n shift cycles scan_out
gives the bit shifted in n cycles earlier, inverted when the chain length is
odd. Hold scan_en and test_mode at 1 during shift, and keep both at 0 in
functional operation.

Power
=====

VDD and VSS pins are on M9, straps 1.6 um wide at a 25 um pitch. Signals
use M1 to M7 only. The static drop was computed with feed points on the
processor's 50 um bump pitch, staggered between the rails, and the SRAMs
at 4 mW each. A top that feeds the block differently must repeat that
analysis.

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
     - about 3 mA a bump on the sustained workload

Under each pad lie one VDD and VSS pair of M9 straps and one pair of M8
straps. The sign-off analysis feeds each bump at ten points 1.6 um apart
along its own M9 strap, which together cover the pad. On this feed the
block's own static drop was 1.7% on VSS and 1.5% on VDD (run ir_1), so the
bumps, the package and the processor's grid may take the rest of the 3%.
