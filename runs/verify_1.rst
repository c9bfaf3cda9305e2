Testbench, mutants and the model at W = 8
=========================================

``signoff run signoff/dgr.toml --only lock,design,bench,mutants`` at commit
361832a, and the ring test of commit 929694a with ``--only
lock,design,bench``. All eleven runs pass::

  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        15 of 15 items passed, 162 s
  PASS  mutants      2 of 2 items passed, 368 s
  figures: bench_in_gsps=1.6 bench_out_gsps=1.6 bench_evict_latency_cycles=4

The bench took about 4 s of simulation for all runs (the rest is the
Verilator build). The mutants caught 26 of 30 drawn over all modules and 17
of 20 in control logic.

Earlier runs
------------

.. list-table::
   :header-rows: 1

   * - Commit
     - What failed
     - Cause and fix
   * - 58398fb (W = 16)
     - test=reset_both, 5 of 8 reset phases
     - The main reset cleared its reload toggle at F+3 and the ring
       answered before its own reset acted, so the block started with the
       pre-reset settings. The ring now ignores reload requests from the
       edge at which its reset synchronizer asserts (review row I1).
   * - 58398fb (W = 16)
     - mutants, 24 of 30
     - The reset bypass of test_mode and the beat phase after a release
       were never observed. The bench now checks that accept edges follow
       the release at R+4+2k, and runs a trial with test_mode = 1 in
       test=reset_both. A new case fills each bank in turn (stall_each).
   * - 361832a, first try
     - test=drain
     - drain_off leaves survivors in the window by design, and the next
       case's settings update started a drain before its reset. The bench
       now plays drain_off last.

Surviving mutants
-----------------

Each survivor of the last run was read against the RTL. None of them was
answered by a new test in this run, and they stay listed here.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reading
   * - dgr_bank.sv:71, a waiting bit stuck at 1 in the group search of
       bank 3
     - It changes the pick only when no waiting row lies at or below row 175
       and one lies above it but below the last pick. Rows are allocated
       lowest first and an occupied row is either in the window or waiting,
       so the state needs about 176 rows in flight at once in bank 3.
       stall_each fills bank 3 and did not reach it. No test found yet.
   * - dgr_ring.sv:154, the settings copy at O edges as well as E edges
     - A copy at an O edge would give one group the cut of the old settings
       and the share_min of the new. The bench accepts either settings near
       an update and plays quiet traffic there, so it cannot see the mix. A
       test needs two expected streams for one group. Not written yet.
   * - dgr_window.sv:125, an absent arrival's cut or kill flag frees its row
     - The pre-stage clears the cut flag of an absent arrival and the prune
       network kills only present ones, so the mutant looks equivalent. Not
       proved.
   * - dgr_lane_in.sv:191, offer during reset
     - settings_valid is 0 in reset, so offer stays 0. Looks equivalent, not
       proved.
   * - dgr_lane_in.sv:236 (control), drain flag reset value inverted
     - The flag is held for one beat after reset over an empty window. Looks
       equivalent, not proved.
   * - dgr_bank.sv:324 (control), pick registers loaded at every edge
     - Not analysed yet.
