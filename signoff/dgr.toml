# dgr sign-off configuration

include = ["signoff/dgr.limits.toml", "signoff/checks.toml"]
design = "design.json"
patience = 3

# The flow's folder and the database to judge; -D stage=3_place reads the
# placed one while working.
[vars]
flow = "build/flow"
stage = "6_final"

[files]
synth = "$flow/results/asap7/dgr/base/1_2_yosys.v"
odb = "$flow/results/asap7/dgr/base/$stage.odb"
gds = "$flow/results/asap7/dgr/base/6_final.gds"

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

# Ring protocol toggles, each through a two-flop synchronizer (specification, Clocks)
[[crossing]]
scheme = "synchroniser"
from = ["ring.capture_toggle", "ring.update_toggle", "ring.snapshot_toggle", "ring.reload_toggle"]
reason = "each toggle changes at most once per handshake and is read only after dgr_sync"

# Reset pins, asserted at any time and synchronized in both edges (specification, Resets)
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins; in test mode the synchronizers are bypassed and the shift mode times the pins"

# Settings copied into the main domain from the ring's shadow
[[crossing]]
scheme = "qualified"
from = ["ring.shadow"]
to = ["ring.settings"]
reason = "the settings clock gate opens only on the E edge after the synchronized update toggle changes, and the shadow holds until the next update"

# Counter snapshot loaded into the ring chain
[[crossing]]
scheme = "qualified"
from = ["ring.snapshot"]
to = ["ring.chain"]
reason = "the chain loads the snapshot only after the synchronized snapshot toggle answers the capture, and the snapshot holds until the next capture"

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
stage = "layout"
reason = "flops are swapped to scan flops after synthesis with their scan inputs tied low, and the chains are stitched after global placement; the RTL holds the scan ports with outputs tied low"
