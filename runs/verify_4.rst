Proofs of the three surviving mutants
=====================================

The sign-off command's mutant check leaves three mutants that no bench run
catches. Run verify_2 read them as unreachable without a proof, and the
command's own equivalence proof gives up on each after about a minute. This
run proves all three equivalent to the original RTL at the block's ports,
under every input sequence of the functional mode, so no bench test was
added. The RTL, the bench and the sign-off configuration are unchanged.

You repeat the draw with::

  signoff run signoff/dgr.toml --only lock,design,bench,mutants -j 2 --out build/formal/mut

It ran on the RTL of commit 361832a and printed::

  PASS  bench        15 of 15 items passed, 516 s
  PASS  mutants      2 of 2 items passed, 953 s
        note: survivor 19 (all): rtl/dgr_window.sv:125: 'update_cycle & arrival_present[b]' stuck at 1 in 'update_cycle & arrival_present[b] & (arrival_cut[b] | arrival_kill[b])', in the logic of store[0].bank.free_valid
        note: survivor 99 (control): rtl/dgr_lane_in.sv:236: lane_in.drain inverted
        note: survivor 110 (control): rtl/dgr_bank.sv:324: phase_e stuck at 1 as the condition of 'end else if (phase_e) begin', in the logic of store[1].bank.slot_above

The draw caught 29 of 30 over all modules and 18 of 20 in control logic, with
one more proved equivalent by the command. You run the proofs with
``make formal``, outside CI.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change, as the mutated netlist of the draw has it
     - Outcome
     - Time
   * - 19
     - The free request of an arrival in window column 3 (the AND reads bit 3
       of ``arrival_present``) is ``arrival_cut | arrival_kill`` in every
       cycle.
     - equivalent, 1-induction passes
     - 51 s
   * - 99
     - Every read of the flop ``drain`` in ``dgr_lane_in`` is inverted,
       its hold path at E edges included, so it flips at each E edge.
     - equivalent, 1-induction passes
     - 224 s
   * - 110
     - ``slot_above`` of bank 1 also loads at O edges when ``issue`` is
       high.
     - equivalent, 1-induction passes
     - 65 s

The proofs ran on the RTL of commit ea70ecd. ``dgr_window.sv``,
``dgr_lane_in.sv`` and ``dgr_bank.sv`` are the same there as at 361832a,
so the mutants are the drawn ones. The whole ``make formal`` took 7 min
6 s from an empty ``build/formal``, on two solver processes, with the
build of the four miters included. SBY printed, for each of the three::

  summary: engine_0 (smtbmc yices) returned pass for basecase
  summary: engine_0 (smtbmc yices) returned pass for induction
  summary: successful proof by k-induction.
  DONE (PASS, rc=0)

Miter
-----

``formal/mutate.py`` writes a copy of the RTL with every module renamed
(``mut_dgr`` and so on) and the mutation applied as an exact text edit. An
edit whose original text is not found exactly once stops the build, so a
later RTL change cannot leave a mutant silently unapplied. The harness
``formal/dgr_miter.sv`` drives the original and the copy from the same
ports and asserts in every cycle that ``in_ready``, ``out_valid``,
``out_data``, ``ring_out`` and ``scan_out`` agree.

The functional mode is the only assumption. ``scan_en`` is held at 0 and
``test_mode`` at a constant that the solver picks, so both values are
covered. ``rst_n``, ``in_valid``, ``in_data``, ``out_ready`` and the ring
ports are free in every cycle. The proofs therefore need no valid/ready rule
and no minimum reset length, and they cover resets of any length at any
phase.

Two parts are cut out of the miter (``formal/miter.ys``):

- The ring is removed from both designs. Its outputs to the main domain
  (``settings``, ``settings_valid`` and chain bit 0) become free inputs
  that both designs share, and the harness asserts that its inputs
  (``accepted_count``, ``cut_count``, ``duplicate_count``, ``transfer``)
  agree. The main-domain flops of the ring, its reset synchronizers and
  the ring_clk domain go with it.
- The eight SRAM macros are removed. Their read data become free inputs
  shared by both designs, and the harness asserts that the chip enables
  agree, that address and write enable agree whenever the enable is high,
  and that the write data agree on every write.

Both cuts over-approximate. Equal inputs to the ring give equal outputs, and
equal SRAM accesses give equal contents and read data, and the free values
include the real ones, so a proof of the cut miter holds for the whole
block.

The clock gates are modelled as the kit's latch and AND, and
``formalff -declockgate`` turns each flop behind one into an enable flop on
``clk``. The script fails if a latch or a flop on ``ring_clk`` is left.
The RTL's own bank assertions are removed, since they are not what this run
proves.

Start and induction
-------------------

