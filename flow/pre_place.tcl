# before global placement

# Seed each lane's output-buffer state registers next to its out_ready pin
# (flow/lane_seed.tcl); the hook after global placement lets them go.
source $::env(DGR_FLOW)/read_path.tcl
source $::env(DGR_FLOW)/lane_seed.tcl
lane_seed
