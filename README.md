# penstemon-dgr

dgr is the duplicate and ghost resolver of a track-finding processor. After
each layer update it takes up to four track candidates every two cycles from
the update engines, compares each with a window of recent candidates and with
the others of its group, prunes the loser of every pair that shares enough
stubs and every candidate above its layer's chi-square cut, keeps the full
256-bit records in eight SRAM macros, and sends the survivors on four lanes to
the next layer's engines. A serial register ring on its own clock holds the
settings and the counters. It is one flat block on ASAP7 at 800 MHz.

![Placement of run route_12: SRAM row on the north edge, standard cells, pins](runs/route_12.png)

The block is not signed off. The latest whole sign-off run is that of run
route_12 (flow commit 51e8822, RTL ea70ecd, recorded with `--record`,
`runs/route_12.rst`): SIGNOFF FAIL with 27 checks passed. Function, logic,
layout, DRC, LVS, IR drop, power, setup at every corner, the clock checks
and the output budgets pass. Hold misses by 0.9 ps at FF on one scan input
path (scan_in[1]), and 7 pins at SS are over the 320 ps slew limit, each in
`signoff/pending` with its cause: the step from the global-route estimate
to the extracted routes, which is larger on the nets from the south-edge
input ports (hold) and on nets of 145 to 205 um (slew) than the repair
margins on the global routes allowed for. The setup miss of route_9 at
out_ready[0] is closed: each lane's output registers are now held by their
pins through global placement, and the path has +20.7 ps at SS. The
project's own checks pass on the same database.

Run route_13 (flow commit b297632, `runs/route_13.rst`) carries the next
attempt on both misses, in the repair on the global routes: slew to 42% of
margin, and hold once more with 35 ps of margin on the paths from the input
ports. It left no pin over the slew limit and the scan inputs at +36.4 ps
of hold at FF on the global routes, but setup there fell to +4.9 ps, since
no setup repair followed the last slew repair. A trial of the global-route
stage with one, and with the input lanes in the port hold repair, read
+34.6 ps of setup; both changes are now in the flow. Route_13's detailed
route was stopped unfinished, so neither change has been seen on routed
and extracted wires yet, and no sign-off run has been made since route_12.

Release 1.1 is the routed database of run route_12 at commit 2577602
(`runs/release_2.rst`): its release run ends in SIGNOFF FAIL with 28
checks passed, on the same hold and slew misses, so the block is not signed
off. It replaces release 1.0 (route_8, commit a5bf3b2, `runs/release_1.rst`). The ECO stage on the routed database is left out of
the default chain, because its detailed route reroutes nets it did not
touch (`runs/eco_2.rst`).

## RTL freeze

The RTL was frozen at commit 93f9cf2, and the outline was fixed from the
measured area of its scan netlist at 48% starting utilization and 1.25 to 1.
The die and core now stand in the flow settings, and die_area_um2 is one of
the specification's limits. Two RTL changes since the freeze were made with a
report as their reason (doc/design_review.rst, rows I3 and I4): the clock-gate
enable of the output registers no longer starts at out_ready (setup at SS in
run route_7), and the main domain makes no settings copy while the ring is in
reset (check-xprop on run route_7).

| Figure | Value |
|---|---|
| Die | 227.88 x 182.25 um, die_area_um2 41531.1 (limit 41,532) |
| Core | 222.48 x 177.93 um |
| Standard-cell area of the scan netlist | 7,754.9 um2 at freeze (48.0%), 7,945.5 um2 in run route_8 (48.5%) |
| Macro area (eight fakeram_256x128) | 11,235.8 um2 |

