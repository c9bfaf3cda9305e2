=================
dgr specification
=================

The dgr block is the duplicate and ghost resolver of the track-finding
processor. After each layer update of the Kalman filter the update engines
deliver track candidates on four input lanes. The block compares each
candidate with the recent candidates held in a window of flops, prunes the
loser of each duplicate pair and any candidate above its layer's
chi-square cut, and sends the survivors on four survivor lanes to the next
layer's engines. Full records wait in a store of four banks, each made of two
fakeram_256x128 macros. A serial register ring on its own clock holds the
settings and the counters.

The block is one flat level, with top module ``dgr``, on ASAP7 at 800 MHz. It
holds about 50,000 standard cells and eight SRAM macros. The ports, the ring
registers and the handshakes are given in the dgr interface document, which is
the reference for verification.

Sizes
=====

The sizes are parameters of ``dgr_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Parameter
     - Value
     - Meaning
   * - LANES
     - 4
     - input lanes and survivor lanes
   * - BANKS
     - 4
     - store banks and window columns
   * - WINDOW (W)
     - 8
     - window entries, set to 8 from the first synthesis (8, 12, 16, 20 or 24
       are allowed)
   * - FULL_BANKS_ALLOWED
     - 0
     - full banks the lanes run with, 1 when 3W/4 is at least 8, else 0
   * - DEPTH
     - W/4
     - entries per window column
   * - ROWS
     - 256
     - rows per bank, 1,024 records in the store
   * - RECORD_BITS
     - 256
     - record width on the lanes and in an SRAM word
   * - QUEUE_DEPTH
     - 8
     - rows in the free queue of a bank

Record
======

All lanes carry the same 256-bit record, and survivors leave unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 71:0
     - helix parameters h0 to h3, 18 bits each, h0 in 17:0
   * - 191:72
     - covariance terms c0 to c9, 12 bits each, c0 in 83:72
   * - 207:192
     - chi-square, unsigned 12.4
   * - 249:208
     - stub IDs s0 to s5, 7 bits each, stub l in bits 208+7l+6 to 208+7l
   * - 255:250
     - layer mask, record bit 250+l set when layer l has a stub

The block derives these values from the descriptor.

* n is the number of set mask bits.
* The degree-of-freedom count is ``dof = max(2n - 4, 0)``, so it is 0, 2, 4,
  6 or 8.
* The layer of a candidate is its highest set mask bit, or 0 when the mask is
  empty.
* The slot tag is the store address ``{bank[1:0], row[7:0]}``. Every accepted
  record takes a slot, cut records too, and no two live candidates share one.
* Three times the chi-square (18 bits) is computed once per candidate and kept
  in its window entry.

Beats and groups
================

The block works in beats of two clk cycles. The edges of clk alternate
between accept edges (E) and other edges (O). Beat t has the accept edge E(t)
followed by O(t), and E(t+1) is two cycles after E(t). A record is accepted
only at an E edge, and the records accepted at E(t) form group t, with at most
one record per lane. Because the prune loop takes the two cycles of a beat,
group t+1 is compared with the window as group t left it.

Prune rules
===========

A pair of candidates x and y is a duplicate when the number of layers l with
both mask bits set and equal stub IDs (``mask_x[l] & mask_y[l] & (s_x[l] ==
s_y[l])``) is at least share_min. Of each duplicate pair one
candidate loses, as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - dof of x and y
     - x loses to y when
   * - both above 0
     - ``chi_x * dof_y > chi_y * dof_x``, or the products are equal and
       x has the higher slot tag
   * - x is 0, y above 0
     - always
   * - x above 0, y is 0
     - never (y loses)
   * - both 0
     - x has the higher slot tag

The products are exact and 20 bits wide. Since dof is 0, 2, 4, 6 or 8, each
product is a one-hot select among 0, 2chi, 4chi, 6chi and 8chi, where 6chi is
twice the stored 3chi. A candidate with dof 0 loses to any candidate with dof
above 0 whatever its chi-square, because a chi-square of 0 over 0 degrees of
freedom would otherwise tie with all candidates and could prune a whole
duplicate set. Ties of equal products go to the lower slot tag, which survives.

An arrival whose chi-square is above the cut of its layer (``chi >
cut[layer]``) is pruned by the cut. It takes no part in any pair, but it has
taken a bank and a slot like any other accepted record. A cut of 0xFFFF
disables the cut.

The pairs of a beat are these.

* Each arrival not pruned by the cut is paired with each live window entry,
  which gives 4 x W pairs.
* Each such arrival is paired with the other such arrivals of its group,
  which gives up to 6 pairs.
* Window entries are not paired with each other.

All pairs of a beat are decided at once. A candidate is pruned when it loses
any pair, even a pair with a candidate that is itself pruned in the same beat.
The arrivals are indexed by bank, so arrival b is the record of the group that
went to bank b.

Window
======

The window has four columns, one per bank, of DEPTH entries each. A column is
kept compact and in age order. An entry holds a valid bit, the six stub IDs,
the mask, the chi-square, 3chi, the dof code and the row of a live candidate.
Its bank is the column.

At the update of a beat, each column b is changed in this order.

