Release 1.0
===========

Release 1.0 is the routed database of run route_8 (RTL ea70ecd, flow
08a7676 to 274c1e9) at commit a5bf3b2. The block is not signed off: the
release run ends in SIGNOFF FAIL, on the slack, clocks and electrical misses
that stand in ``signoff/pending``. Closure had left them open, so the
release went ahead from the best routed database, as planned for that case.

How it was made
---------------

In the working checkout at commit 274c1e9, with the build folder kept
from the route_8 stages and every stage stamp valid (``make route`` kept all
seven), the ECO stage out of the default chain (``eco_2.rst``):

1. ``make gds`` ran finish and GDS on the routed database (8 minutes).
2. ``make views`` built every view and read each one back (10
   minutes). The SS and FF models agree with the block within 1% or 2 ps,
   and the port budgets hold on the FF model with the top at the block's
   insertion. On the SS model the budget of out_data[230] is missed, as in
   ``views_1.rst``, because of the same late clone as the output setup miss.
3. ``make record`` ran the whole sign-off run with ``--record`` (49
   minutes): SIGNOFF OPEN, 26 passed, slack, clocks and electrical open on
   the pending list. Its figures were committed in ``runs/signoff.csv`` with
   the pending rows brought up to date, as commit a5bf3b2.
4. In a clean checkout of a5bf3b2 with the same build folder,
   ``signoff run signoff/dgr.toml --release -j 8`` (43 minutes) and
   ``make checks``.

``make signoff`` was not called as one command. It would have run the
sign-off command once more without ``--record``, and ``--release`` cannot be
combined with ``--record`` (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``). Steps 1 to 4 are its
parts, with the record run in place of its plain run.

Verdict
-------

::

  SIGNOFF FAIL dgr (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels
  PASS  record       18 of 18 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Check
     - Release run
   * - slack
     - hold -14.0 ps at SS, -12.6 ps at TT, -16.0 ps at FF in func (inputs and
       scan paths), -32.8 ps in shift (reset pins); output setup -1.7 ps at
       out_data[230]
   * - clocks
     - register clock slew 392.6 ps at TT on 548 pins (bar 60 ps), port skew
       115.1 ps at SS on 18 of 2,089 port registers (bar 62.5 ps)
   * - electrical
     - 104 pins over 320 ps at SS, 33 at TT, 80 at FF, worst the clock pin of
       store[0].lane_out/skid_data[143] at 441 ps
   * - ir
     - VSS 1.72% (12 mV at clkbuf_3_7__f_clk), VDD 1.53% (10.7 mV at
       store[3].sram/macro0)
   * - power
     - 66.59 mW at TT on the workload run
   * - record
     - every figure within its bar of ``runs/signoff.csv``
   * - every other check
     - pass, or N/A for frozen, antenna, rebuilt and levels

The own checks (``make checks``) all passed on the same database:
check-scan (nine chains of 1,032 to 1,037 and 355 flops), check-xprop (no
unknown over 498 edges), check-outline, check-vt (SLVT 1.50% of 61,338 logic
cells), check-clock (SRAM lead at FF 15.2 ps at least; aims missed: 455.7 ps
latest insertion, 158.6 ps spread at SS) and check-prune (+273.3 ps over
1,576 endpoints, no exception).

Every failing item has its cause in ``signoff/pending``. The clock slew,
port skew and output setup misses come from clock-gate clones whose
registers span up to 320 um, and the hold misses from the hold repair
timing placement wires only. Run route_9 (``route_9.rst``) carries the fix of
both and was left at global routing.
