Clock-gate clusters cut by span
===============================

The clone step of the clock tree cuts each gate's registers by count alone,
so a group whose registers are scattered gives clones whose loads spread
over much of the core. On the placement of run route_8 two clones of
``store[0].lane_out`` spanned 320 um (width plus height), and with the flow
as committed the register arrivals at SS spread over 193.7 ps. These trials
cut the clusters by span as well, keep the buffers that the tree builder
puts below each clone, and cluster the clone clock pins more tightly. Every
figure here comes from the clock-tree stage on the route_8 placement. None
of the trials was routed.

How the trials ran
------------------

Each trial ran the stage ``do-4_1_cts`` of ORFS at four threads on the placed
database of run route_8 (``3_place.odb`` and ``3_place.sdc``, RTL ea70ecd),
with the flow files of commit 46da7d6 (unchanged since 08a7676) and working
copies of the two tree hooks given as ``PRE_CTS_TCL`` and ``POST_CTS_TCL`` on
the command line. The copy of the post-tree hook measured the tree after the
SRAM taps and before timing repair. Arrivals are at SS with propagated clocks
on placement parasitics, midway between early and late as sign-off's port
budgets count them, over the clk registers (SRAMs left out). The spread is
the latest minus the earliest of them. The latest arrival in the table is the
late, derated one. The span of a clone is the width plus the height of its
registers' bounding box. Setup is the worst slack at the end of the setup
repair after the tree, and the hold buffers are those of the repair after
it.