1. Entries pruned in the beat are removed, and the rest close up in age order.
2. The joiner is arrival b when it exists and was not pruned.
3. When the live entries left plus the joiner exceed DEPTH, the oldest live
   entry is evicted. A pruned entry is never evicted.
4. The joiner is appended as the youngest entry.

A column therefore takes at most one entry and evicts at most one entry per
beat. In a drain beat there are no arrivals, and each column that is not
empty evicts its oldest entry.

Window rule in arrival order
----------------------------

A candidate is evicted only after DEPTH later survivors have joined its
column. While no bank is full, the bank pointer sends any four consecutive
records to four different banks, so the next records in the candidate's bank
come at least 4 and 8 records after it (at W = 8). Each candidate
is therefore compared with at least the next W records in arrival order, and
with more when pruning leaves its column room. With no pruning the window
holds the W most recent candidates.

If the lanes ran on while one bank is full, the pointer would skip it, any
three consecutive records would go to three different banks, and a
candidate would be compared with only the next 3W/4 records. With two banks
left the rule would fall to W/2 records, and with one bank left to W/4. The
window must never hold the rule for fewer than 8 records, so the number of
full banks that the lanes run with is FULL_BANKS_ALLOWED: 1 when 3W/4 is at
least 8 (W of 12 and more), and 0 at W = 8. With more full banks than that,
the block holds all four in_ready low. At W = 8 this means that one full
bank stops every lane until a send frees one of its rows. The pointer does
not move while nothing is accepted, so the full rule resumes as soon as the
bank has room again.

Window depth
------------

The column window catches fewer duplicates than a global window of the W
most recent live candidates only when pruning falls unevenly across the
banks. A global window was rejected because four of the oldest live entries
can sit in one bank, and four evictions from one bank in one beat would break
the output latency. The reference model measures the difference over the
ghost phase of the sustained workload (case workload of
``model/gen_cases.py``, beats 750 to 1499, W = 8). There, a global window
would catch 53 duplicates among the 3,000 arrivals that the column window
misses, about 1.8% of the arrivals.

Store
=====

Bank assignment and admission
-----------------------------

A bank pointer p (2 bits, reset 0) spreads the records of a group over the
banks. The banks that are not full, taken in the order p, p+1 and so on
(modulo 4), are given to the accepted records in lane order, lane 0 first.
Each bank takes at most one record per group, so two arrivals cannot meet in
one bank. After a group that is not empty, p is the bank of its last record
plus 1, modulo 4. After an empty group p is unchanged.

Let k be the number of banks that are full for a beat. With k = 0 all four
in_ready are raised. With k = 1 and FULL_BANKS_ALLOWED = 1 three are raised
and lane rot is held low, where rot (2 bits, reset 0) advances by one after
each such beat, so that no lane starves. With more full banks than
FULL_BANKS_ALLOWED all four are held low (at W = 8, whenever any bank is
full). in_ready is
also held low while the block is in reset and until the settings have been
copied after a main reset.

Each bank keeps free_count (0 to 256, reset 256). It drops by one at the O
edge of an allocation and rises by one at an E edge for each row freed there.
The full flags for beat t+1 are computed between E(t) and O(t) and registered
with in_ready at O(t). Bank b is full for beat t+1 when its free_count after
E(t), less one if group t put a record in bank b, is 0.

Slot allocation
---------------

The next-free register nf of a bank (reset 0) is loaded at each E edge with
the lowest free row of the free bitmap as it stands after the preceding O
edge. It therefore already excludes the row allocated at that O edge. At
O(t) the record of group t in the bank takes row nf, and the row's free bit
is cleared. A row freed at E edge e enters nf at e+2, so it is allocated no
earlier than the O edge e+3.

Free and waiting bitmaps
------------------------

Each bank has a free bitmap (256 bits, reset all 1) and a waiting bitmap
(256 bits, reset all 0). A row evicted from the window is marked waiting at
the update. A row pruned from the window or pruned on arrival goes into the
bank's free queue. A row is never both free and waiting, and an assertion in
``dgr_bank`` checks this.

Free queue
----------

The free queue holds rows that are pruned but not yet free. At the update
edge O(t+1) it takes the pruned rows of the bank in this order: the window
entries of the column from oldest to youngest, then the arrival. That is up
to DEPTH+1 rows at one edge. At each E edge the queue pops its head row,
whose free bit is set at that edge. One row per beat leaves the queue, and
no row is freed at an O edge.

The queue never holds more than DEPTH+1 rows. Together the column and the
queue gain at most one row per beat (the new record) and lose one at each
pop, since a pruned entry only moves from the column to the queue. They can
gain without losing only in a beat whose pop found the queue empty, when
they held at most DEPTH rows. Eight rows therefore cover all window depths
up to 24. An assertion checks that the queue never overflows.

Waiting pick and send
---------------------

Bank b sends its survivors on survivor lane b. At each E edge the bank may
pick a waiting row for reading. It takes the lowest waiting row above last,
or, when there is none, the lowest waiting row. The pick clears the row's
waiting bit and sets last to the row (reset 255). The pick is allowed when
the waiting bitmap is not empty and occ + inflight is at most 1, where occ is
the count of the lane's output buffer after the preceding O edge and inflight
is 1 when a read was issued at the previous E edge. This keeps the two-entry
output buffer from overflowing. Since the pick goes round the rows in order,
each waiting survivor is picked within 256 picks of its bank, and at most 257
other records leave on its lane between its eviction and its own transfer.

