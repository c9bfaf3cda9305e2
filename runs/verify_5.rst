Bank checks through the shift mode
==================================

The three RTL assertions of each bank (``free_waiting_disjoint``,
``queue_no_overflow``, ``allocate_free_row``) were enabled by the main
reset alone. In the shift mode every clock gate is open and the registers
load whatever their logic presents, so the checks fired on legal input:
in the shift, in the cycles after it until the resets act, and at power-up
before the first reset. This run adds a bench run through the shift mode,
moves the checks' enable to a flag that only a main reset sets, and shows
that the synthesized netlist is unchanged.

The bench run
-------------

The run ``+test=shift +seed=1`` plays four trials. Each writes random
settings, runs 500 to 1,000 cycles of random traffic with one or two
survivor lanes stalled in every step of 100 cycles, and ends it with two
full groups (four fresh records, then a better duplicate of each). After
one idle cycle it sets scan_en and test_mode to 1 and moves clk to 10 ns, a
quarter period ahead of ring_clk, at A+2 (trials 0 and 2) or A+3 (trials 1
and 3) of the last group, and shifts random scan_in for 50 to 120 cycles
with both resets high. It then leaves the shift mode, applies both resets at
their minimum lengths and checks the release as the reset tests do. A case
checked against the model ends the run. The bench's own port checks are off
from the shift until the resets have acted.

On the RTL of commit ea70ecd, the sign-off bench (``signoff run
signoff/dgr.toml --only lock,design,bench``) failed it in the seventh shift
cycle of the first trial::

  shift trial 0: first shift edge at 3531.000 ns is A+2, A being the last accept edge
  shift trial 0: shift cycle 7, clk edge at 3591.000 ns, scan_in 1cf
  [3591000] %Error: dgr_bank.sv:358: Assertion failed in dgr_tb.dut.store[1].bank.free_waiting_disjoint: 'assert' failed.
  FAIL  bench        15 of 16 items passed, 439 s

In direct runs of the same binary over 16 seeds, every A+2 trial fired, in
shift cycles 5 to 11, and no A+3 trial did. The stimulus is therefore
directed at A+2: with fully random settings and traffic only 2 to 5 of 16
seeds fired.

The run reset_both now starts from random register contents
(``+verilator+rand+reset+2``). On ea70ecd it stopped at power-up with
seeds 1, 2 and 3::

  [1000] %Error: dgr_bank.sv:358: Assertion failed in dgr_tb.dut.store[1].bank.free_waiting_disjoint: 'assert' failed.

The mend
--------

A register at the top, ``checks_on``, starts at 0, is cleared while scan_en
is 1 and is set by the main reset. Each bank assertion holds only while it
is set, and reads it by the hierarchical name ``dgr.checks_on``. The
assertions are not synthesized, and ``checks_on`` drives nothing else, so
synthesis removes it.

Two other forms were synthesized first and gave other netlists, although
their logic is the same: a scan_en port on ``dgr_bank`` (55,068 cells in
the scan netlist against 54,748) and the checks moved out of the bank into
the top. The cause was not looked into further than that; either would
have needed a new layout. The form above keeps the bank's check block in
place.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - RTL ea70ecd
     - Mended RTL
   * - test=shift,seed=1
     - fails, free_waiting_disjoint in shift cycle 7
     - passes, in_ready rises at R+79 after each of the four shifts
   * - reset_both from random contents, seeds 1 to 3 (1 to 8 mended)
     - fails at 1 ns in each
     - passes in each
   * - Planted fault: the pick never clears its waiting bit
     - not run
     - free_waiting_disjoint fires at 2,543 ns in test=random, seed 1
   * - Scan netlist of the netlist stage, sha256 of ``1_2_yosys.v``
     - d6e91ef8...38becb
     - d6e91ef8...38becb, byte for byte the same

The planted fault was run once on a scratch copy of the mended RTL, to see
that the checks still act after the mend. The netlists were made by ``make
netlist`` from an empty build folder for each RTL.

``signoff run signoff/dgr.toml --only lock,design,bench,coverage,mutants``
on the mended RTL and the new bench::

  PASS  bench        16 of 16 items passed, 507 s
  PASS  coverage     3 of 3 items passed, 1108 s
  PASS  mutants      2 of 2 items passed, 780 s
        note: survivor 18 (all): rtl/dgr_window.sv:125: 'update_cycle & arrival_present[b]' stuck at 1 in 'update_cycle & arrival_present[b] & (arrival_cut[b] | arrival_kill[b])', in the logic of store[0].bank.free_valid
        note: survivor 99 (control): rtl/dgr_lane_in.sv:236: lane_in.drain inverted

Coverage is 421 of 421 lines and 125 of 125 branches, and the twelve runs
take 5.6 s of simulation together. The draw caught 29 of 30 over all modules and 19 of 20 in control logic,
with one more proved equivalent by the command. Survivors 18 and 99 are the
mutants 19 and 99 that ``make formal`` proves equivalent (verify_4.rst),
since the draw now numbers the first one 18. The third survivor of that
record, in ``slot_above`` of bank 1, is not in this draw.

The routed database of run route_14 comes from this same scan netlist, and
its record run compares it with the mended RTL (route_14.rst).
