First synthesis at W = 16
=========================

The first synthesis of the whole RTL (as it stood just before commit 58398fb,
which added a small reset fix in dgr_ring) ran the flow's synthesis
stage with the settings of ``flow/config.mk`` at that commit: hierarchical
synthesis, ``-noabc``, no adder map, LVT logic and RVT flops, DFFHQx4 barred.
Cells were counted by module with Yosys ``stat`` before scan replacement.

.. list-table:: Cells by unit at W = 16, against the plan
   :header-rows: 1

   * - Unit
     - Plan
     - Synthesized
   * - dgr_prune
     - 20,000
     - 24,226
   * - dgr_window
     - 4,500
     - 8,159
   * - dgr_lane_in
     - 5,000
     - 8,132
   * - dgr_bank (four)
     - 14,000
     - 20,340
   * - dgr_lane_out (four)
     - 3,000
     - 6,664
   * - dgr_ring
     - 2,500
     - 2,596
   * - top, synchronizers, clock gates, macros
     -
     - 88
   * - total
     - 51,000
     - 70,205

The prune network came to about 350 cells per pair (70 pairs), against the
230 of the plan, because ``-noabc`` maps the one-hot product selects and
the comparators gate by gate. About a third of the mapped cells are
inverters, since the only flip-flop without DFFHQx4 has just a QN output.
The banks are the largest overrun: three row decoders on the free bitmap,
two on the waiting bitmap and two 256-bit searches cost about 5,100 cells a
bank. A draft of the bank before the decoders were shared gave 7,900 cells
a bank and 81,845 cells in all.

Choice of W
-----------

One step of four in W moves about 16 pairs of 350 cells and four window
entries of about 550 cells, so about 8,000 cells. That gives about 62,000
cells at W = 12 and about 54,000 at W = 8. W = 8 comes nearest to 50,000
and is taken (commit 361832a); its synthesis gave 53,427 cells
(runs/place_1.rst). The requirements accept 8 to 24.

At W = 8 a bank that is full would leave three banks, and the window rule
would hold for only six records. The lanes therefore hold every in_ready
low while any bank is full (FULL_BANKS_ALLOWED = 0 in ``dgr_pkg``), so the
rule never holds for fewer than 8 records. The reference model's global
window comparison at W = 8 (case workload, ghost phase) gives 53 duplicates
among 3,000 arrivals that a global window of the 8 most recent live
candidates would catch and the column window misses.

Not done in this run: synthesis with ABC mapping, which gave about 60,000
cells at W = 16 in a per-module estimate outside the flow, was not tried in
the flow. It would move every figure above, but not the choice of W.
