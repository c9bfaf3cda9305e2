# penstemon-dgr

dgr is the duplicate and ghost resolver of a track-finding processor. After
each layer update it takes up to four track candidates every two cycles from
the update engines, compares each with a window of recent candidates and with
the others of its group, prunes the loser of every pair that shares enough
stubs and every candidate above its layer's chi-square cut, keeps the full
256-bit records in eight SRAM macros, and sends the survivors on four lanes to
the next layer's engines. A serial register ring on its own clock holds the
settings and the counters. It is one flat block on ASAP7 at 800 MHz.

![Placement of run route_14: SRAM row on the north edge, standard cells, pins](runs/route_14.png)

Run route_14 (flow commit bcc12c1, RTL 745129b, `runs/route_14.rst`) is
signed off: its whole sign-off run, `signoff run signoff/dgr.toml
--record`, ends in SIGNOFF PASS (29 checks passed, five not applicable)
with nothing pending, and the project's own checks pass on the same database. Setup
has +15.4 ps at SS, hold +10.4 ps at FF, and no pin is over the slew
limit. The two misses of route_12 are closed by the repair on the global
routes: slew to 42% of margin, and hold once more with 35 ps of margin on
the fanout cone of the input ports.

The latest release is still release 1.1, the routed database of run
route_12 at commit 2577602 (`runs/release_2.rst`), whose release run ends
in SIGNOFF FAIL on one hold path and 7 slew pins. Route_14 has not had a
release run yet. The ECO stage on the routed database is left out of the
default chain, because its detailed route reroutes nets it did not touch
(`runs/eco_2.rst`).

## RTL freeze

The RTL was frozen at commit 93f9cf2, and the outline was fixed from the
measured area of its scan netlist at 48% starting utilization and 1.25 to 1.
The die and core now stand in the flow settings, and die_area_um2 is one of
the specification's limits. Two RTL changes since the freeze were made with a
report as their reason (doc/design_review.rst, rows I3 and I4): the clock-gate
enable of the output registers no longer starts at out_ready (setup at SS in
run route_7), and the main domain makes no settings copy while the ring is in
reset (check-xprop on run route_7). A third change, at commit 745129b,
touches only the bank assertions, which now wait for a main reset after
power-up and after the shift mode; the scan netlist is byte for byte the
same (`runs/verify_5.rst`).

| Figure | Value |
|---|---|
| Die | 227.88 x 182.25 um, die_area_um2 41531.1 (limit 41,532) |
| Core | 222.48 x 177.93 um |
| Standard-cell area of the scan netlist | 7,754.9 um2 at freeze (48.0%), 7,945.5 um2 in run route_8 (48.5%) |
| Macro area (eight fakeram_256x128) | 11,235.8 um2 |

