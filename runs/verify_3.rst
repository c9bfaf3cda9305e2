Reset order, resets across the ring handshakes, and the eviction latency
=========================================================================

The four-state check of run route_7 found in_ready unknown after a power-up
with rst_n released 60 ns before ring_rst_n. The bench had no test that could
see this in two-state simulation: the both-resets trials of reset_both
accepted an in_ready rise as early as the ring's reset entry, because the
bench took the ring's answer to the entry as a legal copy. The specification
says that in_ready rises after the later of the two releases, so the bench
now holds that rule and adds the missing reset tests. The table of reset
tests is in the specification, section Verification.

Bench of commit 6763615 with the case reset_order of commit 373a6d3. The
sign-off runs were made on the RTL of commit ea70ecd::

  signoff run signoff/dgr.toml --only lock,design,bench -j 2 --out build/bench/bench
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 6 s
  PASS  bench        15 of 15 items passed, 486 s
  figures: bench_in_gsps=1.6 bench_out_gsps=1.6 bench_evict_latency_cycles=4

  signoff run signoff/dgr.toml --only lock,design,bench,coverage -j 2 --out build/bench/cov
  PASS  bench        15 of 15 items passed, 956 s
  PASS  coverage     3 of 3 items passed, 959 s
        note: 1 points in constant functions, or in code that constants switch off, are not counted

Coverage stays at 415 of 415 lines and 122 of 122 branches, and
``coverage/uncovered.txt`` is empty. The rtl/ folder of the checkout changed
several times during this work, so the runs on the earlier RTL commits below
were made with the bench built by the Verilator command line of sign-off
against the RTL of each commit, copied out of git.

New tests
---------

reset_both now starts with power-on (both resets from time 0, rst_n released
6 ring cycles before ring_rst_n) and holds the new rule in its eight earlier
trials. Eight new trials release each reset first, by 3 and by 6 ring cycles,
after random traffic, ring shifts and captures, with the update toggle left
at 0 or at 1 by one or two updates after a ring reset. The first records of
the new case reset_order are held on every lane across the releases, and
every lane must transfer at the first accept edge. Two more trials reset each
domain alone at its minimum length in random traffic. A ring reset alone must
leave every lane offered in every beat, and after a drain the counters must
equal the transfers counted at the ports.

reset_main sweeps rst_n over every clk cycle of a capture (29 points), of an
update (11 points) and of a reload (31 points). reset_ring sweeps ring_rst_n
over every ring cycle of an update (8 points) and of a reload (7 points). The
sweep of a ring reset across a capture was already in reset_ring.

The workload now prints the eviction latency of every survivor, counted to
its first cycle valid on its lane, and fails if its case ever holds
out_ready low.

Results by RTL commit
---------------------

On the RTL of e7f23d0, which has the reset logic of the frozen RTL, reset_both
fails and the ten other runs pass::

  BENCH FAIL at 5870.000 ns: reset_both trial 0: in_ready rose at edge R+15, before ring edge 4
  at 5353.500 ns and its copy (due at R+79)
  BENCH FAIL at 71318.500 ns: rst_n first by 6 ring cycles, update toggle 1, capture at ring edge 4:
  accepted counter 103, expected 0
  BENCH FAIL at 71318.500 ns: rst_n first by 6 ring cycles, update toggle 1: in_ready rose at edge
  R+15, before ring edge 4 at 68923.500 ns and its copy (due at R+79)
  BENCH FAIL: 8 failed checks

The failing trials are exactly those in which the update toggle was 1 when
the ring's reset cleared it after rst_n had risen. The main domain took the
clear for an update, copied and raised in_ready while the ring was still in
reset, and the capture made at ring edge 4 already counted 103 accepted
records. With rst_n first by
only 3 ring cycles the clear comes while the main domain is still in reset,
and those trials pass. Commit 0c6b06c holds off settings copies in the main
domain while ring_rst_n is low, and every run passes on it and on ea70ecd.