## Targets and measured figures

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Main clock | 1,250 ps at SS, 40 ps uncertainty, 5% OCV | met at SS, TT and FF: +20.7 ps at SS (out_ready[0] to lane 0's output registers); output budgets met, +299.4 ps at SS | route_12 | 51e8822 |
| Prune loop group | met at SS, no exception | +347.4 ps over 1,574 endpoints, no exception touches it | route_12 | 51e8822 |
| Hold | 8 ps uncertainty, SS to FF | +15.1 ps at SS, +5.8 ps at TT; missed at FF by 0.9 ps on one endpoint (scan_in[1]), both modes | route_12 | 51e8822 |
| Clock tree | insertion under 400 ps, 30 ps of spread (aims) | 295.6 ps latest insertion at SS (met), 40.3 ps spread of register arrivals at SS (missed) | route_12 | 51e8822 |
| SRAM clock lead at FF | at least 10 ps | 21.8 ps at least | route_12 | 51e8822 |
| Throughput in and out | 1.6 Gsps | 1.6 Gsps and 1.6 Gsps | verify_3 | ea70ecd |
| Eviction to output | at most 5 cycles without backpressure | 4 cycles for all 5,135 survivors, on the RTL and on the synthesized and final netlists of route_8 | verify_3, signoff_2 | ea70ecd, 2c9ce95 |
| Window depth | 8 to 24 | 8 | synth_w16 | 361832a |
| Size | about 50,000 cells | 53,420 synthesized, 48,999 logic cells | route_7 | 0c89316 |
| Outline | 1.25 to 1 from 48% starting utilization, die_area_um2 at most 41,532 | die 227.88 x 182.25 um, 41,531.1 um2, core 222.48 x 177.93 um | route_8 | 08a7676 |
| Scan | full scan | 8 chains of 1,031 to 1,037 flops and 355 on ring_clk, all shift on the final netlist | route_12 | 51e8822 |
| Layers | signals M1 to M7, power on M8 and M9 | routing check passes, 0 router markers; DRC and LVS pass | route_12 | 51e8822 |
| Static IR drop | at most 3% per rail | VDD 1.54%, VSS 1.69% on the processor's bump array | route_12 | 51e8822 |
| SLVT share | at most 25% of instances | 2.88% of logic cells | route_12 | 51e8822 |
| Reset in four-state simulation | no control output unknown | none over 498 edges after the minimum resets | route_12 | 51e8822 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% of 421 lines and 125 branches; 29 of 30, 19 of 20, and the two survivors proved equivalent | verify_5, verify_4 | 745129b |
| Hand-off views | additional results | every view built from the route_12 final database and read back, the SS and FF models within 1% or 2 ps of the block on 44 figures each, port budgets held on both with the top at the block's insertion; these are the views of release 1.1 | route_12 | 51e8822 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL on the record run (27 checks passed) and on the release run of release 1.1 (28 passed with the record check); hold at FF (-0.9 ps, one endpoint) and slew (7 pins at SS) open | route_12, release_2 | 51e8822, 2577602 |

The block is flat, so the timing of the sign-off run is already flat timing,
and no script of the project's own times it across a hierarchy.

## What you need

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs the
  block off.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, SBY for `make formal`,
  Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.
- Python 3.11 with pytest for the model.

## Test command

    make ci

It runs the model's tests, `signoff run signoff/dgr.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with its
placement checks, `signoff run --early` on the placed database and
`flow/check_floorplan.py`, which also traces every scan chain. `.ci/run`
installs pytest and calls it.

## Make targets

| Target | Does |
|---|---|
| `model` | runs the model's tests |
| `cases` | writes `tests/cases` again from `model/gen_cases.py` |
| `bench`, `verify` | sign-off's design and bench checks, and with coverage and mutants |
| `netlist`, `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish`, `gds` | the flow stages; each reruns only when the content of its inputs changed. `eco` repairs the routed database, and `finish` runs it only with `ECO=1` |
| `views` | the hand-off views in `build/views`: GDS, LEF, netlists, SPEF, Liberty at SS and FF, SDC |
| `checks` | the project's own sign-off scripts (`check-scan`, `check-xprop`, `check-outline`, `check-vt`, `check-clock`, `check-prune`) |
| `signoff` | rebuilds the block to GDS and its views, then runs `signoff run` and the own checks |
| `record` | a whole sign-off run that writes `runs/signoff.csv` |
| `check-place`, `check-floorplan`, `early` | placement checks, floorplan and scan targets, early sign-off |
| `report`, `report-route`, `image`, `picture`, `clock-image` | placed timing report, routed timing on extracted parasitics before finish, the routed layout picture, the placement picture above, and the clock tree drawn as lines |
| `formal` | SBY proofs of the mutants that the bench cannot catch (outside CI) |

Make `build/` a link to a folder of your own outside the checkout if you
want the build to survive a new checkout. A whole `make signoff` has not
been timed in one go. `make signoff SIGNOFF_FLAGS=--record` makes its
sign-off run the record run. On eight cores, run route_12 took 14 minutes from
synthesis through placement, 9 minutes for the clock tree, 23 minutes for
global routing and its repair, 1 h 52 min for detailed routing, 6 minutes
for finish and GDS, 8 minutes for the views and 42 minutes for the whole
sign-off run (detailed routing alone took 3 h 53 min for run route_8).
The global-route stage of the current flow, with its higher repair margins
and the repairs added after route_12, took 73 minutes in run route_13 and
89 minutes in its trial (`runs/route_13.rst`).

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dgr` |
| `model/` | Python reference model, case generator and its tests |
| `tb/` | self-checking top-level testbench, twelve runs |
| `formal/` | equivalence proofs of surviving mutants |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `constraints/` | SDC of the modes func and shift, and the flow's own |
| `flow/` | flow settings, hooks and view scripts on OpenROAD-flow-scripts |
| `checks/` | the project's own sign-off scripts and their planted faults |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |

## Open items

`signoff/pending` holds each miss of run route_12 with its cause. In short:

- Hold: one path from scan_in[1] to a scan input of bank 0 misses by 0.9 ps
  at FF in both modes (+20.1 ps on the global routes). Its short net from
  the port's input buffer reads 17.2 fF on the global route and 8.2 fF
  extracted; paths from the input ports lost up to 23.4 ps from global to
  detailed routes, paths from registers up to 11.0 ps, against a repair
  margin of 20 ps (`runs/route_12.rst`). The flow now repairs hold once
  more with 35 ps of margin on the paths from the input ports alone; it has
  been judged on the global routes only (`runs/route_13.rst`).
- Electrical: 7 pins at SS over the 320 ps slew limit (2 at TT and FF),
  worst 399.6 ps, on four nets of 145 to 205 um driven by small buffers at
  the west end (bank 0's SRAM read data to lane 0's skid registers, and a
  lane_in record). The extracted slew is up to 1.69 times the global-route
  estimate, and the repair there kept 20% of margin; route_9, with none,
  left 45 pins. The flow now keeps 42%, which leaves no pin over the limit
  on the global routes; it has not yet been routed to the end.
- Setup is closed in route_12 (+20.7 ps at SS): the out_ready[0] path of
  route_9 (-43.4 ps) ran 150 um out and back because 163 of lane 0's output
  registers and its state registers were placed at the west end; three
  attempts on the global routes did not bring it back (route_9, route_10,
  route_11), and the placement fix of route_12 did.
- Clock spread: the aim of 30 ps is missed in four routed runs (98.5 ps in
  route_7, 158.6 ps in route_8, 61.9 ps in route_9, 40.3 ps in route_12).
  The tree builder balances each clock-gate clone's subtree on its own, and
  the free registers alone spread 27 ps at CTS on the route_8 placement
  (`runs/cts_2.rst`). It is an aim of the clock-tree design, not one of the
  specification's limits, and the clocks check of sign-off passes.
- The ECO stage's detailed route reroutes nets that the repair left alone
  and does not converge (`runs/eco_1.rst`, `runs/eco_2.rst`), so `make`
  skips it.
- Detailed routing of route_8 took 3 h 53 min against 65 minutes for
  route_7, 1 h 44 min for route_9 and 1 h 52 min for route_12, which have
  more cells; the cause is not known (`runs/route_8.rst`).
- The output buffer lets out_data change while out_valid is low during a
  main reset (design review R5). A fix changes the netlist, so it waits
  for a change that takes a new layout run anyway.
- The sign-off command's mutant check still lists as survivors two of the
  three mutants that `make formal` proves equivalent (`runs/verify_4.rst`,
  `runs/verify_5.rst`).