The row read at an O edge is freed at the next E edge, when the output buffer
captures the read data. A queue pop and a send free can set two free bits at
the same E edge. They cannot name the same row, because a row in the queue was
pruned and a row being sent was evicted.

SRAM access
-----------

Bank b is two fakeram_256x128 macros side by side. Macro 0 holds record bits
127:0 and macro 1 holds bits 255:128. The SRAM pins are driven straight from
registers. At O edges these are loaded with the write of the bank's arrival
(we 1, ce 1 when a record goes to the bank), so the SRAM samples the write at
the next E edge. At E edges they are loaded with the read of the picked row
(we 0, ce 1 when a read is issued), so the SRAM samples the read at the next O
edge. Otherwise ce is 0, so reads and writes do not contend. The store relies
on a plain write in which the new word replaces the old one. ce is forced to
0 while scan_en is 1.

Drain
=====

An idle counter (reset 0) in ``dgr_lane_in`` is updated at each E edge.

* When any in_valid is high, idle is set to 0.
* Otherwise, when the block offered in that beat (any in_ready high), idle
  rises by one and saturates at 255.
* Otherwise idle holds.

Beat t is a drain beat when no in_valid is high at E(t), drain_idle is not 0,
and idle after E(t) is at least drain_idle. A drain beat has no arrivals, and
at its update each column that is not empty evicts its oldest entry. The
drain repeats beat by beat until the window is empty or a record is offered,
which empties the window at the end of a layer. Beats in which the block
refuses records do not count, so a stall downstream that fills the store
never drains the window while a record waits upstream. A drain_idle of 0
disables the drain.

Pipeline
========

All groups follow one fixed schedule.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Step for group t
   * - E(t)
     - The lane registers capture in_data of the accepting lanes.
   * - O(t)
     - The pre-stage is registered (dof, layer, cut flag, 3chi, bank and
       row nf). The row's free bit is cleared. The bank write register is
       loaded from the write mux at the lane side.
   * - E(t+1)
     - The pair results are registered. The SRAM writes the record.
   * - O(t+1)
     - The window is updated. Pruned rows are pushed into the free queue and
       evicted rows are marked waiting.
   * - E(t+2)
     - The read address of a picked waiting row is registered and its
       waiting bit cleared.
   * - O(t+2)
     - The SRAM reads the row.
   * - E(t+3)
     - The output buffer captures the read data, out_valid rises, and the
       row is freed.
   * - O(t+3)
     - The earliest transfer on the survivor lane.

The compare runs from O(t) to E(t+1). The kill reduction runs from E(t+1) to
O(t+1), per entry (killed by any arrival) and per arrival (cut, or lost any
pair), and feeds the window update. From eviction at O(t+1) to the earliest
transfer at O(t+3) is 4 cycles, one less than the 5-cycle limit. The testbench
derives the eviction edges from the reference model, since eviction is not
visible at the ports.

Settings and counters
=====================

The settings are share_min (default 4), drain_idle (default 32) and the
chi-square cuts cut0 to cut5 of the six layers (default 0xFFFF). The main
domain copies them from the ring's shadow only at E edges, so a beat
uses one set. Beat t uses the settings held after E(t) for its cut test, its
pairs and its drain decision. The counters count accepted records, arrivals
pruned by the cut, candidates pruned by a pair (window entries and arrivals)
and records sent. Their fields and access are given in the dgr interface
document, section Ring registers.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Domain
   * - clk
     - 1.25 ns
     - everything but the ring
   * - ring_clk
     - 10 ns
     - ring chain, settings shadow and the ring side of the handshakes

The two clocks are asynchronous. A signal that crosses is a toggle
through a two-flop synchronizer (``dgr_sync``) or data held stable while the
toggle that qualifies it crosses. Settings cross with the update toggle.
Counters cross back when the main domain echoes the capture toggle on the
snapshot toggle. The main domain asks for a settings copy with the reload
toggle.
In the functional mode clk must run at least 4 times as fast as ring_clk.
ring_clk may stop while no reset is in progress. Ring commands, captures and
the reload after a main reset then wait until it runs again.

Resets
======

rst_n and ring_rst_n are active low. Each is synchronized in its own domain
for both assertion and release by ``dgr_reset_sync``, two flops with no
asynchronous set or clear. Behind the synchronizer the reset is synchronous
and distributed through registers, so it is timed as data, and no scan flop
has an asynchronous reset. Both clocks must run for a reset to complete.
The main domain also synchronizes ring_rst_n on clk, through its own
``dgr_reset_sync``, so that it can tell when the ring's toggles have no
defined value.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Minimum length
     - Cleared
   * - rst_n
     - 8 clk cycles and 2 ring_clk cycles (16 clk cycles with the
       functional clocks)
     - window, bitmaps, queues, counters, pipeline, output buffers and the
       valid flag of the settings copy
   * - ring_rst_n
     - 8 ring_clk cycles
     - ring chain (to 0), shadow (to the defaults), ring toggles and the
       capture state

