Coverage and the surviving mutants
==================================

The RTL is that of commit 361832a at W = 8, unchanged in this run. Only the
testbench and its cases changed. Coverage was measured with::

  signoff run signoff/dgr.toml --only lock,design,bench,coverage -j 4 --out build/signoff/cov

and the mutants with::

  signoff run signoff/dgr.toml --only lock,design,bench,mutants -j 4 --out build/signoff/mut

The figures before come from the same two commands on the unchanged bench,
the mutants with ``--out build/signoff/mut0``. Coverage
already met its bar before the new tests, and still does::

  PASS  coverage     3 of 3 items passed, 416 s
        note: 1 points in constant functions, or in code that constants switch off, are not counted

``coverage/uncovered.txt`` is empty in both runs, so no ``[[coverage.exclude]]``
entry is needed. The eleven runs took 3.8 s of simulation together, against
3.3 s before.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Lines covered
     - 410 of 410 (100%)
     - 410 of 410 (100%)
   * - Branches covered
     - 121 of 121 (100%)
     - 121 of 121 (100%)
   * - Mutants caught, all modules (bar 85%)
     - 26 of 30
     - 29 of 30
   * - Mutants caught, control logic (bar 70%)
     - 18 of 20, and 1 proved equivalent
     - 18 of 20, and 1 proved equivalent

The draw is the same 50 mutants in both runs, because the RTL did not
change. The mutants run printed::

  PASS  bench        15 of 15 items passed, 256 s
  PASS  mutants      2 of 2 items passed, 703 s
        note: survivor 19 (all): rtl/dgr_window.sv:125: 'update_cycle & arrival_present[b]' stuck at 1 ...
        note: survivor 99 (control): rtl/dgr_lane_in.sv:236: lane_in.drain inverted
        note: survivor 110 (control): rtl/dgr_bank.sv:324: phase_e stuck at 1 as the condition of ...

New tests
---------

Three survivors of run verify_1 could be reached from the ports, and each
has a test now. Each test fails on a copy of the RTL that carries the
mutant, and passes on the RTL.

``dgr_ring.sv:154``, the settings copy at O edges as well as E edges. The
bench releases ``rst_n`` at a fixed phase of ``ring_clk``, and with the
functional clocks a ring period spans exactly eight clk cycles. The
synchronized update toggle therefore always arrived just ahead of an E edge,
where the mutant copies at the same edge. The ring run now plays the new
case ``copy_edge`` twice, the second time after a reset that is one cycle
longer, so that the toggle arrives ahead of an O edge. Every group around
the copy holds a record between the two cuts and pairs that share three
stubs, which duplicate under the new ``share_min`` of 2 but not under the
old one of 4. The bench accepts the stream of ``copy_edge`` (copy at E(40))
or that of ``copy_edge_late`` (copy at E(41)), and the generator checks that
an early copy, or a copy that mixes the old cut with the new ``share_min``,
matches neither. With the mutant::

  copy_edge: ring_update at 54333.500 ns, synchronized toggle ahead of an O edge, copy due at E(40)
  BENCH FAIL at 54346.250 ns: copy_edge lane 1 cycle 87: transfer 0 of a434a986... fits neither
  the copy at beat 40 nor at beat 41

``dgr_lane_in.sv:191``, ``offer`` without ``~rst``. With ``test_mode`` at 1 a
pulse on ``rst_n`` over one clk edge is a full reset. When that edge is an
accept edge, ``rst`` is high in the next cycle while ``settings_valid`` has
not cleared yet, and the mutant raises ``in_ready`` at F+1. The reset_both
run now ends with such a pulse over an accept edge and over an O edge, and
checks that ``in_ready`` stays low until the next settings copy::

  BENCH FAIL at 35533.750 ns: test_mode: in_ready 1111 at F+1 after a pulse over one accept edge,
  expected 0000

``dgr_bank.sv:71``, a group flag of the lowest-waiting search stuck at 1. It
matters only when no waiting row lies above the last pick and every waiting
row lies above the stuck group, which needs a waiting row high in the bank
behind the send pointer. The new case ``pick_high`` in the stalls run fills
every bank to row 244 with the survivor lanes stalled, lets the send pointer
climb while each sent row is taken again, and cuts one group, so that its
rows come free and are taken again below two later survivors. With no
further survivors the send pointer then passes these rows. The lanes stall
with two records in each output buffer, one group of survivors evicts the
held entries at row 241, and the pick after the release comes from the
lowest-waiting search in every bank. With the mutant, bank 3 reads row 160
and sends a stale record::

  BENCH FAIL at 22190.000 ns: pick_high lane 3: transfer at cycle 1473 of 3fa42acc..., expected
  out.hex word 1955 at cycle 1473: fe372641...

Survivors that no input reaches
-------------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no input reaches it
   * - ``dgr_window.sv:125``, ``update_cycle & arrival_present[b]`` stuck
       at 1 in the free request of the arrival
     - ``arrival_cut`` and ``arrival_present`` load together at O edges, and
       the cut flag of a bank is an OR over the lanes that select the bank,
       so it is never set without the present flag. ``arrival_kill`` comes
       from pair registers loaded at E edges from ``arrival_valid``, which
       includes the present flag, and the present flag does not change
       until the next O edge. At O edges the request is therefore
       unchanged. At E edges the bank reads no free request, since its
       queue writes, tail and count move only at O edges.
   * - ``dgr_lane_in.sv:236``, the register ``drain`` inverted
     - The mutant inverts every read of the flag and its hold path, so the
       flag flips at each E edge and reads right in every cycle that ends
       at an O edge, where the window uses it. Only the reset value reads
       1. The window columns clear at the same reset edges, and the first
       edge after the release is an O edge that loads ``drain_next``, so
       the flag only meets an empty window.
   * - ``dgr_bank.sv:324``, ``phase_e`` stuck at 1 in the load enable of
       ``slot_above``
     - An O-edge load needs ``issue`` at that O edge. The picked row is
       then a row that was waiting after the previous O edge. If it differs
       from the row picked at the E edge before, it is still waiting, so
       the next E edge sees a waiting row, an output buffer no fuller and
       the same read in flight, and issues too, which loads
       ``slot_above`` again. When it is the same row, ``slot_above`` does
       not change. In between, ``slot_above`` feeds only ``early_after``,
       which loads at O edges, so the wrong value is never used.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
   * - a transfer fits neither expected stream of ``copy_edge``
     - RTL with the settings copy at O edges
   * - ``in_ready`` low after a one-edge reset in ``test_mode``
     - RTL with ``offer`` not gated by ``rst``
   * - ``pick_high`` transfers
     - RTL with a stuck group flag in the lowest-waiting search of bank 3
   * - ``copy_edge_late`` accepts every record in the beat of ``copy_edge``
     - ``in.hex`` of ``copy_edge_late`` with one accept beat changed
   * - some ``copy_edge`` trial has the toggle ahead of an O edge
     - a bench that plays only the first trial

One run with coverage and mutants together, as CI would make it, passed the
same way in 897 s with ``-j 4`` on a shared machine (``--only
lock,design,bench,coverage,mutants --out build/signoff/mut_ci``).

Not run
-------

Gate-level simulation, the netlist runs of the bench and ``make ci`` were
not run. The three survivors above rest on the readings in the table, and
no proof tool confirmed them. The model's tests pass (``make model``, 77
tests).