The baseline reproduced the route_8 stage exactly (the same taps, SRAM leads,
4,237 hold buffers and the same -48.7 ps on
``store[0].lane_out/out_data[150]``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Clones (on clk)
     - Widest clone (um)
     - Free registers (ps)
     - Gated registers (ps)
     - Spread (ps)
     - Latest (ps)
     - SRAM lead FF / SS (ps)
     - Hold buffers
     - Setup (ps)
   * - base: route_8 flow, cut by count, buffers below clones taken out
     - 242 (227)
     - 320.2
     - 336.3 to 363.5, mean 344.8
     - 290.4 to 484.1, mean 321.1
     - 193.7
     - 515.0
     - 30.5 to 37.8 / 50.8 to 72.9
     - 4,237
     - -48.7
   * - span30: cut by count and 30 um of span
     - 318 (300)
     - 29.4
     - 299.1 to 326.2, mean 307.6
     - 242.7 to 328.2, mean 290.2
     - 85.4
     - 349.4
     - 34.2 to 43.4 / 55.4 to 69.8
     - 4,568
     - -63.5
   * - keep30: span30, buffers below clones kept
     - 318 (300)
     - 29.4
     - 299.1 to 326.2, mean 307.6
     - 273.2 to 335.8, mean 312.0
     - 62.7
     - 358.0
     - 19.9 to 31.1 / 32.1 to 47.8
     - 4,589
     - -69.2
   * - macro30: keep30, clone clock pins clustered within 30 um
     - 318 (300)
     - 29.4
     - 281.2 to 308.3, mean 289.7
     - 271.3 to 323.2, mean 293.9
     - 51.9
     - 344.2
     - 24.7 to 38.7 / 36.0 to 58.4
     - 3,352
     - -60.8

The spread aim of 30 ps is missed in every trial. The insertion aim (under
400 ps) is met from span30 on, and the SRAM lead at FF stays above 10 ps in
all of them.

Span limit
----------

A clone of 24 registers carries about 11.5 fF of clock pins (0.48 fF each for
SDFHx1 at TT). The ICGx3 output slews at about 3.3 ps/fF at SS, so the wire
decides whether a clone stays under the sign-off clock slew bar of 60 ps at
TT, which is about 89 ps at SS for this cell. The baseline's clones, grouped
by span, gave these slews at SS with no buffers below them:

.. list-table::
   :header-rows: 1

   * - Span (um)
     - Clones
     - Clock slew at SS, worst (ps)
     - Clone clock pin to latest register (ps)
   * - under 20
     - 156
     - 72.2
     - 32 to 46
   * - 20 to 30
     - 32
     - 79.9
     - 39 to 46
   * - 30 to 40
     - 13
     - 87.1
     - 41 to 50
   * - 40 to 50
     - 6
     - 92.3
     - 49 to 53
   * - over 50
     - 20
     - 567.7
     - 47 to 245

Up to 30 um a clone keeps about 10 ps of margin to the bar, and its delay
from its clock pin to its latest register stays within 32 to 46 ps, so the
limit was set to 30 um. A cluster is cut
again while it holds more than 24 registers or spans more than 30 um. It is
cut across its longer side by count, except where its widest gap between
registers is 7.5 um or more (a quarter of the limit), which marks a scattered
group. It is then cut at that gap, as long as each side keeps a quarter of
the registers. The cut raises the clones from 242 to 318, and 71 of the 300
on clk hold fewer than 12 registers.

Cause of what is left
---------------------

In the baseline the widest clones carried the whole tail. The two
``store[0].lane_out`` clones of 320 um gave arrivals up to 484 ps and a slew
of 568 ps at SS. Without them (span30) the spread fell to 85.4 ps, but the
gated registers arrived 17 ps ahead of the free ones on average. The tree
builder balances each clone's clock pin against the subtree that it builds
below the clone, and adds delay buffers to the branches (five in series at
the root of the register tree in the baseline, and more on some clone
branches). Taking the subtrees out afterwards removed a different delay from
each branch. Keeping them (keep30) brought the means together (307.6 and
312.0 ps) and the spread to 62.7 ps.

The clone clock pins form a macro tree of their own, clustered by four within
168 um by default. In keep30 its stage from a leaf buffer to the clone clock
pins took 19.9 to 62.8 ps, and at a cluster diameter of 30 um (macro30) 19.8
to 35.4 ps, which took the spread to 51.9 ps. The measurement of macro30
shows where the rest comes from::

  measure: tree clone clock pins 214.3 to 302.1, mean 237.0 (n 300) ps
  measure: tree feeding buffers at depth 5, inputs 184.6 to 206.2, mean 194.7 (n 51) ps
  measure: tree feeding buffers at depth 6, inputs 205.0 to 225.0, mean 215.0 (n 36) ps
  measure: tree feeding buffers at depth 8, inputs 253.4 to 271.4, mean 265.0 (n 10) ps
  measure: tree 263 free leaf buffers, inputs 257.9 to 278.1, mean 263.6 (n 263) ps
  measure: tree leaf input to register 23.1 to 30.5, mean 26.2 (n 2995) ps

Two parts remain:

* The register tree alone spreads the free registers over 27 ps: 20 ps at the
  inputs of its 263 leaf buffers, which the H-tree does not balance more
  closely, and 7 ps from a leaf to its registers.
* The clone clock pins sit 5 to 9 buffers deep and arrive over 88 ps. The
  subtrees below the clones make up most of that, but the gated registers
  still spread over 52 ps, because the tree builder balances the clone
  branches against its own estimate of each subtree, not against the
  arrivals at the registers.

Setup after the tree grew worse in each trial, on the same endpoint
(``store[0].lane_out/out_data[150]``, the path from out_ready of row I3 of
the design review), from -48.7 to -60.8 ps in macro30. Its cause was not
traced. The first thing to look at is the capture clock of that register
against the register mean, which the port budgets count from. The hold
buffers rose to 4,568 and 4,589 in span30 and keep30, and fell to 3,352 in
macro30.

Recommendation
--------------

Take the span cut, keep the buffers below the clones, and cluster the clone
clock pins within 30 um, as in macro30. That meets the insertion aim (344.2 ps
latest against 515.0 ps), leaves the register clock pins below the clones at
19.2 ps of slew at SS at most, keeps the SRAM leads within their bounds (24.7
ps at FF at least), takes 885 hold buffers off, and takes the spread from
193.7 to 51.9 ps. It does not meet the spread aim. The next step on the spread
is a balance against the measured arrivals after the tree, for example a delay
buffer ahead of each early clone, and a closer balance of the register tree's
leaf inputs. The setup loss on the out_ready path must be repaired or budgeted
in the same run, because every trial moved it the same way (-60.8 to -69.2 ps
against -48.7 ps). The SLVT share grows by the buffers kept below the clones
(909 were taken out in span30, about 1.5 points of the instances), which the
Vt check did not measure.
If the change is taken, the Clocking section of the specification, which
describes the buffers below each clone as taken out, must follow it.

The change to the flow gives the settings of macro30, which ran from working
copies of the hooks with the variables on the command line:

.. code-block:: diff

   --- a/flow/backend.mk
   +++ b/flow/backend.mk
   @@ -8,9 +8,20 @@
    # hundred of them, well inside the SLVT share.
    export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL

   -# Clock gates are cloned to one per 24 registers, each placed at its
   -# cluster and driving it without buffers.
   +# The clone clock pins form a macro tree of their own, clustered by four. Its
   +# default cluster diameter of 168 um gave 20 to 63 ps from a leaf buffer to
   +# its clone clock pins; at 30 um that stage is 20 to 35 ps. CTS_ARGS replaces
   +# the stock arguments, so they are repeated.
   +export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
   +  -macro_clustering_size 4 -macro_clustering_max_diameter 30
   +
   +# Clock gates are cloned to one per 24 registers and 30 um of span (width
   +# plus height), each placed at its cluster. Clones of 30 um or less stayed
   +# under 78 ps of clock slew at SS without their buffers (60 ps at TT is
   +# about 89 ps at SS for ICGx3), and the tree builder's buffers below each
   +# clone are kept, because its balance of the clone clock pins counts them.
    export DGR_GATE_SINKS = 24
   +export DGR_GATE_SPAN_UM = 30
    export DGR_GATE_CELL = ICGx3_ASAP7_75t_SL

    # Each bank's SRAMs hang on a buffer of their own, tapped into the tree at
   --- a/flow/pre_cts.tcl
   +++ b/flow/pre_cts.tcl
   @@ -27,24 +27,48 @@

    # Split each clock gate into clones that each drive one compact cluster of its
    # registers. A single gate drove up to 284 registers across the core, and the
   -# tree below it arrived 100 ps after the free registers.
   -set gate_sinks $::env(DGR_GATE_SINKS)
   +# tree below it arrived 100 ps after the free registers. A cluster is cut
   +# again while it holds more than DGR_GATE_SINKS registers or spans more than
   +# DGR_GATE_SPAN_UM (width plus height), which keeps each clone's load within
   +# what one gate drives under the clock slew bar.
   +set ::dgr_gate_sinks $::env(DGR_GATE_SINKS)
   +set ::dgr_gate_span [expr { round($::env(DGR_GATE_SPAN_UM) * [[ord::get_db_block] getDbUnitsPerMicron]) }]
    set gate_master [[ord::get_db] findMaster $::env(DGR_GATE_CELL)]

   -proc split_sinks { sinks parts } {
   -  if { $parts <= 1 } {
   -    return [list $sinks]
   -  }
   +proc split_sinks { sinks } {
   +  set gate_sinks $::dgr_gate_sinks
   +  set gate_span $::dgr_gate_span
   +  set count [llength $sinks]
      set xs [lmap sink $sinks { lindex $sink 1 }]
      set ys [lmap sink $sinks { lindex $sink 2 }]
      set span_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
      set span_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
   +  if { $count <= $gate_sinks && $span_x + $span_y <= $gate_span } {
   +    return [list $sinks]
   +  }
      set axis [expr { $span_x >= $span_y ? 1 : 2 }]
      set sorted [lsort -integer -index $axis $sinks]
   -  set low_parts [expr { $parts / 2 }]
   -  set cut [expr { [llength $sorted] * $low_parts / $parts }]
   -  return [concat [split_sinks [lrange $sorted 0 [expr { $cut - 1 }]] $low_parts] \
   -    [split_sinks [lrange $sorted $cut end] [expr { $parts - $low_parts }]]]
   +
   +  # cut by count so that the clones stay near full
   +  set parts [expr { max(2, int(ceil($count / double($gate_sinks)))) }]
   +  set cut [expr { $count * ($parts / 2) / $parts }]
   +
   +  # Cut a scattered group at its widest gap instead, where that gap is a
   +  # quarter of the span limit or more. Each side keeps a quarter of the
   +  # registers at least, because a clone with few loads arrives early.
   +  set least [expr { max(1, $count / 4) }]
   +  set widest 0
   +  for { set index $least } { $index <= $count - $least } { incr index } {
   +    set gap [expr { [lindex $sorted $index $axis] - [lindex $sorted [expr { $index - 1 }] $axis] }]
   +    if { $gap > $widest } {
   +      set widest $gap
   +      set gap_cut $index
   +    }
   +  }
   +  if { $widest * 4 >= $gate_span } {
   +    set cut $gap_cut
   +  }
   +  return [concat [split_sinks [lrange $sorted 0 [expr { $cut - 1 }]]] [split_sinks [lrange $sorted $cut end]]]
    }

    set block [ord::get_db_block]
   @@ -62,9 +86,8 @@
          lappend sinks [list $pin $x $y]
        }
      }
   -  set parts [expr { max(1, int(ceil([llength $sinks] / double($gate_sinks)))) }]
      $gate swapMaster $gate_master
   -  set clusters [split_sinks $sinks $parts]
   +  set clusters [split_sinks $sinks]
      set index 0
      foreach cluster $clusters {
        if { $index == 0 } {
   @@ -93,4 +116,4 @@
        incr index
      }
    }
   -puts "cts: [llength $gates] clock gates split into [expr { [llength $gates] + $clones }], at most $gate_sinks registers each, as $::env(DGR_GATE_CELL)"
   +puts "cts: [llength $gates] clock gates split into [expr { [llength $gates] + $clones }], at most $::dgr_gate_sinks registers and $::env(DGR_GATE_SPAN_UM) um each, as $::env(DGR_GATE_CELL)"
   --- a/flow/post_cts.tcl
   +++ b/flow/post_cts.tcl
   @@ -4,50 +4,9 @@
    set buffer_master [[ord::get_db] findMaster $::env(DGR_SRAM_CLOCK_CELL)]
    set lead_target [expr { $::env(DGR_SRAM_LEAD_PS) }]

   -# Take out the buffers that the tree builder put below each clock gate, so that
   -# each gate drives its cluster of registers itself. The gate then stands in for
   -# a leaf buffer, and its registers arrive with the free ones.
   -set removed 0
   -foreach gate [$block getInsts] {
   -  if { ![string match ICG* [[$gate getMaster] getName]] } {
   -    continue
   -  }
   -  set gated_net [[$gate findITerm GCLK] getNet]
   -  set nets [list $gated_net]
   -  set buffers {}
   -  set sinks {}
   -  while { [llength $nets] } {
   -    set next {}
   -    foreach net $nets {
   -      foreach pin [$net getITerms] {
   -        if { [$pin getIoType] ne "INPUT" } {
   -          continue
   -        }
   -        set inst [$pin getInst]
   -        if { [string match BUF* [[$inst getMaster] getName]] } {
   -          lappend buffers $inst
   -          lappend next [[$inst findITerm Y] getNet]
   -        } elseif { $net ne $gated_net } {
   -          lappend sinks $pin
   -        }
   -      }
   -    }
   -    set nets $next
   -  }
   -  foreach pin $sinks {
   -    $pin disconnect
   -    $pin connect $gated_net
   -  }
   -  foreach buffer $buffers {
   -    set net [[$buffer findITerm Y] getNet]
   -    odb::dbInst_destroy $buffer
   -    if { $net ne "NULL" && [$net getITermCount] == 0 } {
   -      odb::dbNet_destroy $net
   -    }
   -    incr removed
   -  }
   -}
   -puts "cts: $removed buffers below the clock gates taken out"
   +# The buffers that the tree builder puts below each clock gate stay in place.
   +# Its balance of the clone clock pins counts them, and with them taken out the
   +# gated registers arrived 17 to 24 ps ahead of the free ones.

    # Read the constraints again, now that the clocks are propagated, so that the
    # port budgets count from the registers' mean arrival.