Main reset alone
----------------

Let F be the first clk edge that samples rst_n low. in_ready and out_valid
are registers forced low from F+2, so a transfer can still complete up to
edge F+2 and none completes after it. Counted from the fall of rst_n, F+2 is
the third clk edge, or the fourth when the first edge after the fall does not
sample the low level. Records transferred up to F+2 are lost with the rest of
the block's state. All other main registers take their reset values at F+3
and later.

A main reset keeps the ring's chain and shadow, so the settings are not lost.
While the main domain is in reset it follows the ring's toggles without
acting on them, holds its reload toggle at 0 and answers captures whose
snapshot is taken after F+3 with zero counters. At the first edge out of reset
(R+3, where R is the first edge that samples rst_n high) the reload toggle
flips to 1. The ring answers by flipping its update toggle over the unchanged
shadow, the main domain copies the shadow at the next E edge after the
synchronized toggle changes, and in_ready rises at the O edge after that copy.
The settings therefore always cross by a toggle, even when a ring update lands
during the release.

The beat phase restarts with every main reset. Let R be the first clk edge
that samples rst_n high. The accept edges are then R+4, R+6 and so on, and
in_ready is only ever high in a cycle that ends at one of them.

The minimum of 2 ring_clk cycles comes from the reload toggle. After an
earlier main reset the toggle is 1, and the reset holds it at 0 for as long
as rst_n is low. The ring must sample that 0 at least once, or it sees no
change when the toggle returns to 1 and in_ready never rises.

Ring reset alone
----------------

Let edge 1 be the first ring_clk edge that samples ring_rst_n high. The ring
is out of reset from edge 4. Commands at edges 1 to 3 are ignored, commands
from edge 4 on are accepted, and ring_out is 0 until then. In reset the chain
is 0, the shadow holds the defaults, the update and capture toggles are 0, no
capture is live, and the ring follows the main domain's reload and snapshot
toggles without acting on them. At edge 4 the ring flips its update toggle
once (the boot flip), so the main domain copies the defaults whatever the
toggle's earlier state. The counters and the traffic carry on, and in_ready
is not affected.

The main domain makes no settings copy while ring_rst_n is low. From the
third clk edge that samples ring_rst_n low to the second that samples it
high, it follows the synchronized update toggle without acting on it, as it
does in its own reset. Until the ring's reset has acted the toggle can hold
any value, and the reset entry itself would otherwise look like an update.
The main domain therefore keeps its settings through a ring reset and takes
the defaults from the boot flip alone. An update or a reload answer that the
ring makes at the ring_clk edges G to G+2 (G being the first that samples
ring_rst_n low) is not copied in RTL simulation. In silicon, one whose toggle
changes within one clk cycle of the fall can be. Run route_7 showed the fault
that this rule removes: with rst_n released 60 ns before ring_rst_n, the
check-xprop simulation found in_ready unknown from 27.5 ns to 120 ns, because
the main domain copied from the update toggle before the ring's reset had
cleared it.

Resets in test mode
-------------------

With test_mode = 1 each reset pin drives its domain's early reset directly,
past both flops of the synchronizer, so scan can control the resets. A
reset then forces in_ready and out_valid low at the first edge of the clock
that samples the pin low, and the other registers take their reset values at
the next edge. The minimum lengths are those of the functional mode. After a
shorter rst_n pulse in_ready can stay low until the next ring_update. The
release handshakes are the same as in the functional mode. The main domain's
copy of ring_rst_n is bypassed too, so it holds off settings copies only while
the pin is low. After a ring reset pulse of one ring_clk edge the ring clears
its update toggle once the pin is high again, so the main domain can copy the
defaults at that clear as well as at the boot flip. The same holds for any
pulse that ends within about two clk cycles after that clear, so in test mode
in_ready can rise while the ring is still in reset. The values copied are then
the reset defaults, never unknown ones.

A ring_rst_n pulse shorter than the minimum length can be seen by clk and
missed by ring_clk. The main domain then follows an update in flight without
copying it, and the ring does not reset, so that update is lost until the
next one. After any ring reset the host must repeat its last ring_update.

Both resets together
--------------------

When both domains are reset, either may leave reset first. A reload that the
ring sees while it is still in reset is absorbed, and the boot flip then
provides the copy. A boot flip that the main domain sees while it is still in
reset is absorbed, and the reload then provides it. in_ready rises after the
later of the two.

When rst_n is released first, the main domain makes no copy until ring_rst_n
has risen, so in_ready rises only at the O edge after the copy of the boot
flip. This holds whatever the ring held before its reset acted, for example
at power-up, when the ring's toggles, shadow and reset synchronizer start at
arbitrary values and the ring can flip its update toggle over an arbitrary
shadow. The main domain follows the toggle in that time and never copies
from it. When ring_rst_n is released first, the ring's boot flip comes while
the main domain is still in reset, and the reload provides the copy.

When both resets are asserted together, the main domain enters reset within
three clk cycles and clears its reload toggle, long before the ring's own
reset takes effect. The ring would answer that change over the shadow that
it still holds, and the main domain, once released, would start with the
pre-reset settings and change to the defaults in mid-traffic. To avoid this,
the ring ignores reload requests from G+2, the edge after its reset
synchronizer asserts and one edge before the rest of the ring enters reset.
The main domain then waits for the boot flip and starts with the defaults.
This holds when ring_rst_n falls no later than rst_n, or within one clk cycle
after it.

