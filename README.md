# penstemon-dgr

dgr is the duplicate and ghost resolver of a track-finding processor. After
each layer update it takes up to four track candidates every two cycles from
the update engines, compares each with a window of recent candidates and with
the others of its group, prunes the loser of every pair that shares enough
stubs and every candidate above its layer's chi-square cut, keeps the full
256-bit records in eight SRAM macros, and sends the survivors on four lanes to
the next layer's engines. A serial register ring on its own clock holds the
settings and the counters. It is one flat block on ASAP7 at 800 MHz.

![Placement of run route_8: SRAM row on the north edge, standard cells, pins](runs/route_8.png)

The block is not signed off. The last whole sign-off run is that of run
route_7 (record `runs/signoff_1.rst`, figures in `runs/signoff.csv`), which
failed on slack, electrical, IR drop and one planted fault. Run route_8
carries the fixes of every miss (record `runs/route_8.rst`) and reached global
routing with no overflow and -1.1 ps of setup. Its detailed routing was
stopped in its first optimization pass, with more markers than route_7 had,
so its routed figures, the ECO stage and its sign-off run are still to
come. Every miss stands in `signoff/pending` with its figure.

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
| Main clock | 1,250 ps at SS, 40 ps uncertainty, 5% OCV | -12.2 ps on one clock-gate enable (route_7, sign-off run); -1.1 ps on two endpoints after global routing (route_8, estimate) | route_7, route_8 | 0c89316, 08a7676 |
| Prune loop group | met at SS, no exception | +302.5 ps over 1,566 endpoints, no exception touches it | route_7 | 0c89316 |
| Hold | 8 ps uncertainty, SS to FF | -44.2 ps at SS (263 endpoints), -33.0 ps at FF | route_7 | 0c89316 |
| Clock tree | insertion under 400 ps, 30 ps of spread (aims) | 444.3 ps latest, 98.5 ps spread at SS (route_7); 364 ps and 73 ps on the route_7 placement with the new tree (cts_1) | route_7, cts_1 | 0c89316, 08a7676 |
| SRAM clock lead at FF | at least 10 ps | 51.8 to 88.3 ps (route_7); 30.5 to 37.8 ps after the tree (route_8) | route_7, route_8 | 0c89316, 08a7676 |
| Throughput in and out | 1.6 Gsps | 1.6 Gsps and 1.6 Gsps | verify_3 | ea70ecd |
| Eviction to output | at most 5 cycles without backpressure | 4 cycles for all 5,135 survivors (RTL) | verify_3 | ea70ecd |
| Window depth | 8 to 24 | 8 | synth_w16 | 361832a |
| Size | about 50,000 cells | 53,420 synthesized, 48,999 logic cells | route_7 | 0c89316 |
| Outline | 1.25 to 1 from 48% starting utilization, die_area_um2 at most 41,532 | die 227.88 x 182.25 um, 41,531.1 um2, core 222.48 x 177.93 um | route_8 | 08a7676 |
| Scan | full scan | 8 chains of 1,032 to 1,037 flops and 355 on ring_clk, all shift on the global-routed netlist | route_8 | 08a7676 |
| Layers | signals M1 to M7, power on M8 and M9 | routing check passes, 0 router markers; DRC and LVS pass | route_7 | 0c89316 |
| Static IR drop | at most 3% per rail | VSS 9.21% (route_7); VSS 1.68%, VDD 1.53% with the new grid on the route_7 cells | route_7, ir_1 | 0c89316, f1a6214 |
| SLVT share | at most 25% of instances | 0.41% (route_7); 1.50% after global routing (route_8) | route_7, route_8 | 0c89316, 08a7676 |
| Reset in four-state simulation | no control output unknown | 1,044 unknown samples (route_7); none on the global-routed netlist (route_8) | route_7, route_8 | 0c89316, 08a7676 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% lines and branches; 29 of 30, 18 of 20, and the three survivors proved equivalent | verify_3, verify_4 | ea70ecd |
| Prune loop and eviction, hand-off views | additional results | views read back against the layout and the models' port arcs (views_1), prune loop report (prune_1) | route_7 | 0c89316 |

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
| `netlist`, `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`, `gds` | the flow stages; each reruns only when the content of its inputs changed |
| `views` | the hand-off views in `build/views`: GDS, LEF, netlists, SPEF, Liberty at SS and FF, SDC |
| `checks` | the project's own sign-off scripts (`check-scan`, `check-xprop`, `check-outline`, `check-vt`, `check-clock`, `check-prune`) |
| `signoff` | rebuilds the block to GDS and its views, then runs `signoff run` and the own checks |
| `record` | a whole sign-off run that writes `runs/signoff.csv` |
| `check-place`, `check-floorplan`, `early` | placement checks, floorplan and scan targets, early sign-off |
| `report`, `image`, `picture`, `clock-image` | placed timing report, the routed layout picture, the placement picture above, and the clock tree drawn as lines |
| `formal` | SBY proofs of the mutants that the bench cannot catch (outside CI) |

Make `build/` a link to a folder of your own outside the checkout if you
want the build to survive a new checkout. `make signoff` takes about two
hours on eight cores.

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

`signoff/pending` holds each miss of run route_7 with the state of its fix.
In short:

- Run route_8 must finish detailed routing (the cause of its 39,630 markers
  after the first pass, against about 28,000 in route_7, is not yet known),
  then the ECO stage (hold at every
  corner, slew, and the last setup), the final stage, the views and a whole
  sign-off run with `--record`.
- The ECO stage on the routed database (`flow/eco.mk`, `flow/eco*.tcl`:
  repair at every corner, placement of the new cells, incremental routing,
  figures per corner) is committed but not yet included in the Makefile
  between `route` and `finish`, and has no run record yet.
- The clock tree misses its spread aim: clones of scattered register groups
  span up to 320 um (runs/route_8.rst), and the tree builder balances the
  clone clock pins against the free registers only coarsely.
- The output buffer lets out_data change while out_valid is low during a
  main reset (design review R5), to be fixed at the next RTL change.
- The sign-off command's mutant check still lists the three mutants that
  `make formal` proves equivalent (runs/verify_4.rst).
