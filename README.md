# penstemon-dgr

dgr is the duplicate and ghost resolver of a track-finding processor. After
each layer update it takes up to four track candidates every two cycles from
the update engines, compares each with a window of recent candidates and with
the others of its group, prunes the loser of every pair that shares enough
stubs and every candidate above its layer's chi-square cut, keeps the full
256-bit records in eight SRAM macros, and sends the survivors on four lanes to
the next layer's engines. A serial register ring on its own clock holds the
settings and the counters. It is one flat block on ASAP7 at 800 MHz.

![Placed layout, run place_2](runs/place_2.png)

The block is not signed off. This release reaches placement; the clock tree,
routing and the whole sign-off run come next.

## Targets and measured figures

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Main clock | 1,250 ps at SS, 40 ps uncertainty, 5% OCV | setup WNS +49.7 ps, TNS 0 (placed, ideal clocks) | place_2 | 78d6bad |
| Prune loop group | met at SS, no exception | +337.5 ps (placed, ideal clocks) | place_2 | 78d6bad |
| Hold at FF | 8 ps uncertainty | -12.8 ps on SRAM data pins, before the tree and hold repair | place_2 | 78d6bad |
| Throughput in | 1.6 Gsps | 1.6 Gsps | bench test=workload | 929694a |
| Throughput out | 1.6 Gsps | 1.6 Gsps | bench test=workload | 929694a |
| Eviction to output | at most 5 cycles | 4 cycles | bench test=workload | 929694a |
| Window depth | 8 to 24 | 8 | synth_w16 | 361832a |
| Size | about 50,000 cells | 53,427 synthesized | place_2 | 78d6bad |
| Outline | 1.25 to 1 from 48% starting utilization | core 222.48 x 177.93 um at 48.0%, not yet fixed | place_2 | 78d6bad |
| SLVT share | at most 25% of instances | 0% (placed) | place_2 | 78d6bad |
| Input and output budgets | 500 ps in_*, 625 ps out_*, half period on ring_* | constrained; early sign-off passes | place_2 | 78d6bad |
| Signal layers | M1 to M7, power on M8 and M9 | set in the flow; not routed yet | place_2 | 78d6bad |
| Static IR drop | at most 3% per rail | not run | | |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | verify_1 | 361832a |

## What you need

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs the
  block off.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
  Yosys with `read_slang`, Verilator and KLayout.
- Python 3.11 with pytest for the model.

## Test command

    make ci

It runs the model's tests, `signoff run signoff/dgr.toml --only
lock,design,bench,mutants`, the flow through placement with its placement
checks, `signoff run --early` on the placed database and
`flow/check_floorplan.py`. `.ci/run` installs pytest and calls it. A whole
run took 17 minutes on a clean checkout, with the flow on eight cores.

## Make targets

| Target | Does |
|---|---|
| `model` | runs the model's tests |
| `cases` | writes `tests/cases` again from `model/gen_cases.py` |
| `bench`, `verify` | sign-off's design and bench checks, and with mutants |
| `netlist`, `synth`, `floorplan`, `place` | the flow stages; each reruns only when the content of its inputs changed |
| `check-place`, `check-floorplan`, `early` | placement checks, floorplan and scan targets, early sign-off |
| `report`, `image` | placed timing report and the layout picture |

Make `build/` a link to a folder of your own outside the checkout if you
want the build to survive a new checkout.

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dgr` |
| `model/` | Python reference model, case generator and its tests |
| `tb/` | self-checking top-level testbench, eleven runs |
| `tests/cases/` | bench cases written by `model/gen_cases.py` |
| `constraints/` | SDC of the modes func and shift |
| `flow/` | flow settings and hooks on OpenROAD-flow-scripts |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and layout pictures |

## Open items

- The clock tree, hold repair, scan chain stitching, routing, GDS and the
  hand-off views are not built yet. B3 of the design review (SRAM clock
  lead at FF) stays open until the tree exists.
- Six mutants survive (listed in `runs/verify_1.rst`); the bars are met.
- The outline is fixed at RTL freeze.