Ring protocol
=============

The ring is a chain of 235 bits on ring_clk. Bit 0 leaves first on ring_out,
which is the register of chain bit 0, and ring_in enters at bit 234. Bits
106:0 hold the settings and bits 234:107 the four counters. The host sends
commands as levels on ring_shift, ring_capture and ring_update, sampled at
ring_clk edges.

* ring_shift moves the chain by one bit.
* ring_update copies chain bits 106:0 to the shadow and flips the update
  toggle. The main domain copies the shadow at an E edge once the
  synchronized toggle has changed.
* ring_capture flips the capture toggle and makes the capture live, unless a
  capture is already outstanding. The main domain copies its counters into
  the snapshot and echoes the capture toggle on the snapshot toggle. When
  the echo arrives and the capture is still live, the ring loads the chain
  with the snapshot counters and the shadow.
* ring_shift or ring_update cancels a live capture, one accepted at the same
  edge included, so a capture answered after the host has moved the chain
  never overwrites it. The capture stays outstanding until its echo arrives.

The first edge that accepts commands after ring_rst_n rises is edge 4, as
given above. The command outcomes and latencies are given edge by edge in the
dgr interface document, section Ring.

Modes and scan
==============

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 15 15

   * - Mode
     - clk
     - ring_clk
     - scan_en
     - test_mode
   * - func
     - 1.25 ns
     - 10 ns
     - 0
     - 0
   * - shift
     - 10 ns
     - 10 ns
     - 1
     - 1

With test_mode at 1 and scan_en at 0 the logic works as in the func mode,
except that the reset pins bypass their synchronizers (Resets in test mode).
After the shift mode, both resets are applied before functional use.

The design has full scan with nine chains, eight on clk (scan_in and
scan_out bits 0 to 7) and one on ring_clk (bit 8). The flow replaces the
flops with SDFHx1_ASAP7_75t_R after synthesis and stitches the chains after
global placement. The clk flops are cut into eight strips of equal count from
west to east, and each chain runs north up the west half of its strip and
back down the east half, in bands of 12 flops, so that it starts and ends near
the south edge. The ring_clk flops form chain 8 in the same way. Each
synchronizer's first stage is followed on its chain by its own second stage,
so that the first stage feeds nothing but the next stage. Each chain ends on
a register with a synchronous reset, the nearest to the end of its strip, so
that scan_out holds a known value after reset in the func mode (where a strip
has none, the nearest from a chain of the same clock is taken). Every scan_in
port drives its chain through an input buffer placed at the port. The flow
writes the chain order to ``scan_chains.tsv`` beside its results.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Clock
     - Length
   * - 0 to 7
     - clk
     - 1,032 to 1,037 flops (8,266 in all) in run route_8
   * - 8
     - ring_clk
     - 355 flops

In the func mode scan_out shows the inverted state of the last register of
its chain. It is a test output and carries no function, but it is never
unknown after the minimum resets, so a top can leave it unconnected or chain
it on without X in its own simulation.

SDFHx1 has only a QN output, so each chain inverts the data at every flop.
After n shift cycles scan_out gives the bit shifted in n cycles earlier,
inverted when the chain length is odd. The scan ports stand in the RTL, with
scan_out tied to 0 until the chains are stitched.

Each clock gate is an ICGx1_ASAP7_75t_R behind ``dgr_icg`` (cloned as
ICGx3_ASAP7_75t_SL by the clock-tree stage), with its SE pin on scan_en, so
gated clocks run during shift. The lane registers, the bank write and SRAM
registers, the window columns, the output buffers, the ring chain, the shadow,
the settings and the snapshot are gated by their load enables. The SRAM chip
enables are held at 0 while scan_en is 1, so shifting cannot write the store.

Floorplan
=========

The outline is a rectangle of 1.25 to 1 (width to height), sized for a 48%
starting utilization. The utilization counts standard cells, scan flops
included, and macros over the core. The outline was fixed at RTL freeze from
the measured area of the scan netlist (``flow/outline.tcl``), and it joins the
specification's limits from then on. The core margins are 2.70 um east and
west and 2.16 um north and south, in the same ratio as the outline, so that
the die is 1.25 to 1 as well.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure at RTL freeze
   * - standard cells of the scan netlist, 8,619 flops as SDFHx1 included
     - 7,754.9 um2
   * - eight macros of 16.72 x 84 um
     - 11,235.8 um2
   * - core at 48% (18,990.7 um2 / 0.48), on the row and site grid
     - 222.48 x 177.93 um (39,585.9 um2, 47.97%)
   * - die
     - 227.88 x 182.25 um (41,531.1 um2)

