=============
dgr interface
=============

The dgr block takes track candidates on four input lanes at the west edge
and sends survivors on four survivor lanes at the east edge. A control ring
on its own clock, the clocks, the resets and the scan ports are on the south
edge. This document gives what you see at these ports and in the ring
registers. The record format, the prune rules and the store are given in the
dgr specification, and its beat notation is used here. Beat t has the accept
edge E(t) and then the edge O(t), and E(t+1) follows two clk cycles after
E(t).

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 18 30 8

   * - Port
     - Dir
     - Width
     - Clock
     - Budget in func
     - Edge
   * - clk
     - in
     - 1
     - clock, 1.25 ns
     -
     - south
   * - rst_n
     - in
     - 1
     - clk
     - 625 ps, synchronized inside
     - south
   * - ring_clk
     - in
     - 1
     - clock, 10 ns
     -
     - south
   * - ring_rst_n
     - in
     - 1
     - ring_clk
     - 5,000 ps, synchronized inside
     - south
   * - in_valid
     - in
     - 4
     - clk
     - 500 ps
     - west
   * - in_data
     - in
     - 1024
     - clk
     - 500 ps
     - west
   * - in_ready
     - out
     - 4
     - clk
     - 500 ps
     - west
   * - out_valid
     - out
     - 4
     - clk
     - 625 ps
     - east
   * - out_data
     - out
     - 1024
     - clk
     - 625 ps
     - east
   * - out_ready
     - in
     - 4
     - clk
     - 625 ps
     - east
   * - ring_in, ring_shift, ring_capture, ring_update
     - in
     - 1 each
     - ring_clk
     - 5,000 ps
     - south
   * - ring_out
     - out
     - 1
     - ring_clk
     - 5,000 ps
     - south
   * - scan_en, test_mode
     - in
     - 1 each
     - static in func
     - 625 ps
     - south
   * - scan_in, scan_out
     - in, out
     - 9, 9
     - clk for bits 0 to 7, ring_clk for bit 8
     - 625 ps on clk, 5,000 ps on ring_clk
     - south

Lane i of in_data and out_data is bits 256i+255 to 256i. The budget is the
input or output delay outside the block, counted from the mean clock arrival
at the registers. In the shift mode (both clocks at 10 ns, scan_en and
test_mode at 1) every port has a budget of 5,000 ps. Inputs are driven by
BUFx4_ASAP7_75t_R. Outputs carry 4 fF, except out_valid and out_data, which
carry 10 fF. scan_out is tied to 0 until the flow stitches the chains, and
chain i runs from scan_in[i] to scan_out[i].

Input lanes
===========

in_ready is a register that is high only in the accept cycle of a beat, the
cycle that ends at an E edge. A transfer on lane i happens at E(t) when
in_valid[i] and in_ready[i] are both high at that edge, and the record on
in_data lane i is then accepted into group t.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Edge
     - in_ready[i] after the edge
     - At the edge
   * - O(t-1)
     - 1 when lane i is offered in beat t
     - no transfer
   * - E(t)
     - 0
     - transfer when in_valid[i] and in_ready[i] are high
   * - O(t)
     - 1 when lane i is offered in beat t+1
     - no transfer

The lanes offered in beat t depend on the number k of banks that are full
for that beat. All four are offered when k is 0. At W = 8, none is offered
when k is 1 or more, so that the window rule never covers fewer than 8
records. At W of 12 or more (FULL_BANKS_ALLOWED = 1), all but lane rot are
offered when k is 1 and none when k is 2 or more; rot starts at 0 and
advances by one after each beat with k = 1. No lane is offered while the block is in reset or
before it has copied its settings after a main reset.

The block samples in_valid only at E edges. It places no rule on in_valid or
in_data between accept edges, and a lane that is valid at an O edge, or at
an E edge with in_ready low, transfers nothing. Any in_valid that is high at
an E edge stops the drain, whether or not the lane is ready.

Survivor lanes
==============

Survivor lane b carries the survivors of bank b, in the bank's send order
and in the input record format. out_valid and out_data are registers. A
transfer on lane b happens at any clk edge, E or O, at which out_valid[b]
and out_ready[b] are both high. Once out_valid[b] is high it stays high, and
out_data stays unchanged, until the transfer. out_ready goes only to
register enables and to the hold select of the out_data register, never to a
clock gate, so it can change at any edge within its budget.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step for a survivor evicted at the update of group t
   * - O(t+1)
     - The survivor is evicted from the window and its row marked waiting.
   * - E(t+2)
     - The bank picks the row.
   * - O(t+2)
     - The SRAM reads the row.
   * - E(t+3)
     - The output buffer captures the record, and out_valid[b] is high
       after this edge.
   * - O(t+3)
     - The earliest transfer, 4 cycles after the eviction.

Each lane has a two-entry output buffer. A load (at E edges only) and a
transfer at the same edge both take effect, and records leave in the order
they were loaded. While the lane stalls the bank stops picking once the
buffer and the read in flight would fill it, and the survivors wait in the
store. With a backlog the lane can transfer at both edges of a beat.