.. list-table::
   :header-rows: 1

   * - Bench on the RTL of
     - e7f23d0
     - 0c6b06c
     - ea70ecd
   * - Runs passed, registers starting at 0
     - 10 of 11 (reset_both, 8 failed checks)
     - 11 of 11
     - 11 of 11 (sign-off, 15 of 15 items)
   * - Power-up in reset_both, random register start, 8 seeds
     - 4 of 8 (seeds 3, 4, 6 and 7 fail)
     - 8 of 8
     - 8 of 8
   * - All runs, random register start
     - 10 of 11 for seeds 3 and 8
     - 11 of 11 for each of 8 seeds
     - 11 of 11 for each of 8 seeds

The 11 runs take 7.4 s of CPU time and 590 us of simulated time on ea70ecd,
against 4.1 s and 303 us in a sign-off bench run at commit 23f5500, before
the new tests.

The random register starts used ``+verilator+rand+reset+2
+verilator+seed+N +verilator+noassert`` on the binary built by the command
line of sign-off. A failing power-up reads::

  BENCH FAIL at 2508.500 ns: power-on: in_ready rose at edge R+7, before ring edge 4 at 113.500 ns
  and its copy (due at R+79)

Eviction to output latency
--------------------------

run test=workload, RTL ea70ecd::

  workload: eviction to first valid cycle on the survivor lane, 5135 survivors, least 4, most 4 cycles
  workload:   4 cycles  5135 survivors  100.00%

The eviction edges come from the model's ``out.hex``, since eviction is not
visible at the ports, so the same lines come out of a netlist run with no
mapping of internal signals.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
   * - in_ready after the copy of the boot flip; zero counters at ring
       edge 4
     - RTL of e7f23d0 (above)
   * - every lane offered in every beat through a ring reset alone
     - RTL copy in which a settings copy toggles the settings valid flag
       instead of setting it
   * - capture across rst_n gives zeros or the counts; counters at ring
       edge 4 and after the drain match the ports; ring_out 0 in ring reset
     - RTL copy in which rst_n keeps the counters and ring_rst_n keeps the
       chain
   * - latency above 5 cycles
     - workload ``out.hex`` with one eviction edge moved 2 cycles earlier
       (least 4, most 6)
   * - out_ready held high in the workload
     - workload ``ready.hex`` with 0xE in cycle 0

Weaknesses and what was not run
-------------------------------

- The sign-off RTL runs start with every register at 0, so only the manual
  runs above start from random register contents. A run entry with
  ``+verilator+rand+reset+2`` in ``design.json`` would bring that into
  sign-off, and it also needs ``+verilator+noassert``, because the
  assertions of ``dgr_bank`` are gated by the distributed reset, which is
  itself a register, and they fire at the first clk edge of a random start.
- With ring_rst_n released first by 3 ring cycles, the boot flip comes 5 ns
  after rst_n rises and provides the copy (in_ready at R+7). The
  specification's section Both resets together says that the boot flip
  comes while the main domain is still in reset, which holds only for gaps
  of more than about 3.5 ring cycles. The bench checks only a lower bound
  and the 60 ns limit there.
- With rst_n falling from c-1 to c+22 the capture was answered with the
  pre-reset counts (for example 101 0 0 101 at c+0), although the specification lists the snapshot among the
  state that rst_n clears. The specification allows either answer while the
  reset meets the handshake, so the bench cannot tell whether the snapshot
  is cleared.
- No test checks that the main domain keeps its settings while ring_rst_n is
  low. The ring reset in mid-traffic runs with the default settings on both
  sides, and the ring reset sweeps check only the settings after the boot
  flip.
- The latency is measured without backpressure only, and it rests on the
  model's eviction edges.
- The check after a release with rst_n first expects the RTL's exact cycle.
  In silicon the synchronizer can add one clk cycle, which a netlist
  simulation without delays does not show.
- Mutants, the netlist runs of the bench and ``make ci`` were not run.
