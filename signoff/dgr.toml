# dgr sign-off configuration

include = "signoff/dgr.limits.toml"
design = "design.json"
patience = 3

# The database to judge; -D stage=3_place reads the placed one while working.
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/dgr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dgr/base/$stage.odb"
gds = "build/flow/results/asap7/dgr/base/6_final.gds"

# Functional mode, scan disabled
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# Scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's behavioural model, read in place; signoff drops its OR of each write
[[macro]]
name = "fakeram_256x128"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v"]

# Feed points of the processor's bumps, 50 um apart on each rail and staggered
# between the rails, on the M9 straps of flow/pdn.tcl.
[power]
sources.VDD = [
  ["M9", 9.9, 10.0], ["M9", 59.9, 10.0], ["M9", 109.9, 10.0], ["M9", 159.9, 10.0],
  ["M9", 209.9, 10.0], ["M9", 9.9, 60.0], ["M9", 59.9, 60.0], ["M9", 109.9, 60.0],
  ["M9", 159.9, 60.0], ["M9", 209.9, 60.0], ["M9", 9.9, 110.0], ["M9", 59.9, 110.0],
  ["M9", 109.9, 110.0], ["M9", 159.9, 110.0], ["M9", 209.9, 110.0], ["M9", 9.9, 160.0],
  ["M9", 59.9, 160.0], ["M9", 109.9, 160.0], ["M9", 159.9, 160.0], ["M9", 209.9, 160.0],
]
sources.VSS = [
  ["M9", 31.7, 35.0], ["M9", 81.7, 35.0], ["M9", 131.7, 35.0], ["M9", 181.7, 35.0],
  ["M9", 31.7, 85.0], ["M9", 81.7, 85.0], ["M9", 131.7, 85.0], ["M9", 181.7, 85.0],
  ["M9", 31.7, 135.0], ["M9", 81.7, 135.0], ["M9", 131.7, 135.0], ["M9", 181.7, 135.0],
]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "flops are swapped to scan flops after synthesis and chains are stitched after global placement; the RTL holds the scan ports with outputs tied low"