Ring registers
==============

The ring chain has 235 bits. A read is a capture followed by shifts, and a
write is 235 shifts followed by ring_update. Settings are read back through
the shadow, and counter fields written by shifting are ignored by
ring_update.

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 22 26

   * - Bits
     - Field
     - Chain reset
     - Setting default
     - Access
   * - 2:0
     - share_min
     - 0
     - 4
     - read and write
   * - 10:3
     - drain_idle (beats)
     - 0
     - 32
     - read and write
   * - 26:11
     - cut0, unsigned 12.4
     - 0
     - 0xFFFF
     - read and write
   * - 42:27
     - cut1
     - 0
     - 0xFFFF
     - read and write
   * - 58:43
     - cut2
     - 0
     - 0xFFFF
     - read and write
   * - 74:59
     - cut3
     - 0
     - 0xFFFF
     - read and write
   * - 90:75
     - cut4
     - 0
     - 0xFFFF
     - read and write
   * - 106:91
     - cut5
     - 0
     - 0xFFFF
     - read and write
   * - 138:107
     - accepted count
     - 0
     -
     - read only
   * - 170:139
     - cut count
     - 0
     -
     - read only
   * - 202:171
     - duplicate count
     - 0
     -
     - read only
   * - 234:203
     - sent count
     - 0
     -
     - read only

share_min 0 makes every pair a duplicate, and share_min 7 makes none.
drain_idle 0 disables the drain. The counters are 32 bits wide and wrap.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Counter
     - Counts
   * - accepted
     - transfers on the input lanes
   * - cut
     - arrivals pruned by the cut
   * - duplicate
     - candidates pruned by a pair, window entries and arrivals
   * - sent
     - transfers on the survivor lanes

Only a main reset clears the counters. Once the window has drained and every
survivor has been sent, accepted equals cut plus duplicate plus sent. A
snapshot taken at clk edge S counts the records accepted at E edges up to
S-4, with the cut and duplicate prunes of their beats, and the transfers on
the survivor lanes at edges up to S-2. A capture gives exact counts when no
transfer or prune happens from 8 clk cycles before its ring_capture edge
until its answer.

Ring
====

The host drives ring_in, ring_shift, ring_capture and ring_update as levels
that the ring samples at ring_clk edges. ring_out is the register of chain
bit 0. Bit 0 leaves first, and a bit presented on ring_in at the k-th of 235
shifts ends in chain bit k-1.

Commands
--------

At each ring_clk edge from edge 4 after ring_rst_n rises, the ring applies
these rules with the values sampled at that edge.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Command or event
     - Effect at the edge
   * - ring_shift
     - The chain shifts by one bit, ring_in entering at bit 234.
   * - ring_update
     - The shadow takes chain bits 106:0 as they were before the edge, and
       the update toggle flips.
   * - ring_capture
     - When no capture is outstanding, the capture toggle flips and the
       capture is live. Otherwise the command is ignored.
   * - ring_shift or ring_update
     - A live capture is cancelled, one accepted at the same edge included.
   * - answer
     - A capture is outstanding while the capture toggle differs from the
       synchronized snapshot toggle. It is answered at the edge after the
       synchronized snapshot toggle changes to the capture toggle's value.
       When the capture is live and neither ring_shift nor ring_update is
       high, the chain takes the snapshot counters in bits 234:107 and the
       shadow in bits 106:0. The capture is then no longer live.
   * - reload
     - At the edge after the synchronized reload toggle changes, the update
       toggle flips and the shadow is unchanged.
   * - boot flip
     - At edge 4 after ring_rst_n rises the update toggle flips once.

At one edge the update toggle flips at most once, whatever combination of
ring_update, reload and boot flip meets there.

Timing
------

With the functional clocks, a capture accepted at ring_clk edge r is answered
at edge r+3. The main domain takes the snapshot at the second clk edge after
the first clk edge that follows r, or one clk edge later in silicon. At the
slowest allowed clk (4 times ring_clk) the answer comes at r+3 or r+4. Hold
ring_shift and ring_update low at edges r+1 to r+3 (to r+4 at the slowest
clk), or the capture is cancelled. ring_out shows chain bit 0 after the
answer edge, and you read the chain by shifting from the next edge. A new
capture is accepted from the answer edge on.

For an update at ring_clk edge r, let c be the first clk edge after r. In
RTL simulation the main domain copies the shadow at the first E edge from
c+2 on. In silicon the synchronizer can delay the copy by one clk cycle, so
the first beat with the new settings can be one beat later. Beats whose E
edge comes before c+2 use the old settings. After a main reset the reload
works the same way, and in_ready rises at the O edge after the copy, no
later than 9 clk cycles plus 4 ring_clk cycles after the release edge R,
which is under 60 ns with the functional clocks.

With clk at the functional 1.25 ns, updates may come at consecutive ring_clk
edges. With clk at less than 6 times the ring_clk frequency, keep at least
two ring_clk cycles between updates, because the main domain may otherwise
copy the shadow while the next update changes it.

Resets
======