The eight macros stand in one row along the north edge, banks 0 to 3 from
west to east. A macro has all its pins on one edge, with rd_out at one end,
wd_in in the middle, and addr_in, we_in, ce_in and clk at the other end. The
two macros of a bank face each other across a pin channel of about 10 um.
The west macro (macro 0) is placed R180 and the east macro (macro 1) MX, so
that clk, ce, we and addr face the logic to the south, wd_in runs up the
middle of the channel, and rd_out sits at the far end. The banks stand back
to back about 3 um apart. The row is 182.76 um wide (8 x 16.72 + 4 x 10 +
3 x 3) and leaves 19.9 um of core at each end. The macros block M1 to M4, so M5
to M7 run over them. The pin channels and the gaps between banks hold no
rows: the rows stop 5 um from each macro's side, so the channels carry wires
alone. The SRAM clock lead gives the macro inputs their hold time, so no hold
buffers are needed there, and cells in a channel would put clock leaves
behind the macros.

The bank controllers sit under their channels. The window columns and the
prune array fill the middle of the logic area below the macro row. The prune
array is placed as a grid of four arrival rows by W entry columns, with each
entry's flops beside its column. The input lanes sit along the west edge and
the output buffers along the east edge, lane 0 to the north on both. The flow
holds each lane's 256 output registers in the rows of their pins, and the
lane's out_valid, load and transfer count registers in the rows of its
out_ready pin, through global placement, and lets them go after it, so that
out_ready selects hold or take next to its pin (run route_12; in route_9 the
placer had left 163 of lane 0's output registers west of bank 0). The
write mux sits at the west edge, so each bank gets a 256-bit bus of its own. The
2,048 write and read data wires cross the die from west to east, about 1,024
across any vertical cut, on M4 in the logic area and M6 over the macros.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Pins
   * - west
     - in_valid, in_data, in_ready
   * - east
     - out_valid, out_data, out_ready
   * - south, near the center
     - clk, rst_n, ring_clk, ring_rst_n, the ring ports and the scan ports

Signals route on M1 to M7, and M8 and M9 carry power. The grid has M1 and M2
rails at the row pitch, sparse M5 and M6 straps, and a mesh on M7 to M9 with
the supply pins on M9. Over each macro, M5 straps tie its M4 rails into the
M6 straps. Every strap layer carries a VDD and VSS pair at each pitch.

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 40

   * - Layer
     - Direction
     - Width, spacing, pitch (um)
     - Place
   * - M1, M2
     - horizontal
     - 0.018, 0.252, 0.54
     - on the row boundaries
   * - M5
     - vertical
     - 0.12, 0.072, 10.8
     - over the logic; 5.4 um pitch over each macro
   * - M6
     - horizontal
     - 0.288, 0.096, 10.8
     - whole core
   * - M7
     - vertical
     - 0.544, 0.288, 21.6
     - whole core
   * - M8
     - horizontal
     - 1.6, 1.6, 12.5
     - a pair centred on each bump row and one midway between rows
   * - M9
     - vertical
     - 1.6, 1.6, 25
     - a pair centred on each bump column, pins at the die edge

The block is fed from the processor's bumps as the integration notes give
them (Power feed): a 25 um grid with VDD and VSS alternating, so each rail
has a bump every 50 um along a row or column. The grid script computes the
M8 and M9 offsets from the first bump and the core origin, so that each
16 um pad lies over its own M9 strap and an M8 crossing. M9 has 0.4 ohm a
square, so a pad that has to reach the next crossing along a 1.6 um strap
loses about 4 mV (run ir_1).

The static IR drop must stay within 3% of 0.7 V (21 mV) per rail, with 4 mW
per macro. On the sustained workload the block draws about 66 mW, 51 mW of
it in the macros (run route_7), or 94 mA per rail and about 3 mA a bump.
Three quarters of the current is drawn by the macro row, which covers a
quarter of the die, so the worst drop sits at the macro centres. There the
current climbs from the M4 rails through the M5 straps and runs along the
M6 straps to the nearest M7 strap. The M8 pitch is halved because M8 carries
no signals, and that took the worst drop from 2.1% to 1.7% (run ir_1).
Doubling the M9 straps gained only 0.02 points more, so M9 stays at 25 um.
The rest of the 3% is left to the processor's bumps and package, which are
not part of this analysis.

Clocking
========

clk enters at the south edge. Its tree aims at under 400 ps of insertion at
SS and 30 ps of spread between register arrivals, and it must meet the clock
slew bar of sign-off at every clock pin. The tree is built in three parts.

* Clock gates. The RTL has 25 gates, most of them for 188 to 284 registers
  spread over up to 185 um. Before the tree is built, each gate is cloned to
  ICGx3_ASAP7_75t_SL clones, each placed at the centre of its cluster. A
  gate's registers are split recursively across the longer side of their
  bounding box while a cluster holds more than 24 registers or spans more
  than 30 um (width plus height). Where the widest gap between registers
  along that side is 7.5 um or more, the cut is made at the gap, as long as
  each side keeps a quarter of the registers. On the route_8 placement this
  gives 318 clones. A clone of 24 registers carries about 11.5 fF of clock
  pins, and up to 30 um of span its output stays under 80 ps of slew at SS,
  about 10 ps inside the sign-off bar. The buffers that the tree builder puts
  below each clone stay in place, because its balance of the clone clock
  pins counts them. The clone clock pins are clustered by four within 30 um.
  In run route_8 the clusters were cut by count alone, two clones spanned
  320 um and their registers reached 568 ps of clock slew at SS.
* Register tree. The tree builder clocks the clone clock pins and the free
  registers from the clk port with BUFx12_ASAP7_75t_SL. SLVT buffers cut the
  insertion, and with it the part of the OCV derate that the common path does
  not remove. Their wires are estimated on M5, where the router puts the
  trunks.
* SRAM taps. The SRAM clock pins are taken off the clk net before the tree is
  built. Afterwards each bank's two pins get a BUFx12_ASAP7_75t_SL of their
  own in the bank's pin channel, about 3 um south of the macros. Its input is
  tapped into the tree of the nearest free leaf buffer, at the level whose
  lead over the register mean at FF comes closest to 30 ps. The flow tries
  each level from the leaf up to the port and prints the lead of each.

The SRAM lead has two bounds. The macro needs 50 ps of hold on its inputs, and
the lead gives the registers that drive them part of it. The read path to
the output buffers has the macro's clock-to-output of 218 ps (196 ps with the
early derate), less the register's hold time and the 8 ps of uncertainty, to
spend on the lead, so a lead of up to about 150 ps keeps its hold without
buffers. At FF the lead must be at least 10 ps. On the route_7 placement the
taps gave 22 to 34 ps at FF and 37 to 62 ps at SS.

