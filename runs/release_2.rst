Release 1.1
===========

Release 1.1 is the routed database of run route_12 (RTL ea70ecd, flow
51e8822) at commit 2577602. It replaces release 1.0 (route_8,
``release_1.rst``) as the best routed database. The block is not signed
off: the release run ends in SIGNOFF FAIL, on one hold path at FF and 7
pins over the slew limit at SS, both in ``signoff/pending`` with their
causes.

How it was made
---------------

In the working checkout, ``make grt`` and then ``make route``, ``make
report-route``, ``make gds``, ``make views``, ``make record`` and ``make
checks`` built run route_12 from synthesis at flow commit 51e8822, every
stage rerun through the stage stamps (``route_12.rst``). The record run's
figures were committed in ``runs/signoff.csv`` with the pending rows, as
commit 2577602. Then, in a fresh clone of 2577602 next to the working
checkout, with the same build folder:

1. ``signoff run signoff/dgr.toml --release -j 8`` (40 minutes, while a CI
   rehearsal and a global-route trial shared the machine).
2. ``make checks``. Its output was lost with the build folder before it
   was written down, so no result of it is claimed here; the ``make
   checks`` of the route_12 record, on the same database, passed
   (``route_12.rst``).

``make signoff`` was not called as one command, for the reason given in
``release_1.rst``: it would run the sign-off command once more without
``--record``, and ``--release`` cannot be combined with ``--record``. The
build folder was not emptied first, so this is not the clean-checkout
``make signoff`` that sign-off asks for; every stage of it was rerun for
route_12 from the committed files, in the same session.

Verdict
-------

::

  PASS  lock         2 of 2 items passed, 0 s
  FAIL  electrical   7 of 13 items passed, 1217 s
          fail slew/func/SS: 7 pins over; worst store[0].lane_out/_2428_/A 0.3996 ns (at most 0.32), ...
  FAIL  slack        34 of 36 items passed, 1218 s
          fail hold/func/FF: -0.000878 ns (at least 0), scan_in[1] to store[0].bank/waiting[118]$_SDFF_PP0_/SI; 1 of 18532 endpoints miss, by 0.000878 ns in all
          fail hold/shift/FF: -0.000878 ns (at least 0), scan_in[1] to store[0].bank/waiting[118]$_SDFF_PP0_/SI; 1 of 18526 endpoints miss, by 0.000878 ns in all
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL dgr (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels

(the shift-mode and TT and FF slew lines, the same pins, are left out
above.) Every other check passes: lock, size, structure, design,
placement, crossings, lvs, grid, equiv, macros, bench, parasitics,
corners, coverage, rtl, power, routing, gatesim, ir, drc, mutants,
exceptions, clocks, constrained, sdc, goals and faults. Against release
1.0, setup (-1.7 ps at out_data[230]), the clock checks (register clock
slew 392.6 ps on 548 pins, port skew 115.1 ps) and most of hold and slew
(104 pins at SS) are closed.

The figures are those of the record run of route_12 (``route_12.rst``),
which the record check found within their bars.

Hand-off views
--------------

The views of release 1.1 are those that ``make views`` built from the
final database of route_12 and read back (``route_12.rst``): GDS, the LEF
abstract (2,095 ports), the netlists with and without supplies, SPEF, the
Liberty models at SS and FF each written in a session of its own, and the
SDC of both modes. The integration notes still give the figures of
release 1.0 in their body, except where a line names route_12.