Each reset pin is synchronized in its own domain for assertion and release.
The minimum lengths are 8 clk cycles and 2 ring_clk cycles for rst_n, and 8
ring_clk cycles for ring_rst_n, with both clocks running. With test_mode at
1 the synchronizer is bypassed and every step below comes two edges earlier.
The minimum lengths stay the same.

Main reset
----------

F is the first clk edge that samples rst_n low, and R the first that samples
it high again.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - clk edge
     - Effect
   * - F
     - The first synchronizer flop takes the reset.
   * - F+1
     - The synchronized reset is high.
   * - F+2
     - in_ready and out_valid are registered low. This is the last edge at
       which a transfer can complete. The distributed reset is high.
   * - F+3 and later
     - Every other main register holds its reset value. The main domain
       follows the ring's toggles without acting on them, holds the reload
       toggle at 0, and answers captures whose snapshot is taken after F+3
       with zero counters.
   * - R
     - The first synchronizer flop releases the reset.
   * - R+1
     - The synchronized reset is low.
   * - R+2
     - in_ready and out_valid are no longer forced low, and they stay low.
       The distributed reset is low.
   * - R+3
     - First edge out of reset. The reload toggle flips to 1.
   * - later
     - The ring flips its update toggle, and the main domain copies the
       shadow at an E edge. in_ready rises at the next O edge, and the first
       transfer can complete at the E edge after it.

A main reset leaves the ring's chain, shadow and commands alone. A ring
update made while the main domain is in reset reaches the main domain
through the reload.

Ring reset
----------

G is the first ring_clk edge that samples ring_rst_n low. Edge 1 is the first
that samples it high again.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ring_clk edge
     - Effect
   * - G to G+2
     - Commands still take effect.
   * - G+3 and later
     - The chain is 0 (ring_out 0), the shadow holds the defaults, the update
       and capture toggles are 0, and no capture is live. Commands are
       ignored.
   * - 1 to 3
     - Commands are ignored.
   * - 4
     - First edge out of reset. Commands are accepted, and the boot flip
       makes the main domain copy the defaults.

A ring reset alone leaves the traffic, the counters and in_ready alone. The
main domain keeps its settings while ring_rst_n is low and takes the
defaults after the boot flip. From the third clk edge that samples
ring_rst_n low to the second that samples it high it makes no settings copy,
so an update that the ring makes at G to G+2 is not copied in RTL
simulation. In silicon, one whose toggle changes within one clk cycle of the
fall can be. When rst_n is released while ring_rst_n is still low, in_ready
rises only after the copy of the boot flip.

Power-up
--------

Without a clock no register is reset. in_ready, out_valid and ring_out are
unknown until the edges F+2 and G+3 of the first reset, so the neighbouring
engines and the host must ignore them until rst_n has been low for 3 clk
cycles and ring_rst_n for 4 ring_clk cycles.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - two arrivals for one bank
     - Cannot happen. A bank takes at most one record per group.
   * - in_valid high at an O edge, or at an E edge with in_ready low
     - No transfer. At an E edge it clears the idle count.
   * - transfer at F+2 on any lane
     - The transfer completes, and the record is lost with the block's
       state.
   * - output buffer load and transfer at one E edge
     - Both take effect, first in first out.
   * - queue pop and send free at one E edge
     - Both free bits are set and free_count rises by 2. They never name
       the same row.
   * - allocation and free of one row
     - Cannot meet. Allocations are at O edges and frees at E edges. A row
       freed at E edge e is allocated no earlier than O edge e+3.
   * - several pruned rows of one bank in one beat
     - Pushed at the update, window entries oldest first and then the
       arrival, and freed one per E edge from the next E edge on.
   * - prune and eviction of one entry
     - The entry is pruned and never evicted.
   * - free and waiting on one row
     - Cannot happen, and an assertion checks it.
   * - drain beat and an offered record
     - Cannot meet. A record offered at E(t) makes beat t a normal beat.
   * - ring_shift and ring_update at one edge
     - Both take effect. The shadow takes the chain before the shift, and a
       live capture is cancelled.
   * - ring_capture while a capture is outstanding
     - Ignored.
   * - ring_capture with ring_shift or ring_update at one edge
     - The capture is accepted but not live, so its answer leaves the chain
       alone. Further captures are ignored until it is answered.
   * - answer with ring_shift or ring_update at one edge
     - The chain is not loaded, and the command takes effect.
   * - answer with a new ring_capture at one edge
     - The chain takes the answer, and the new capture is accepted and
       live.
   * - reload, ring_update and boot flip at one edge
     - The update toggle flips once. With ring_update the shadow takes the
       chain.
   * - settings copy near a group
     - No beat mixes settings. Beat t uses the settings held after E(t)
       for its cut test, its pairs and its drain decision.
   * - capture outstanding at a main reset, or made during one
     - Answered, and the settings fields read back the shadow. The counter
       fields hold the counters at the snapshot edge: the counts from before
       the reset when that edge is F+3 or earlier, and zero when it is
       later. A main reset leaves the snapshot register alone.
   * - capture outstanding at a ring reset
     - Dropped. The chain is 0 after the reset.