ring_clk drives a small tree for the ring logic at the south edge, with its
own clock gates cloned the same way. Flops are RVT, clock buffers and gate
clones SLVT, and logic LVT. SLVT is used only where repair needs
it, and SLVT cells must stay at or below 25% of the instances.

In the func mode the sign-off constraints hold scan_en and test_mode at 0 by
case analysis, and the shift mode holds both at 1. The flow reads
``constraints/flow.sdc``, which frees scan_en and bounds it to half a test
period, so that one pass sizes and repairs the shift paths too, including
their hold at FF.

Timing budgets
==============

Timing is signed off at SS (0.63 V, 100 C) with 40 ps of setup uncertainty
and a 5% derate on cells and nets, and hold is also checked at FF with 8 ps
of uncertainty. The SRAM views are typical only, so they take a 10% derate
and the figures that rest on them are estimates. Port budgets count from the
mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget
   * - register to register
     - (1,250 - 40) / 1.05 = 1,152 ps, less about 110 ps of clock-to-Q and
       40 ps of setup, leaves about 1,000 ps of logic and wire
   * - compare cycle, O(t) to E(t+1)
     - about 500 ps for the fan-out of each descriptor to W + 3
       comparators, the stub match, the one-hot product select and the
       20-bit comparison
   * - update cycle, E(t+1) to O(t+1)
     - about 300 ps for the kill reduction, compaction, eviction and the
       queue and waiting updates
   * - in_valid and in_data (500 ps outside)
     - (1,250 - 500 - 40) / 1.05 = 676 ps, less setup, leaves about 630 ps
       from the pin to the lane register
   * - in_ready (500 ps outside)
     - 676 ps, less clock-to-Q, leaves about 565 ps from the register to the
       pin
   * - out_valid and out_data (625 ps outside)
     - (1,250 - 625 - 40) / 1.05 = 557 ps, less clock-to-Q, leaves about
       450 ps from the output buffer to the pin
   * - out_ready (625 ps outside)
     - 557 ps, less setup, leaves about 515 ps to the register enables and
       the hold select of out_data, and out_ready reaches no clock gate
   * - SRAM read
     - 218 ps typical, 240 ps derated, which leaves about 800 ps for the
       read data to reach the output buffer
   * - ring ports
     - half the ring period, 5,000 ps
   * - crossings
     - 1,250 ps, set with ``set_max_delay -ignore_clock_latency``, with a
       false path for hold

The prune loop (compare and update cycles) is its own path group, with no
multicycle or false path across it. The crossing bound of one clk period
holds because the held data is sampled no earlier than two clk cycles after
its toggle changes. In the shift mode each port has half the 10 ns shift
period.

Verification
============

The self-checking testbench (``tb/dgr_tb.sv``) plays the cases that the
reference model writes into ``tests/cases`` and checks every acceptance,
every transfer on the survivor lanes with its cycle, and the counters read
through the ring. You choose a run with ``+test=NAME``. Sign-off runs the
same bench on the RTL and on the netlists.

Reset tests
-----------