## Targets and measured figures

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Main clock | 1,250 ps at SS, 40 ps uncertainty, 5% OCV | met at SS, TT and FF: +15.4 ps at SS (out_ready[0] to lane 0's output registers); output budgets met, +296.9 ps at SS | route_14 | bcc12c1 |
| Prune loop group | met at SS, no exception | +340.0 ps over 1,574 endpoints, no exception touches it | route_14 | bcc12c1 |
| Hold | 8 ps uncertainty, SS to FF | met in both modes: +46.4 ps at SS, +26.6 ps at TT, +10.4 ps at FF (a bank's SRAM address); output hold +45.4 ps at FF | route_14 | bcc12c1 |
| Clock tree | insertion under 400 ps, 30 ps of spread (aims) | 294.4 ps latest insertion at SS (met), 39.6 ps spread of register arrivals at SS (missed) | route_14 | bcc12c1 |
| SRAM clock lead at FF | at least 10 ps | 21.1 ps at least | route_14 | bcc12c1 |
| Throughput in and out | 1.6 Gsps | 1.6 Gsps and 1.6 Gsps | verify_3 | ea70ecd |
| Eviction to output | at most 5 cycles without backpressure | 4 cycles for all 5,135 survivors, on the RTL and on the synthesized and final netlists of route_8 | verify_3, signoff_2 | ea70ecd, 2c9ce95 |
| Window depth | 8 to 24 | 8 | synth_w16 | 361832a |
| Size | about 50,000 cells | 53,420 synthesized, 48,999 logic cells | route_7 | 0c89316 |
| Outline | 1.25 to 1 from 48% starting utilization, die_area_um2 at most 41,532 | die 227.88 x 182.25 um, 41,531.1 um2, core 222.48 x 177.93 um | route_8 | 08a7676 |
| Scan | full scan | 8 chains of 1,031 to 1,037 flops and 355 on ring_clk, all shift on the final netlist | route_14 | bcc12c1 |
| Layers | signals M1 to M7, power on M8 and M9 | routing check passes, 0 router markers; DRC and LVS pass | route_14 | bcc12c1 |
| Static IR drop | at most 3% per rail | VDD 1.54%, VSS 1.69% on the processor's bump array | route_14 | bcc12c1 |
| SLVT share | at most 25% of instances | 2.98% of logic cells | route_14 | bcc12c1 |
| Reset in four-state simulation | no control output unknown | none over 498 edges after the minimum resets | route_14 | bcc12c1 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% of 421 lines and 125 branches; 29 of 30, 19 of 20, and the two survivors proved equivalent | verify_5, verify_4 | 745129b |
| Hand-off views | additional results | every view built from the route_14 final database and read back, the SS and FF models within 1% or 2 ps of the block on 44 figures each; release 1.1 holds the views of route_12 | route_14 | bcc12c1 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS on the record run, every check passed | route_14 | bcc12c1, 8dfcee6 |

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
want the build to survive a new checkout. `make signoff
SIGNOFF_FLAGS=--record` makes its sign-off run the record run. On eight
cores, run route_14 took 5 h 5 min in one `make signoff` from an empty
build folder: 24 minutes from synthesis through the clock tree, 56 minutes
for global routing and its repair, 2 h 31 min for detailed routing and
fill, 6 minutes for finish and GDS, 3 minutes for the views, 57 minutes
for the whole sign-off run and 9 minutes for the own checks (the last 17
minutes of the sign-off run and the own checks shared the machine with a
second sign-off run).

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

Nothing is pending at sign-off. These remain:

- Clock spread: the aim of 30 ps is missed in five routed runs (98.5 ps in
  route_7, 158.6 ps in route_8, 61.9 ps in route_9, 40.3 ps in route_12,
  39.6 ps in route_14). The tree builder balances each clock-gate clone's
  subtree on its own, and the free registers alone spread 27 ps at CTS on
  the route_8 placement (`runs/cts_2.rst`). It is an aim of the clock-tree
  design, not one of the specification's limits, and the clocks check of
  sign-off passes.
- Route_14 has no release run yet, so release 1.1 (route_12, not signed
  off) is still the latest release, and the figures of the integration
  notes are those of releases 1.0 and 1.1.
- The ECO stage's detailed route reroutes nets that the repair left alone
  and does not converge (`runs/eco_1.rst`, `runs/eco_2.rst`), so `make`
  skips it.
- Run time: the global-route stage takes 56 minutes (23 in route_12),
  most of it in the slew repair at 42% of margin and the two hold repairs,
  and detailed routing took 2 h 27 min in 17 passes (1 h 52 min in 6 for
  route_12, 3 h 53 min for route_8); the cause of the longer routes is not
  known (`runs/route_8.rst`, `runs/route_14.rst`).
- The output buffer lets out_data change while out_valid is low during a
  main reset (design review R5). A fix changes the netlist, so it waits
  for a change that takes a new layout run anyway.
- The sign-off command's mutant check still lists as survivors two of the
  three mutants that `make formal` proves equivalent (`runs/verify_4.rst`,
  `runs/verify_5.rst`).
