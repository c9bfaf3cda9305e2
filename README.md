# penstemon-dgr

dgr is the duplicate and ghost resolver of a track-finding processor. After
each layer update it takes up to four track candidates every two cycles from
the update engines, compares each with a window of recent candidates and with
the others of its group, prunes the loser of every pair that shares enough
stubs and every candidate above its layer's chi-square cut, keeps the full
256-bit records in eight SRAM macros, and sends the survivors on four lanes to
the next layer's engines. A serial register ring on its own clock holds the
settings and the counters. It is one flat block on ASAP7 at 800 MHz.

![Placement of run route_9: SRAM row on the north edge, standard cells, pins](runs/route_9.png)

The block is not signed off. The latest whole sign-off run is that of run
route_9 (flow commit 0885a61, recorded with `--record` at commit 473debd,
`runs/route_9.rst`): SIGNOFF FAIL with 26 checks passed. Function, logic,
layout, DRC, LVS, IR drop, power, hold at every corner and mode, the clock
checks and the output budgets pass; setup misses by 43.4 ps on three paths
from out_ready[0] at SS, and 45 pins at SS are over the 320 ps slew limit,
each in `signoff/pending` with its cause: nets of over 100 um whose routed
delay the repair on the global routes under-read. Two trials on the global
routes after it (route_10, route_11) did not bring the setup paths back, as
their limit is in the placement (`runs/route_11.rst`). The run also failed on four pending
rows of route_8 that route_9 closed, which were removed after it. The
project's own checks pass on the same database.

Release 1.0 is the routed database of run route_8 at commit a5bf3b2
(`runs/release_1.rst`), not signed off; no release has been made from
route_9. The ECO stage on the routed database is left out of the default
chain, because its detailed route reroutes nets it did not touch
(`runs/eco_2.rst`).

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
| Main clock | 1,250 ps at SS, 40 ps uncertainty, 5% OCV | all register paths met but three from out_ready[0] at SS, -43.4 ps worst, -111.7 ps in all; output budgets met | route_9 | 473debd |
| Prune loop group | met at SS, no exception | +264.8 ps over 1,576 endpoints, no exception touches it | route_9 | 473debd |
| Hold | 8 ps uncertainty, SS to FF | met in both modes at every corner: +20.3 ps at SS, +10.1 ps at TT, +2.0 ps at FF | route_9 | 473debd |
| Clock tree | insertion under 400 ps, 30 ps of spread (aims) | 335.9 ps latest insertion at SS (met), 61.9 ps spread of register arrivals at SS (missed) | route_9 | 473debd |
| SRAM clock lead at FF | at least 10 ps | 25.1 ps at least | route_9 | 473debd |
| Throughput in and out | 1.6 Gsps | 1.6 Gsps and 1.6 Gsps | verify_3 | ea70ecd |
| Eviction to output | at most 5 cycles without backpressure | 4 cycles for all 5,135 survivors, on the RTL and on the synthesized and final netlists of route_8 | verify_3, signoff_2 | ea70ecd, 2c9ce95 |
| Window depth | 8 to 24 | 8 | synth_w16 | 361832a |
| Size | about 50,000 cells | 53,420 synthesized, 48,999 logic cells | route_7 | 0c89316 |
| Outline | 1.25 to 1 from 48% starting utilization, die_area_um2 at most 41,532 | die 227.88 x 182.25 um, 41,531.1 um2, core 222.48 x 177.93 um | route_8 | 08a7676 |
| Scan | full scan | 8 chains of 1,032 to 1,037 flops and 355 on ring_clk, all shift on the final netlist | route_9 | 473debd |
| Layers | signals M1 to M7, power on M8 and M9 | routing check passes, 0 router markers; DRC and LVS pass | route_9 | 473debd |
| Static IR drop | at most 3% per rail | VDD 1.53%, VSS 1.68% on the processor's bump array | route_9 | 473debd |
| SLVT share | at most 25% of instances | 3.13% of logic cells | route_9 | 473debd |
| Reset in four-state simulation | no control output unknown | none over 498 edges after the minimum resets | route_9 | 473debd |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% lines and branches; 29 of 30, 18 of 20, and the three survivors proved equivalent | verify_3, verify_4 | ea70ecd |
| Hand-off views | additional results | every view built from the route_9 final database and read back, port budgets held on the SS and FF models with the top at the block's insertion; the released views are those of route_8 (views_2) | route_9, release_1 | 0885a61, 274c1e9 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL on the record run, 26 checks passed; setup and electrical open, clocks failed only on two pending rows that route_9 closed | route_9 | 473debd |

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
been timed in one go. On eight cores detailed routing alone took 3 h 53 min
for run route_8 and 1 h 44 min for route_9; for route_9 finish and GDS took
7 minutes, the views 9 minutes and the whole sign-off run 42 minutes.

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dgr` |
| `model/` | Python reference model, case generator and its tests |
| `tb/` | self-checking top-level testbench, eleven runs |
| `formal/` | equivalence proofs of surviving mutants |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `constraints/` | SDC of the modes func and shift, and the flow's own |
| `flow/` | flow settings, hooks and view scripts on OpenROAD-flow-scripts |
| `checks/` | the project's own sign-off scripts and their planted faults |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |

## Open items

`signoff/pending` holds each miss of run route_9 with its cause. In short:

- Setup: three paths from out_ready[0] to lane 0's output registers miss by
  up to 43.4 ps at SS after detailed routing (+11.9 ps on the global
  routes). The path runs from the east pin 150 um west to the gate that
  combines out_ready[0] with the state of lane 0's output buffer, which the
  placement put between the buffer's skid registers by bank 0's macros and
  its output registers at the east edge, and 150 um back. Three attempts
  after the clock tree missed: 10 ps of repair margin (route_9), wires cut
  at 100 um (route_10, -201.8 ps at global routing) and the out_ready trees
  built again (route_11, -22.8 ps at global routing); see
  `runs/route_9.rst`, `runs/route_10.rst`, `runs/route_11.rst`. The limit
  is in the placement, and the next attempt is a placement run that keeps
  each lane's output-buffer select logic by its pins.
- Electrical: 45 pins at SS over the 320 ps slew limit, on nets of 50 to
  209 um that the estimate on the global routes read low; the slew repair
  there had no margin. With 20% of margin no pin was over the limit at
  global routing in route_11; not yet carried through detailed routing.
- Clock spread: the aim of 30 ps is missed in three routed runs (98.5 ps in
  route_7, 158.6 ps in route_8, 61.9 ps in route_9, 51.9 ps at CTS). The
  tree builder balances each clock-gate clone's subtree on its own, and the
  free registers alone spread 27 ps at CTS (`runs/cts_2.rst`). It stays open
  at 61.9 ps; it is an aim of the clock-tree design, not one of the
  specification's limits, and the clocks check of sign-off passes.
- The ECO stage's detailed route reroutes nets that the repair left alone
  and does not converge (`runs/eco_1.rst`, `runs/eco_2.rst`), so `make`
  skips it.
- Detailed routing of route_8 took 3 h 53 min against 65 minutes for
  route_7 and 1 h 44 min for route_9, which has more cells; the cause is not
  known (`runs/route_8.rst`).
- The output buffer lets out_data change while out_valid is low during a
  main reset (design review R5), to be fixed at the next RTL change.
- The sign-off command's mutant check still lists the three mutants that
  `make formal` proves equivalent (`runs/verify_4.rst`).
