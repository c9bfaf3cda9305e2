# penstemon-dgr

dgr is the duplicate and ghost resolver of a track-finding processor. After
each layer update it takes up to four track candidates every two cycles from
the update engines, compares each with a window of recent candidates and with
the others of its group, prunes the loser of every pair that shares enough
stubs and every candidate above its layer's chi-square cut, keeps the full
256-bit records in eight SRAM macros, and sends the survivors on four lanes to
the next layer's engines. A serial register ring on its own clock holds the
settings and the counters. It is one flat block on ASAP7 at 800 MHz.

![Layout after global routing, run route_7](runs/route_7_grt.png)

The block is not signed off. Run route_7 took the frozen RTL through scan
stitching, the clock tree and global routing, and was in detailed routing
when this was written. No whole sign-off run of a routed block has been
made yet. The checks that judge the netlist, the placement and the bench
passed on route_7's database after global routing, and the project's own
checks that need no parasitics ran there too (record `runs/signoff_0.rst`).
`signoff/pending` lists the one own check that failed.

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
| Main clock | 1,250 ps at SS, 40 ps uncertainty, 5% OCV | setup WNS -18.0 ps on one clock-gate enable, on global routes | route_7 | 0c89316 |
| Hold at FF | 8 ps uncertainty | met with 10 ps margin after the tree (5,127 buffers); about 1,160 endpoints down to -28 ps on global routes | route_6 | c4677ba |
| Clock insertion | under 400 ps at SS | 381 to 399 ps register mean, placement estimate | route_2, route_7 | 0c89316 |
| SRAM clock lead at FF | at least 10 ps | 77 to 100 ps, placement estimate | route_1, route_2 | 30e468a |
| Throughput in | 1.6 Gsps | 1.6 Gsps | bench test=workload | 93f9cf2 |
| Throughput out | 1.6 Gsps | 1.6 Gsps | bench test=workload | 93f9cf2 |
| Eviction to output | at most 5 cycles | 4 cycles | bench test=workload | 93f9cf2 |
| Window depth | 8 to 24 | 8 | synth_w16 | 361832a |
| Size | about 50,000 cells | 53,427 synthesized | place_2 | 78d6bad |
| Outline | 1.25 to 1 from 48% starting utilization | core 222.48 x 177.93 um at 47.97%, die 227.88 x 182.25 um, both 1.25 to 1 | route_7 | 0c89316 |
| Scan | full scan, 9 chains | 8 chains of 1,032 to 1,036 flops on clk, 355 on ring_clk; all nine shift in simulation of the netlist | route_7 (global routes) | 0c89316 |
| Signal layers | M1 to M7, power on M8 and M9 | global routes on M2 to M7, 0 overflow (24.3% of tracks) | route_7 | 0c89316 |
| SLVT share | at most 25% of instances | 0.41% of 61,661 logic cells | route_7 (global routes) | 0c89316 |
| Equivalence, gate simulation, crossings | signoff's function and logic checks | equiv, rtl, gatesim, crossings and structure pass | route_7 (global routes) | 0c89316 |
| Reset in four-state simulation | no control output unknown after reset | 1,044 unknown samples (scan_out, and in_ready before the first settings copy) | route_7 (global routes) | 0c89316 |
| Static IR drop | at most 3% per rail | not run | | |
| Coverage | 90% of lines and branches | 100% and 100% | verify_2 | 93f9cf2 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | verify_2 | 93f9cf2 |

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

- Detailed routing, fill, GDS, the views and the whole sign-off run of the
  routed block. The flow reaches GDS by `make gds`; route_7 was in detailed
  routing.
- Setup at one clock gate: `store[0].lane_out/main_gate` misses its enable
  check by 18 ps on global routes (runs/route_2.rst).
- Hold after global routing: the repair on the global routes stalled, so the
  hold left after the tree goes to sign-off, and an ECO on the routed
  database is the next step.
- check-xprop fails: scan_out shows an unreset data register in
  functional mode, and in_ready is unknown in four-state simulation until
  the first settings copy (runs/signoff_0.rst).
- Clock insertion is at the aim of 400 ps, and skew between registers has
  not been measured on a routed block.
- Three mutants survive, each read as unreachable but not proved
  (runs/verify_2.rst).