Not run
-------

* No trial was routed, extracted or signed off. The figures rest on
  placement parasitics, with the clock wires estimated on M5 as the flow
  sets them, and the clock slews are at SS only, from the tree stage.
  check-clock, which reads a routed database and its SPEF, was not run.
* The SLVT share, the clock slew at TT and the sign-off clocks check were
  not run on any trial.
* Taking delay buffers off the root of the register tree, to bring the free
  registers back to the gated ones with the clone buffers taken out, was
  written but not run, because keeping the buffers brought the means
  together without it.
* How many cuts fell at a gap rather than by count was not counted.
* The trials ran on the route_8 placement alone. The placement of the next
  run will differ, and with it the figures.

Level balance option
--------------------

The tree builder's ``-balance_levels`` option is meant to keep the same
number of levels on branches through clock gates, which is the level
difference behind the gated spread (levels 8 to 10 under the clones, 9 for
the free registers). A trial added it to the arguments of macro30 on the
same placement. The tool reported it obsolete and built the same tree::

  [WARNING CTS-0132] -balance_levels is obsolete.
  measure: tree spread 51.9 ps, latest late arrival 344.2 ps at SS
  measure: tree levels free 9, gated 8 9 10

The spread aim therefore still needs a balance step of the project's own
after the tree.
