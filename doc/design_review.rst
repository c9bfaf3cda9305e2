=================
dgr design review
=================

The plan of the dgr block was reviewed before any design work, from the
requirements and the plan alone. Three reviews each hunted one kind of fault
(ordinary operation, limits and mode changes, budgets), and a second review
later worked four more cases (R1 to R4) through the plan. Each finding below
held for the plan, and its fix is part of the dgr specification. A row stays
open until its test or run has passed.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 24 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - O1
     - With lane i writing bank (beat + i) mod 4, one lane active every
       second beat uses two banks and a diagonal lane pattern uses one, so
       the window holds 8 or 4 records.
     - high
     - A bank pointer that advances by the number of records accepted, so
       any four consecutive records use four banks.
     - test=review (cases o1_single, o1_diagonal)
     - passed
   * - O2
     - When the next four arrivals of a bank survive and the rest are
       pruned, a candidate leaves its column while nine older entries stay,
       and its ghost arriving next survives.
     - high
     - The window rule is stated in arrival order (at least the next W
       records), because a global window cannot keep the output latency.
     - the model's global-window count over the ghost phase
       (model/gen_cases.py, case workload), and the figure in the dgr
       specification, Window depth
     - 53 of 3,000 arrivals at W = 8
   * - O3
     - A full column whose oldest entry is pruned while a survivor joins
       would free that entry's row and also mark it waiting, so a record is
       sent twice or a reused row is sent.
     - medium
     - A column evicts only when its live entries after prunes plus the
       joiner exceed W/4, and a pruned entry is never evicted.
     - test=review (case o3_pruned_oldest) and the free-and-waiting
       assertion in dgr_bank
     - passed
   * - O4
     - Three duplicates with (dof, chi) of (2, 5.0), (0, 0) and (2, 1.0)
       and rising tags prune each other in a cycle, so none survives.
     - medium
     - A dof-0 candidate loses to any candidate with dof above 0, and two
       dof-0 candidates are ordered by tag.
     - test=edges (case dof_zero_triple)
     - passed
   * - L1
     - The synchronous reset reached in_ready one or more cycles after rst_n
       fell, so the upstream retired records that the reset then dropped.
     - high
     - in_ready and out_valid are forced low by the synchronized reset, and
       no transfer completes after a fixed edge (refined by R1).
     - test=reset_main
     - passed
   * - L2
     - After an even number of updates a ring reset leaves the update toggle
       at 0 with no change, so the main domain keeps old settings while the
       ring reads back defaults, and the counter handshake fails alike.
     - high
     - The ring flips the update toggle once after its reset, each side
       follows the other's synchronized toggle during its reset, and the
       snapshot toggle echoes the capture toggle.
     - test=reset_ring
     - passed
   * - L3
     - Released from its reset, the main domain copied the shadow with no
       toggle event while a ring update landed, took a mixed cut and pruned
       a whole layer.
     - high
     - The main domain copies only on a toggle event, asks for the copy
       with a reload toggle, and raises in_ready only after it.
     - test=reset_main (ring update in each ring cycle around the release)
     - passed
   * - L4
     - A host that shifts from the first ring_clk edge after ring_rst_n
       rises loses the bits given before the ring leaves reset, so the
       fields land shifted.
     - medium
     - Commands are accepted from edge 4 after the release, and ring_out is
       0 until then.
     - test=ring (access at edge 4 and at edge 3)
     - passed
   * - L5
     - A long downstream stall fills the store, the block refuses records,
       and the idle count drains the window while a record waits upstream,
       so a duplicate across the stall survives.
     - medium
     - A beat counts as idle only when no lane presents in_valid and the
       block offers.
     - test=drain (case drain_stall)
     - passed
   * - B1
     - Five or six frees per bank per beat on every bitmap row and a
       1,024-bit write mux beside the banks bring the design to about 54,000
       cells and 1,792 wires across the last cut.
     - high
     - The write mux moves to the west edge, pruned rows are freed through
       a short queue in each bank, and the unit budgets are restated.
     - the first synthesis run record, runs/synth_w16.rst
     - run; banks still 1.4 times the restated budget
   * - B2
     - Two general 16 x 4 products per pair bring the prune network to about
       28,700 cells.
     - medium
     - Each product is a one-hot select among 0, 2chi, 4chi, 6chi and 8chi,
       with 3chi computed once per candidate.
     - the first synthesis run record, runs/synth_w16.rst
     - run; about 350 cells a pair with -noabc
   * - B3
     - With the macros in R0 the SRAM control pins sit 84 um from the logic,
       and the longer clock leg and its slew make hold fail on about 1,100
       SRAM inputs at FF.
     - medium
     - The macros are flipped so those pins face the logic, the clock branch
       ends in a buffer near the pins, and the lead is at least 10 ps at FF.
     - the clock-tree stage
     - open, the stage is not run in this release
   * - B4
     - Without the xp cells the cells take about 7,200 um2, so the core at
       48% is about 219 x 175 um rather than 214 x 171 um.
     - medium
     - The figures are restated, and the outline is fixed from the measured
       synthesis area at RTL freeze.
     - the floorplan stage of the first placement run, runs/place_1.rst
     - run
   * - R1
     - in_ready and out_valid fell with the asynchronously asserted reset
       inside the setup window of the neighbours' flops, which could then
       see half a transfer or go metastable.
     - high
     - Both resets are synchronized for assertion and release, in_ready and
       out_valid are registers forced low from the edge F+2, and the rest of
       the block is reset after that edge.
     - test=reset_main (transfers after rst_n falls), and the dgr
       specification, Resets
     - passed
   * - R2
     - With three banks full every record goes to column 0, so a candidate
       is evicted four records later and its duplicate five records later
       survives, below the required depth of 8.
     - high
     - The pointer moves only when records are accepted, and every in_ready
       is held low while more banks are full than FULL_BANKS_ALLOWED (two or
       more at W of 12 and above, one or more at W = 8), so the window rule
       never holds for fewer than 8 records.
     - test=stalls (case full_two)
     - passed
   * - R3
     - A capture made during a main reset was either answered over a
       half-shifted chain after the release or swallowed, so that the next
       capture hung or took a stale snapshot.
     - medium
     - The main domain echoes the capture toggle on the snapshot toggle
       during its reset, and ring_shift or ring_update cancels a live
       capture.
     - test=reset_main (capture during a main reset) and test=ring (capture
       cancelled by ring_shift, and by ring_update)
     - passed
   * - R4
     - The row that a later duplicate takes after a beat of prunes, and so
       the survivor of an equal-product pair and the send order, depended on
       free-queue timing that the plan left open.
     - medium
     - The push order, one pop per E edge, the priority against send frees
       and the first allocation edge of a freed row are fixed.
     - test=review (case queue_tie) and the model's free-queue tests
     - passed
   * - I1
     - Found by the testbench: with both resets asserted together, the main
       reset clears its reload toggle within three clk cycles, the ring
       answers that change over the old shadow before its own reset acts,
       and the block starts with the pre-reset settings.
     - high
     - The ring ignores reload requests from the edge at which its reset
       synchronizer asserts, one edge before the rest of the ring resets.
     - test=reset_both
     - passed
   * - I2
     - Found when W was set to 8: with one bank full the lanes would run on
       three banks and the window rule would hold for 6 records, below the
       required 8.
     - high
     - FULL_BANKS_ALLOWED is 0 at W = 8, so any full bank holds every
       in_ready low.
     - test=stalls (cases full_two, stall_each)
     - passed
   * - I3
     - Found in run route_7 at SS: out_ready[0] reached the enable of the
       clock gate of lane 0's out_data register, whose clock pin is about
       200 ps ahead of the register and which needs 95 ps of setup, so the
       path missed by 12.2 ps within the 625 ps output budget.
     - medium
     - The gate opens on a load or a full buffer, from registered state
       alone, and out_ready selects between holding and taking a record in
       the data path of out_data. Every transfer is as before, but out_data
       can change while out_valid is low during a main reset (R5).
     - test=stalls, test=workload and the other bench runs; timing in run
       route_8
     - open
   * - I4
     - Found by check-xprop on the netlist of run route_7: with rst_n
       released 60 ns before ring_rst_n, the main domain compared its copy
       of the update toggle with a toggle that the ring's reset had not yet
       cleared. Any change of that toggle, the reset entry included, made a
       settings copy, so in_ready could rise before the ring left reset.
     - high
     - The main domain synchronizes ring_rst_n on clk and makes no settings
       copy while it is low, following the toggle instead, so in_ready rises
       only after the copy of the boot flip.
     - test=reset_both (power-on and both release orders, update toggle at
       0 and at 1), test=reset_ring (ring reset in each ring cycle of a
       reload) and check-xprop on a Yosys netlist of the RTL
     - passed
   * - R5
     - Independent review of the change of I3: with out_valid at 1,
       out_ready at 0 and a record in the skid register, a main reset forces
       out_valid low at F+2 while the occupancy clears only at F+3, so at
       F+3 the gate opens and out_data takes the skid record where it used
       to hold. A comparison of the old and new buffer over 200,000 random
       cycles found 403 such differences, all with out_valid low.
     - low
     - No transfer is affected, and out_data carries no meaning while
       out_valid is low. The fix, a gate enable of load or a full buffer
       with out_valid high, is left for a change that takes a new layout
       run anyway, because it changes the netlist.
     - review simulation only
     - open
   * - R6
     - Independent review of the change of I4: a ring_rst_n pulse of 2.7 ns
       seen by clk and by no ring_clk edge, just after an update, makes the
       main domain follow the update without copying it, and the ring does
       not reset, so the update is lost.
     - low
     - The pulse is below the minimum length. The Resets section now says
       that such a pulse can drop an update in flight and that the host
       repeats its last ring_update after any ring reset.
     - review simulation only
     - passed (specification)
   * - R7
     - Independent review of the change of I4 in test mode: with the update
       toggle at 1 and ring_rst_n released half a ns after the second ring
       edge, the main domain copies the cleared toggle and in_ready rises
       one ring cycle before the ring leaves reset.
     - low
     - The values copied are the reset defaults. The section on resets in
       test mode now states this case.
     - review simulation only
     - passed (specification)

Rows marked passed refer to the testbench runs of ``signoff run
signoff/dgr.toml --only lock,design,bench`` at the commit that sets W = 8,
and to the model's tests. B3 stays open until the clock tree is built. I4
passed at the commit that brings in its fix.

The review also corrected budget figures that broke no check, and the dgr
specification uses the corrected ones. A group near a settings update may
see either the old or the new settings, and the testbench accepts either for
the beats inside that window.
