# dgr sign-off configuration

include = "signoff/dgr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/dgr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dgr/base/6_final.odb"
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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "flops are swapped to scan flops after synthesis and chains are stitched after global placement; the RTL holds the scan ports with outputs tied low"
