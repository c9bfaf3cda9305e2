# penstemon-dgr

dgr is the duplicate and ghost resolver of a track-finding processor. After
each layer update it takes up to four track candidates every two cycles from
the update engines, compares each with a window of recent candidates and with
the others of its group, prunes the loser of every pair that shares enough
stubs and every candidate above its layer's chi-square cut, keeps the full
256-bit records in eight SRAM macros, and sends the survivors on four lanes to
the next layer's engines. A serial register ring on its own clock holds the
settings and the counters. It is one flat block on ASAP7 at 800 MHz.

![Routed layout, run route_7](runs/route_7.png)

The block is not signed off. Run route_7 is routed to GDS and judged by a
whole sign-off run, which failed on slack, electrical, IR drop and one
planted fault, and every miss stands in `signoff/pending` with its figure
(record `runs/signoff_1.rst`, figures in `runs/signoff.csv`).

## RTL freeze

The RTL is frozen at commit 93f9cf2 (unchanged since 361832a). From here on an RTL change needs a reason
from a report, a review or a failing test. The outline is fixed from the
measured area of the scan netlist at 48% starting utilization and 1.25 to 1,
and it joins the specification's limits.

| Figure | Value |
|---|---|
| Standard-cell area of the scan netlist (8,619 SDFHx1 included) | 7,754.9 um2 |
| Macro area (eight fakeram_256x128) | 11,235.8 um2 |
| Core | 222.48 x 177.93 um, 39,585.9 um2, 47.97% |
| Die | 227.88 x 182.25 um |
| die_area_um2 | 41531.1 |

## Targets and measured figures

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Main clock | 1,250 ps at SS, 40 ps uncertainty, 5% OCV | setup -12.2 ps on one clock-gate enable, all other endpoints met | route_7 | 0c89316 |
| Prune loop group | met at SS, no exception | +302.5 ps, no exception touches it | route_7 | 0c89316 |
| Hold | 8 ps uncertainty, SS to FF | -44.2 ps at SS (263 endpoints), -33.0 ps at FF (183) | route_7 | 0c89316 |
| Clock tree | insertion under 400 ps, 30 ps of skew (aims) | 444.3 ps latest, 356.7 ps mean, 98.5 ps spread at SS | route_7 | 0c89316 |
| SRAM clock lead at FF | at least 10 ps | 51.8 to 88.3 ps; SRAM clock slew 45.1 ps at TT | route_7 | 0c89316 |
| Throughput in and out | 1.6 Gsps | 1.6 Gsps and 1.6 Gsps | route_7 sign-off | 93f9cf2 |
| Eviction to output | at most 5 cycles | 4 cycles | route_7 sign-off | 93f9cf2 |
| Window depth | 8 to 24 | 8 | synth_w16 | 361832a |
| Size | about 50,000 cells | 53,420 synthesized, 48,999 logic cells | route_7 | 0c89316 |
| Outline | 1.25 to 1 from 48% starting utilization | die 227.88 x 182.25 um, core 222.48 x 177.93 um, both 1.2504 to 1 | route_7 | 0c89316 |
| Scan | full scan, 9 chains | 8 chains of 1,032 to 1,036 flops and 355 on ring_clk, all shift in simulation | route_7 | 0c89316 |
| Layers | signals M1 to M7, power on M8 and M9 | routing check passes, 0 router markers; DRC and LVS pass | route_7 | 0c89316 |
| Static IR drop | at most 3% per rail | VSS 9.21%, VDD within 3% | route_7 | 0c89316 |
| SLVT share | at most 25% of instances | 0.41% | route_7 | 0c89316 |
| Reset in four-state simulation | no control output unknown | 1,044 unknown samples | route_7 | 0c89316 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% lines and branches; 29 of 30, 18 of 20 | route_7 sign-off | 93f9cf2 |

The block is flat, so the timing of the sign-off run is already flat timing,
and no script of the project's own times it across a hierarchy.

## What you need

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs the
  block off.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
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
| `report`, `image` | placed timing report and the layout picture |

Make `build/` a link to a folder of your own outside the checkout if you
want the build to survive a new checkout. `make signoff` takes about two
hours on eight cores.

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dgr` |
| `model/` | Python reference model, case generator and its tests |
| `tb/` | self-checking top-level testbench, eleven runs |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `constraints/` | SDC of the modes func and shift, and the flow's own |
| `flow/` | flow settings, hooks and view scripts on OpenROAD-flow-scripts |
| `checks/` | the project's own sign-off scripts and their planted faults |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |

## Open items

`signoff/pending` holds each miss of run route_7. In short:

- Hold after routing (-44.2 ps at SS, -33.0 ps at FF) and 92 slew faults:
  the repair on the global routes stalled, and an ECO on the routed
  database is the next step.
- Setup -12.2 ps at the clock gate of lane 0's output registers, whose
  enable comes from out_ready.
- VSS drop 9.21%: the bump plan in `signoff/dgr.toml` feeds the macro row
  only from below.
- scan_in[7] and scan_in[8] have no input buffer.
- check-xprop fails: scan_out shows an unreset data register, and with
  rst_n released before ring_rst_n the main side reads the ring's unknown
  update toggle, so in_ready can rise before the ring leaves reset. That is
  an RTL fault against the specification, still to be fixed.
- The clock tree misses its aims (444 ps insertion, 98.5 ps spread).
- Three mutants survive, each read as unreachable but not proved
  (runs/verify_2.rst).