Every flop starts at 0, and ``sim`` then holds ``rst_n`` low for 12 clk
cycles and writes the state back as the initial state. Flops without a
reset keep an unknown value, which the solver chooses freely. The outputs
before the first reset are not defined by the specification, so the proofs
start after it.

A plain two-copy miter, with every flop pair asserted equal, did not finish
the induction step of mutant 19 in 30 minutes, because the solver has to
match two copies of the whole next-state logic. ``formal/merge.py``
therefore ties every flop of the mutant to its twin in the original, apart
from the flops that the mutation can move, and asserts that both next
states agree. If every assertion holds in every reachable state, the tied
flops never part, so the reduced miter stands for the whole one. Yosys then
merges the logic that the tied flops drive, and the solver sees one design
plus the cone of the mutation.

SBY runs smtbmc with Yices 2.7.0 at depth 1: the base case checks the
initial state, and the induction step shows that every state in which all
assertions hold leads only to such states. That is an unbounded proof, and
no bound needs to be justified. The widest adder in the miter is 18 bits
and none is 64 bits wide, so Yices may be used. The tools are Yosys 0.69
with ``read_slang`` and SBY 0.68.

Invariants of each mutant
-------------------------

Each mutant needs facts about the original that hold after reset, and the
harness asserts them, so the induction proves them too.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Flops left apart
     - Invariants
   * - 19
     - none
     - ``arrival_cut`` is never set without ``arrival_present``, and in
       every cycle that ends at an O edge ``arrival_kill`` is never set
       without it. The banks read the free request only in those cycles, so
       the mutated request is then the original one.
   * - 99
     - ``lane_in.drain`` and the mutant's flop, the window entries'
       data, each bank's ``new_row`` and ``sram_addr``
     - The mutant's flop equals the original flag after O edges and its
       inverse after E edges, or both are 0 over an empty window until the
       first O edge after a reset. Entry data agree for live entries,
       ``new_row`` whenever ``new_valid`` is high, and ``sram_addr``
       whenever the chip enable is high.
   * - 110
     - ``slot_above`` of bank 1
     - The two masks agree in every cycle that ends at an O edge, and
       where they differ the bank issues at the next E edge, which loads
       both. ``slot_above``, ``last_group`` and ``group_above`` follow
       ``last``. The rows held in ``early_after``, ``early_waiting`` and
       ``new_row`` are waiting, or are the row just picked while its read
       is in flight. ``out_valid`` of lane 1 implies a nonzero occupancy,
       and occupancy plus a read in flight never exceeds 2.

The entries of mutant 99 show why a reset of one cycle is harmless. A reset
that starts in an E-phase cycle updates the window with the inverted flag,
so the data of the entries that it empties can differ. Those rows reach the
banks only as an evicted row without ``new_valid`` and as a read address
with the chip enable low, and the next update clears them.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input and result
   * - the whole flow, as a bounded check from reset (task ``m28``, depth 24)
     - Mutant 28 of the draw, caught there by ``test=random +seed=1``
       (``keep[0]`` inverted in the evict term of column 1). SBY fails in 60 s at
       step 5 on the next state of ``store[1].bank.new_valid`` and
       ``store[1].bank.waiting``, ``DONE (FAIL, rc=2)``. ``make formal``
       passes only when this task fails.
   * - the two-copy miter without tied flops, by hand
     - Mutant 28 again, from ``miter.il`` with the unknown initial values
       set to 0 so that both copies start alike. The bounded check fails at
       step 7 on the chip enable of bank 1 (``dgr_miter.sv:103``), a read
       that the original does not make, after 5 min 41 s.
   * - the invariants of mutant 19
     - A first miter without them failed induction on
       ``store[3].bank.queue[7]``, the free queue that the mutant writes.
   * - the invariants of mutant 110
     - Without the occupancy bound, and then without ``last_group``
       following ``last``, induction failed on states that reset never
       reaches (an occupancy of 3, and a pick outside the waiting rows).
   * - ``formal/merge.py``
     - It stops on a flop with no twin that is not listed as left apart,
       on a pattern that matches no flop, and on a flop that is not a plain
       ``$dff``. Each was seen once while the flow was built.

Not covered
-----------

- The proofs hold ``scan_en`` at 0. Shift mode, in which every clock gate
  is open, was not examined.
- The ring is outside the miter, and its outputs are free in every cycle
  rather than changing only at a settings copy. This widens what is
  proved, but nothing of the ring itself is proved here.
- Mutant 19 is proved for column 3, the one that the draw mutated. The
  same change in columns 0 to 2 was not proved.
- The three mutants stay survivors in the sign-off command's count, because
  its own proof stops after about a minute. Both bars are met with them.
- The bench, coverage and gate-level runs were not repeated, since neither
  the RTL nor the bench changed.