The table names the run and the trial that covers each reset case. F, R and
G are the edges of the section Resets. r is the ring_clk edge of a command,
c the first clk edge after it, and r1 the first ring_clk edge after R+3,
where the reload toggle flips. Every trial checks in_ready, out_valid and
ring_out in every cycle against that section, and plays a case afterwards,
whose transfers and counters must match the model exactly.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Case
     - Run and trial
     - What is checked
   * - rst_n alone in mid-traffic
     - reset_main, rst_n falling in the E and in the O cycle of a beat of
       reset_before; reset_both, rst_n alone in random traffic
     - no transfer after F+2, then reset_after or reset_order from the
       release
   * - ring_rst_n alone in mid-traffic
     - reset_ring, ring reset a quarter into reset_after; reset_both,
       ring_rst_n alone in random traffic
     - the case's transfers go on unchanged; in random traffic every lane is
       offered in every beat, and after a drain the counters equal the
       transfers at the ports since the last main reset
   * - access in the first cycle after rst_n ends
     - reset_both, rst_n alone, both release orders and power-on
     - reset_order holds a record on every lane across the release, and all
       four are accepted at the first accept edge
   * - access at the first ring edge after ring_rst_n ends
     - ring (shift from edge 1, capture and update at edges 3 and 4);
       reset_ring, capture at edge 4 in traffic; reset_both, capture at
       edge 4 in every release-order trial
     - edges 1 to 3 are ignored, edge 4 is taken, and ring_out is 0 from
       G+3 through edge 4
   * - rst_n at its minimum length alone, from a random state
     - reset_both, rst_n alone (16 clk cycles) after random traffic, ring
       shifts and captures
     - as above, and in_ready no earlier than the first toggle change
       after R and within 60 ns of R
   * - ring_rst_n at its minimum length alone, from a random state
     - reset_both, ring_rst_n alone (8 ring_clk cycles) after random
       traffic and random settings
     - settings read back as the defaults at edge 4, counters kept
   * - both resets at their minimum length, from a random state
     - reset_both, power-on from the simulator's start state, eight trials
       after random traffic and ring commands, and the trials with rst_n
       first by 6 ring cycles
     - in_ready rises exactly at the O edge after the first accept edge
       from c+2, with c after ring edge 4; the defaults are in force
   * - each reset released first
     - reset_both, rst_n first and ring_rst_n first by 3 and by 6 ring
       cycles, with the update toggle at 0 and at 1 before the resets
     - rst_n first as in the row above; ring_rst_n first, no rise before
       the first toggle change after R and within 60 ns of R; a capture at
       ring edge 4 reads the defaults and zero counters
   * - rst_n in each cycle of a beat
     - reset_main, E and O cycle trials
     - no transfer after F+2
   * - rst_n across a capture and its snapshot
     - reset_main, F from c-6 until F+3 is two cycles past the answer at
       r+3
     - the counts when the snapshot at c+2 is at F+3 or earlier, zero
       counters when it is later. The bench accepts either when F+3 is
       from c+2 to the answer at r+3.
   * - rst_n across an update
     - reset_main, F from c-6 to c+4, update from ALT_A to the defaults
     - reset_order runs under the new settings
   * - rst_n across a reload
     - reset_main, rst_n falling again at R+1 and every clk cycle up to
       the copy that answers the reload
     - in_ready bounds as for rst_n alone, reset_order afterwards
   * - ring_rst_n across a capture and its snapshot
     - reset_ring, G from r to r+5
     - the next capture reads the defaults and the counts
   * - ring_rst_n across an update
     - reset_ring, G from r-4 to r+3, update to ALT_A
     - reset_order runs under the defaults after the boot flip
   * - ring_rst_n across a reload
     - reset_ring, G from r1-2 to r1+4
     - in_ready after the boot flip when the ring ignores the reload,
       otherwise no earlier than the first toggle change; reset_order runs
       under the defaults
   * - test mode
     - reset_both, test_mode trials
     - in_ready rises after rst_n of the minimum length, and after an rst_n
       pulse over one E or one O edge it is low for 8 clk cycles and rises
       after a ring_update
   * - shift mode entered from traffic, then both resets
     - shift, four trials of random traffic with stalled survivor lanes and
       two full groups, one idle cycle, then 50 to 120 shift cycles with
       random scan_in that open the clock gates at A+2 or A+3 of the last
       group
     - no RTL assertion fires in the shift or before the resets act; after
       both resets at their minimum lengths ring_out is 0, a capture at ring
       edge 4 reads the defaults and zero counters, in_ready rises at the O
       edge after the copy, and reset_order and then random1 match the model

The random state of these trials is one that traffic and ring commands
reach. The simulator starts the sign-off runs with every register at 0,
except the run reset_both, which starts from random register contents
(``+verilator+rand+reset+2``). The netlist runs of sign-off start from random
values and from all ones.

The RTL assertions of the banks (free and waiting rows disjoint, no free
queue overflow, allocation of free rows only) check from the first main
reset after power-up. They stop while scan_en is 1 and start again at the
next main reset, because the registers hold no functional state in between.

Eviction to output latency
--------------------------

A survivor must be valid on its survivor lane within five cycles of its
eviction, with out_ready high. Eviction is not visible at the ports, so the
bench takes the eviction edge of every survivor from ``out.hex`` of the case
and counts the clk edges from there to the edge that ends the first cycle in
which the survivor is valid on its lane. The measurement needs no internal
signal and runs unchanged on a netlist. The workload run fails if any
survivor takes more than five cycles, or if its case holds out_ready low in
any cycle, and prints the share of survivors at each count.

The sign-off bench on the RTL of commit ea70ecd (bench of commit 6763615,
run test=workload) measured the following for all 5,135 survivors of the
workload.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Eviction to first valid cycle
     - Survivors
     - Share
   * - 4 cycles
     - 5,135
     - 100%

The least and the most are both 4 cycles, one less than the limit, as the
section Pipeline gives. The workload keeps every survivor lane ready, so no
survivor waits behind another, and the figure says nothing about latency
under backpressure.
