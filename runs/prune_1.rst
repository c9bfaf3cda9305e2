Prune loop report on run route_7
================================

The specification asks for the prune loop as its own path group, met at SS,
with no multicycle or false path across it. check-prune (``make
check-prune``) now reports it from the final database at SS in the func mode,
with the flow's SPEF and ``constraints/func.sdc``. It reads the group's
registers from the ``group_path -name prune_loop`` line of the SDC, and it
fails when any of these holds:

* the group is missing, or its register list is empty, or no path is timed
  in it;
* its worst setup slack is negative;
* a set_false_path, set_multicycle_path, set_max_delay or set_min_delay
  names a loop register or clock in its -from and -to lists, or a pin of the
  loop's cone in each of its -through lists;
* a set_disable_timing cuts an arc that the loop reaches, or an arc of a
  loop register;
* a register input that the loop reaches is not timed in the group, or a
  path of the group is not a plain setup check captured one period after
  launch.

The last two look at the timer rather than at the SDC, so they also catch an
exception that the SDC reading misses.

Result on route_7
-----------------

The run used the script of commit 744af3b::

  make check-prune CHECK_RESULTS=build/route_7/results/asap7/dgr/base CHECKS=build/handoff/checks

It took 85 s on one core and printed::

  check-prune: prune_loop runs from 828 to 828 registers
  check-prune: 8 exceptions read, 0 touch prune_loop
  check-prune: 0 arcs disabled by the constraints in prune_loop
  check-prune: 1566 register inputs in the loop's reach, 40544 pins in its cone
  check-prune: 1566 endpoints timed, 0 reached but untimed, 0 not one-cycle setup checks
  check-prune: worst path window/entry[288]$_DFF_P_/QN to prune/arrival_loses_q[11]$_SDFF_PP0_/D, slack +302.5 ps, arrival 1282.0 ps, 30 points
  check-prune: PASS prune_loop setup at SS: worst +302.5 ps, total 0.0 ps over 1566 endpoints, 0 failing; 0 exceptions touch it, 0 arcs disabled, 0 inputs untimed or not one-cycle

The eight exceptions of the func SDC are the bounds and hold false paths of
the two reset pins and of the crossings between clk and ring_clk. The 1,566
endpoints are every register input that the loop reaches. The worst path runs
from a window entry of column 1 through the compare to a pair result, and it
ends as follows (``worst.rpt``)::

  -40.0 1588.2   clock uncertainty
   34.4 1622.6   clock reconvergence pessimism
  -38.0 1584.6   library setup time
        1584.6   data required time
       -1282.0   data arrival time
          302.5   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit 79741ba)
     - After (commit 744af3b)
   * - worst slack, endpoints
     - +302.5 ps over 1,566
     - +302.5 ps over 1,566
   * - total negative slack
     - not reported
     - 0.0 ps
   * - exceptions read, touching
     - 8, 0
     - 8, 0
   * - disabled arcs in the loop
     - not read
     - 0
   * - inputs reached but untimed, paths not one-cycle
     - not checked
     - 0, 0

Bad inputs
----------

Each bad SDC is ``constraints/func.sdc`` with one change, written into
``build/handoff/prune`` and run as above with ``CHECK_SDC`` pointing at it.
The multicycle copy comes from ``checks/faults/prune_multicycle.py``, which
is also the planted fault of the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Change
     - Result line
   * - ``set_multicycle_path 2 -setup -from $loop -to $loop``
     - FAIL, worst +1552.5 ps; 1 exception touches it, 1566 inputs not
       one-cycle
   * - ``set_disable_timing [get_cells prune/_19754_]``
     - FAIL, 2 arcs disabled (prune/_19754_ A and B to Y); the worst slack
       rose to +326.5 ps
   * - ``set_max_delay 2000 -through [get_pins prune/_19754_/Y]``
     - FAIL, 1 exception touches it
   * - clk period 900 ps
     - FAIL, worst -47.5 ps, total -112.7 ps, 5 failing
   * - loop register filter that matches nothing
     - FAIL, group_path prune_loop has an empty -from list

Weaknesses
----------

* The set_max_delay through one compare gate is seen in the SDC alone. The
  timer still takes the worst path of each endpoint, which that exception
  does not reach, so the timer's own test passes it.
* Only the four exception commands, group_path and set_disable_timing are
  read. Case analysis is not judged, since the func mode holds scan_en and
  test_mode at 0 by design. A command issued through OpenSTA's internal
  procedures rather than by its SDC name would not be recorded.
* Hold on the loop is not reported. Sign-off's slack check covers it.
