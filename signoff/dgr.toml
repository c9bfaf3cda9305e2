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

# Feed of the processor's bumps (integration notes, Power feed): a 25 um
# grid from (14, 16) um with VDD and VSS alternating. Each bump gives ten
# points 1.6 um apart along the M9 strap under its 16 um pad, two lines a
# bump, rows from the south. The points are written by the script in the
# run record "Static IR drop with the processor's bump array".
[power]
sources.VDD = [
  ["M9", 12.4, 8.8], ["M9", 12.4, 10.4], ["M9", 12.4, 12.0], ["M9", 12.4, 13.6], ["M9", 12.4, 15.2],
  ["M9", 12.4, 16.8], ["M9", 12.4, 18.4], ["M9", 12.4, 20.0], ["M9", 12.4, 21.6], ["M9", 12.4, 23.2],
  ["M9", 62.4, 8.8], ["M9", 62.4, 10.4], ["M9", 62.4, 12.0], ["M9", 62.4, 13.6], ["M9", 62.4, 15.2],
  ["M9", 62.4, 16.8], ["M9", 62.4, 18.4], ["M9", 62.4, 20.0], ["M9", 62.4, 21.6], ["M9", 62.4, 23.2],
  ["M9", 112.4, 8.8], ["M9", 112.4, 10.4], ["M9", 112.4, 12.0], ["M9", 112.4, 13.6], ["M9", 112.4, 15.2],
  ["M9", 112.4, 16.8], ["M9", 112.4, 18.4], ["M9", 112.4, 20.0], ["M9", 112.4, 21.6], ["M9", 112.4, 23.2],
  ["M9", 162.4, 8.8], ["M9", 162.4, 10.4], ["M9", 162.4, 12.0], ["M9", 162.4, 13.6], ["M9", 162.4, 15.2],
  ["M9", 162.4, 16.8], ["M9", 162.4, 18.4], ["M9", 162.4, 20.0], ["M9", 162.4, 21.6], ["M9", 162.4, 23.2],
  ["M9", 212.4, 8.8], ["M9", 212.4, 10.4], ["M9", 212.4, 12.0], ["M9", 212.4, 13.6], ["M9", 212.4, 15.2],
  ["M9", 212.4, 16.8], ["M9", 212.4, 18.4], ["M9", 212.4, 20.0], ["M9", 212.4, 21.6], ["M9", 212.4, 23.2],
  ["M9", 37.4, 33.8], ["M9", 37.4, 35.4], ["M9", 37.4, 37.0], ["M9", 37.4, 38.6], ["M9", 37.4, 40.2],
  ["M9", 37.4, 41.8], ["M9", 37.4, 43.4], ["M9", 37.4, 45.0], ["M9", 37.4, 46.6], ["M9", 37.4, 48.2],
  ["M9", 87.4, 33.8], ["M9", 87.4, 35.4], ["M9", 87.4, 37.0], ["M9", 87.4, 38.6], ["M9", 87.4, 40.2],
  ["M9", 87.4, 41.8], ["M9", 87.4, 43.4], ["M9", 87.4, 45.0], ["M9", 87.4, 46.6], ["M9", 87.4, 48.2],
  ["M9", 137.4, 33.8], ["M9", 137.4, 35.4], ["M9", 137.4, 37.0], ["M9", 137.4, 38.6], ["M9", 137.4, 40.2],
  ["M9", 137.4, 41.8], ["M9", 137.4, 43.4], ["M9", 137.4, 45.0], ["M9", 137.4, 46.6], ["M9", 137.4, 48.2],
  ["M9", 187.4, 33.8], ["M9", 187.4, 35.4], ["M9", 187.4, 37.0], ["M9", 187.4, 38.6], ["M9", 187.4, 40.2],
  ["M9", 187.4, 41.8], ["M9", 187.4, 43.4], ["M9", 187.4, 45.0], ["M9", 187.4, 46.6], ["M9", 187.4, 48.2],
  ["M9", 12.4, 58.8], ["M9", 12.4, 60.4], ["M9", 12.4, 62.0], ["M9", 12.4, 63.6], ["M9", 12.4, 65.2],
  ["M9", 12.4, 66.8], ["M9", 12.4, 68.4], ["M9", 12.4, 70.0], ["M9", 12.4, 71.6], ["M9", 12.4, 73.2],
  ["M9", 62.4, 58.8], ["M9", 62.4, 60.4], ["M9", 62.4, 62.0], ["M9", 62.4, 63.6], ["M9", 62.4, 65.2],
  ["M9", 62.4, 66.8], ["M9", 62.4, 68.4], ["M9", 62.4, 70.0], ["M9", 62.4, 71.6], ["M9", 62.4, 73.2],
  ["M9", 112.4, 58.8], ["M9", 112.4, 60.4], ["M9", 112.4, 62.0], ["M9", 112.4, 63.6], ["M9", 112.4, 65.2],
  ["M9", 112.4, 66.8], ["M9", 112.4, 68.4], ["M9", 112.4, 70.0], ["M9", 112.4, 71.6], ["M9", 112.4, 73.2],
  ["M9", 162.4, 58.8], ["M9", 162.4, 60.4], ["M9", 162.4, 62.0], ["M9", 162.4, 63.6], ["M9", 162.4, 65.2],
  ["M9", 162.4, 66.8], ["M9", 162.4, 68.4], ["M9", 162.4, 70.0], ["M9", 162.4, 71.6], ["M9", 162.4, 73.2],
  ["M9", 212.4, 58.8], ["M9", 212.4, 60.4], ["M9", 212.4, 62.0], ["M9", 212.4, 63.6], ["M9", 212.4, 65.2],
  ["M9", 212.4, 66.8], ["M9", 212.4, 68.4], ["M9", 212.4, 70.0], ["M9", 212.4, 71.6], ["M9", 212.4, 73.2],
  ["M9", 37.4, 83.8], ["M9", 37.4, 85.4], ["M9", 37.4, 87.0], ["M9", 37.4, 88.6], ["M9", 37.4, 90.2],
  ["M9", 37.4, 91.8], ["M9", 37.4, 93.4], ["M9", 37.4, 95.0], ["M9", 37.4, 96.6], ["M9", 37.4, 98.2],
  ["M9", 87.4, 83.8], ["M9", 87.4, 85.4], ["M9", 87.4, 87.0], ["M9", 87.4, 88.6], ["M9", 87.4, 90.2],
  ["M9", 87.4, 91.8], ["M9", 87.4, 93.4], ["M9", 87.4, 95.0], ["M9", 87.4, 96.6], ["M9", 87.4, 98.2],
  ["M9", 137.4, 83.8], ["M9", 137.4, 85.4], ["M9", 137.4, 87.0], ["M9", 137.4, 88.6], ["M9", 137.4, 90.2],
  ["M9", 137.4, 91.8], ["M9", 137.4, 93.4], ["M9", 137.4, 95.0], ["M9", 137.4, 96.6], ["M9", 137.4, 98.2],
  ["M9", 187.4, 83.8], ["M9", 187.4, 85.4], ["M9", 187.4, 87.0], ["M9", 187.4, 88.6], ["M9", 187.4, 90.2],
  ["M9", 187.4, 91.8], ["M9", 187.4, 93.4], ["M9", 187.4, 95.0], ["M9", 187.4, 96.6], ["M9", 187.4, 98.2],
  ["M9", 12.4, 108.8], ["M9", 12.4, 110.4], ["M9", 12.4, 112.0], ["M9", 12.4, 113.6], ["M9", 12.4, 115.2],
  ["M9", 12.4, 116.8], ["M9", 12.4, 118.4], ["M9", 12.4, 120.0], ["M9", 12.4, 121.6], ["M9", 12.4, 123.2],
  ["M9", 62.4, 108.8], ["M9", 62.4, 110.4], ["M9", 62.4, 112.0], ["M9", 62.4, 113.6], ["M9", 62.4, 115.2],
  ["M9", 62.4, 116.8], ["M9", 62.4, 118.4], ["M9", 62.4, 120.0], ["M9", 62.4, 121.6], ["M9", 62.4, 123.2],
  ["M9", 112.4, 108.8], ["M9", 112.4, 110.4], ["M9", 112.4, 112.0], ["M9", 112.4, 113.6], ["M9", 112.4, 115.2],
  ["M9", 112.4, 116.8], ["M9", 112.4, 118.4], ["M9", 112.4, 120.0], ["M9", 112.4, 121.6], ["M9", 112.4, 123.2],
  ["M9", 162.4, 108.8], ["M9", 162.4, 110.4], ["M9", 162.4, 112.0], ["M9", 162.4, 113.6], ["M9", 162.4, 115.2],
  ["M9", 162.4, 116.8], ["M9", 162.4, 118.4], ["M9", 162.4, 120.0], ["M9", 162.4, 121.6], ["M9", 162.4, 123.2],
  ["M9", 212.4, 108.8], ["M9", 212.4, 110.4], ["M9", 212.4, 112.0], ["M9", 212.4, 113.6], ["M9", 212.4, 115.2],
  ["M9", 212.4, 116.8], ["M9", 212.4, 118.4], ["M9", 212.4, 120.0], ["M9", 212.4, 121.6], ["M9", 212.4, 123.2],
  ["M9", 37.4, 133.8], ["M9", 37.4, 135.4], ["M9", 37.4, 137.0], ["M9", 37.4, 138.6], ["M9", 37.4, 140.2],
  ["M9", 37.4, 141.8], ["M9", 37.4, 143.4], ["M9", 37.4, 145.0], ["M9", 37.4, 146.6], ["M9", 37.4, 148.2],
  ["M9", 87.4, 133.8], ["M9", 87.4, 135.4], ["M9", 87.4, 137.0], ["M9", 87.4, 138.6], ["M9", 87.4, 140.2],
  ["M9", 87.4, 141.8], ["M9", 87.4, 143.4], ["M9", 87.4, 145.0], ["M9", 87.4, 146.6], ["M9", 87.4, 148.2],
  ["M9", 137.4, 133.8], ["M9", 137.4, 135.4], ["M9", 137.4, 137.0], ["M9", 137.4, 138.6], ["M9", 137.4, 140.2],
  ["M9", 137.4, 141.8], ["M9", 137.4, 143.4], ["M9", 137.4, 145.0], ["M9", 137.4, 146.6], ["M9", 137.4, 148.2],
  ["M9", 187.4, 133.8], ["M9", 187.4, 135.4], ["M9", 187.4, 137.0], ["M9", 187.4, 138.6], ["M9", 187.4, 140.2],
  ["M9", 187.4, 141.8], ["M9", 187.4, 143.4], ["M9", 187.4, 145.0], ["M9", 187.4, 146.6], ["M9", 187.4, 148.2],
  ["M9", 12.4, 158.8], ["M9", 12.4, 160.4], ["M9", 12.4, 162.0], ["M9", 12.4, 163.6], ["M9", 12.4, 165.2],
  ["M9", 12.4, 166.8], ["M9", 12.4, 168.4], ["M9", 12.4, 170.0], ["M9", 12.4, 171.6], ["M9", 12.4, 173.2],
  ["M9", 62.4, 158.8], ["M9", 62.4, 160.4], ["M9", 62.4, 162.0], ["M9", 62.4, 163.6], ["M9", 62.4, 165.2],
  ["M9", 62.4, 166.8], ["M9", 62.4, 168.4], ["M9", 62.4, 170.0], ["M9", 62.4, 171.6], ["M9", 62.4, 173.2],
  ["M9", 112.4, 158.8], ["M9", 112.4, 160.4], ["M9", 112.4, 162.0], ["M9", 112.4, 163.6], ["M9", 112.4, 165.2],
  ["M9", 112.4, 166.8], ["M9", 112.4, 168.4], ["M9", 112.4, 170.0], ["M9", 112.4, 171.6], ["M9", 112.4, 173.2],
  ["M9", 162.4, 158.8], ["M9", 162.4, 160.4], ["M9", 162.4, 162.0], ["M9", 162.4, 163.6], ["M9", 162.4, 165.2],
  ["M9", 162.4, 166.8], ["M9", 162.4, 168.4], ["M9", 162.4, 170.0], ["M9", 162.4, 171.6], ["M9", 162.4, 173.2],
  ["M9", 212.4, 158.8], ["M9", 212.4, 160.4], ["M9", 212.4, 162.0], ["M9", 212.4, 163.6], ["M9", 212.4, 165.2],
  ["M9", 212.4, 166.8], ["M9", 212.4, 168.4], ["M9", 212.4, 170.0], ["M9", 212.4, 171.6], ["M9", 212.4, 173.2],
]
sources.VSS = [
  ["M9", 40.6, 8.8], ["M9", 40.6, 10.4], ["M9", 40.6, 12.0], ["M9", 40.6, 13.6], ["M9", 40.6, 15.2],
  ["M9", 40.6, 16.8], ["M9", 40.6, 18.4], ["M9", 40.6, 20.0], ["M9", 40.6, 21.6], ["M9", 40.6, 23.2],
  ["M9", 90.6, 8.8], ["M9", 90.6, 10.4], ["M9", 90.6, 12.0], ["M9", 90.6, 13.6], ["M9", 90.6, 15.2],
  ["M9", 90.6, 16.8], ["M9", 90.6, 18.4], ["M9", 90.6, 20.0], ["M9", 90.6, 21.6], ["M9", 90.6, 23.2],
  ["M9", 140.6, 8.8], ["M9", 140.6, 10.4], ["M9", 140.6, 12.0], ["M9", 140.6, 13.6], ["M9", 140.6, 15.2],
  ["M9", 140.6, 16.8], ["M9", 140.6, 18.4], ["M9", 140.6, 20.0], ["M9", 140.6, 21.6], ["M9", 140.6, 23.2],
  ["M9", 190.6, 8.8], ["M9", 190.6, 10.4], ["M9", 190.6, 12.0], ["M9", 190.6, 13.6], ["M9", 190.6, 15.2],
  ["M9", 190.6, 16.8], ["M9", 190.6, 18.4], ["M9", 190.6, 20.0], ["M9", 190.6, 21.6], ["M9", 190.6, 23.2],
  ["M9", 15.6, 33.8], ["M9", 15.6, 35.4], ["M9", 15.6, 37.0], ["M9", 15.6, 38.6], ["M9", 15.6, 40.2],
  ["M9", 15.6, 41.8], ["M9", 15.6, 43.4], ["M9", 15.6, 45.0], ["M9", 15.6, 46.6], ["M9", 15.6, 48.2],
  ["M9", 65.6, 33.8], ["M9", 65.6, 35.4], ["M9", 65.6, 37.0], ["M9", 65.6, 38.6], ["M9", 65.6, 40.2],
  ["M9", 65.6, 41.8], ["M9", 65.6, 43.4], ["M9", 65.6, 45.0], ["M9", 65.6, 46.6], ["M9", 65.6, 48.2],
  ["M9", 115.6, 33.8], ["M9", 115.6, 35.4], ["M9", 115.6, 37.0], ["M9", 115.6, 38.6], ["M9", 115.6, 40.2],
  ["M9", 115.6, 41.8], ["M9", 115.6, 43.4], ["M9", 115.6, 45.0], ["M9", 115.6, 46.6], ["M9", 115.6, 48.2],
  ["M9", 165.6, 33.8], ["M9", 165.6, 35.4], ["M9", 165.6, 37.0], ["M9", 165.6, 38.6], ["M9", 165.6, 40.2],
  ["M9", 165.6, 41.8], ["M9", 165.6, 43.4], ["M9", 165.6, 45.0], ["M9", 165.6, 46.6], ["M9", 165.6, 48.2],
  ["M9", 215.6, 33.8], ["M9", 215.6, 35.4], ["M9", 215.6, 37.0], ["M9", 215.6, 38.6], ["M9", 215.6, 40.2],
  ["M9", 215.6, 41.8], ["M9", 215.6, 43.4], ["M9", 215.6, 45.0], ["M9", 215.6, 46.6], ["M9", 215.6, 48.2],
  ["M9", 40.6, 58.8], ["M9", 40.6, 60.4], ["M9", 40.6, 62.0], ["M9", 40.6, 63.6], ["M9", 40.6, 65.2],
  ["M9", 40.6, 66.8], ["M9", 40.6, 68.4], ["M9", 40.6, 70.0], ["M9", 40.6, 71.6], ["M9", 40.6, 73.2],
  ["M9", 90.6, 58.8], ["M9", 90.6, 60.4], ["M9", 90.6, 62.0], ["M9", 90.6, 63.6], ["M9", 90.6, 65.2],
  ["M9", 90.6, 66.8], ["M9", 90.6, 68.4], ["M9", 90.6, 70.0], ["M9", 90.6, 71.6], ["M9", 90.6, 73.2],
  ["M9", 140.6, 58.8], ["M9", 140.6, 60.4], ["M9", 140.6, 62.0], ["M9", 140.6, 63.6], ["M9", 140.6, 65.2],
  ["M9", 140.6, 66.8], ["M9", 140.6, 68.4], ["M9", 140.6, 70.0], ["M9", 140.6, 71.6], ["M9", 140.6, 73.2],
  ["M9", 190.6, 58.8], ["M9", 190.6, 60.4], ["M9", 190.6, 62.0], ["M9", 190.6, 63.6], ["M9", 190.6, 65.2],
  ["M9", 190.6, 66.8], ["M9", 190.6, 68.4], ["M9", 190.6, 70.0], ["M9", 190.6, 71.6], ["M9", 190.6, 73.2],
  ["M9", 15.6, 83.8], ["M9", 15.6, 85.4], ["M9", 15.6, 87.0], ["M9", 15.6, 88.6], ["M9", 15.6, 90.2],
  ["M9", 15.6, 91.8], ["M9", 15.6, 93.4], ["M9", 15.6, 95.0], ["M9", 15.6, 96.6], ["M9", 15.6, 98.2],
  ["M9", 65.6, 83.8], ["M9", 65.6, 85.4], ["M9", 65.6, 87.0], ["M9", 65.6, 88.6], ["M9", 65.6, 90.2],
  ["M9", 65.6, 91.8], ["M9", 65.6, 93.4], ["M9", 65.6, 95.0], ["M9", 65.6, 96.6], ["M9", 65.6, 98.2],
  ["M9", 115.6, 83.8], ["M9", 115.6, 85.4], ["M9", 115.6, 87.0], ["M9", 115.6, 88.6], ["M9", 115.6, 90.2],
  ["M9", 115.6, 91.8], ["M9", 115.6, 93.4], ["M9", 115.6, 95.0], ["M9", 115.6, 96.6], ["M9", 115.6, 98.2],
  ["M9", 165.6, 83.8], ["M9", 165.6, 85.4], ["M9", 165.6, 87.0], ["M9", 165.6, 88.6], ["M9", 165.6, 90.2],
  ["M9", 165.6, 91.8], ["M9", 165.6, 93.4], ["M9", 165.6, 95.0], ["M9", 165.6, 96.6], ["M9", 165.6, 98.2],
  ["M9", 215.6, 83.8], ["M9", 215.6, 85.4], ["M9", 215.6, 87.0], ["M9", 215.6, 88.6], ["M9", 215.6, 90.2],
  ["M9", 215.6, 91.8], ["M9", 215.6, 93.4], ["M9", 215.6, 95.0], ["M9", 215.6, 96.6], ["M9", 215.6, 98.2],
  ["M9", 40.6, 108.8], ["M9", 40.6, 110.4], ["M9", 40.6, 112.0], ["M9", 40.6, 113.6], ["M9", 40.6, 115.2],
  ["M9", 40.6, 116.8], ["M9", 40.6, 118.4], ["M9", 40.6, 120.0], ["M9", 40.6, 121.6], ["M9", 40.6, 123.2],
  ["M9", 90.6, 108.8], ["M9", 90.6, 110.4], ["M9", 90.6, 112.0], ["M9", 90.6, 113.6], ["M9", 90.6, 115.2],
  ["M9", 90.6, 116.8], ["M9", 90.6, 118.4], ["M9", 90.6, 120.0], ["M9", 90.6, 121.6], ["M9", 90.6, 123.2],
  ["M9", 140.6, 108.8], ["M9", 140.6, 110.4], ["M9", 140.6, 112.0], ["M9", 140.6, 113.6], ["M9", 140.6, 115.2],
  ["M9", 140.6, 116.8], ["M9", 140.6, 118.4], ["M9", 140.6, 120.0], ["M9", 140.6, 121.6], ["M9", 140.6, 123.2],
  ["M9", 190.6, 108.8], ["M9", 190.6, 110.4], ["M9", 190.6, 112.0], ["M9", 190.6, 113.6], ["M9", 190.6, 115.2],
  ["M9", 190.6, 116.8], ["M9", 190.6, 118.4], ["M9", 190.6, 120.0], ["M9", 190.6, 121.6], ["M9", 190.6, 123.2],
  ["M9", 15.6, 133.8], ["M9", 15.6, 135.4], ["M9", 15.6, 137.0], ["M9", 15.6, 138.6], ["M9", 15.6, 140.2],
  ["M9", 15.6, 141.8], ["M9", 15.6, 143.4], ["M9", 15.6, 145.0], ["M9", 15.6, 146.6], ["M9", 15.6, 148.2],
  ["M9", 65.6, 133.8], ["M9", 65.6, 135.4], ["M9", 65.6, 137.0], ["M9", 65.6, 138.6], ["M9", 65.6, 140.2],
  ["M9", 65.6, 141.8], ["M9", 65.6, 143.4], ["M9", 65.6, 145.0], ["M9", 65.6, 146.6], ["M9", 65.6, 148.2],
  ["M9", 115.6, 133.8], ["M9", 115.6, 135.4], ["M9", 115.6, 137.0], ["M9", 115.6, 138.6], ["M9", 115.6, 140.2],
  ["M9", 115.6, 141.8], ["M9", 115.6, 143.4], ["M9", 115.6, 145.0], ["M9", 115.6, 146.6], ["M9", 115.6, 148.2],
  ["M9", 165.6, 133.8], ["M9", 165.6, 135.4], ["M9", 165.6, 137.0], ["M9", 165.6, 138.6], ["M9", 165.6, 140.2],
  ["M9", 165.6, 141.8], ["M9", 165.6, 143.4], ["M9", 165.6, 145.0], ["M9", 165.6, 146.6], ["M9", 165.6, 148.2],
  ["M9", 215.6, 133.8], ["M9", 215.6, 135.4], ["M9", 215.6, 137.0], ["M9", 215.6, 138.6], ["M9", 215.6, 140.2],
  ["M9", 215.6, 141.8], ["M9", 215.6, 143.4], ["M9", 215.6, 145.0], ["M9", 215.6, 146.6], ["M9", 215.6, 148.2],
  ["M9", 40.6, 158.8], ["M9", 40.6, 160.4], ["M9", 40.6, 162.0], ["M9", 40.6, 163.6], ["M9", 40.6, 165.2],
  ["M9", 40.6, 166.8], ["M9", 40.6, 168.4], ["M9", 40.6, 170.0], ["M9", 40.6, 171.6], ["M9", 40.6, 173.2],
  ["M9", 90.6, 158.8], ["M9", 90.6, 160.4], ["M9", 90.6, 162.0], ["M9", 90.6, 163.6], ["M9", 90.6, 165.2],
  ["M9", 90.6, 166.8], ["M9", 90.6, 168.4], ["M9", 90.6, 170.0], ["M9", 90.6, 171.6], ["M9", 90.6, 173.2],
  ["M9", 140.6, 158.8], ["M9", 140.6, 160.4], ["M9", 140.6, 162.0], ["M9", 140.6, 163.6], ["M9", 140.6, 165.2],
  ["M9", 140.6, 166.8], ["M9", 140.6, 168.4], ["M9", 140.6, 170.0], ["M9", 140.6, 171.6], ["M9", 140.6, 173.2],
  ["M9", 190.6, 158.8], ["M9", 190.6, 160.4], ["M9", 190.6, 162.0], ["M9", 190.6, 163.6], ["M9", 190.6, 165.2],
  ["M9", 190.6, 166.8], ["M9", 190.6, 168.4], ["M9", 190.6, 170.0], ["M9", 190.6, 171.6], ["M9", 190.6, 173.2],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after synthesis with their scan inputs tied low, and the chains are stitched after global placement; the RTL holds the scan ports with outputs tied low"
