# Own checks, each failing once on a damaged input

# One stage of chain 3 bypassed in the final database
[[fault]]
name = "scan_stage_bypassed"
build = "CHECK_ODB=$flow/results/asap7/dgr/base/6_final.odb openroad -no_splash -exit checks/faults/scan_skip.tcl"
command = "make check-scan CHECK_RESULTS=$flow/results/asap7/dgr/base"
says = "but shifts through"

# The driver of out_valid[1] reads a net that nothing drives
[[fault]]
name = "xprop_floating_output"
build = "CHECK_ODB=$flow/results/asap7/dgr/base/6_final.odb openroad -no_splash -exit checks/faults/xprop_float.tcl"
command = "make check-xprop CHECK_RESULTS=$flow/results/asap7/dgr/base"
says = "out_valid[1] is"

# The die widened by 10 um to the east
[[fault]]
name = "outline_die_widened"
build = "CHECK_ODB=$flow/results/asap7/dgr/base/6_final.odb openroad -python -no_splash -exit checks/faults/outline_wide.py"
command = "make check-outline CHECK_RESULTS=$flow/results/asap7/dgr/base"
says = "FAIL die aspect"
needs = ["$flow/results/asap7/dgr/base/2_1_floorplan.odb"]

# Half of the LVT cells swapped to SLVT
[[fault]]
name = "vt_slvt_over_share"
build = "CHECK_ODB=$flow/results/asap7/dgr/base/6_final.odb openroad -python -no_splash -exit checks/faults/vt_swap.py"
command = "make check-vt CHECK_RESULTS=$flow/results/asap7/dgr/base"
says = "check-vt: FAIL SLVT"

# One SRAM clocked through 24 hold buffers, after its registers. The SPEF is
# named, so that the damaged database is timed with the flow's parasitics.
[[fault]]
name = "clock_sram_late"
build = "CHECK_ODB=$flow/results/asap7/dgr/base/6_final.odb openroad -python -no_splash -exit checks/faults/clock_late.py"
command = "make check-clock CHECK_RESULTS=$flow/results/asap7/dgr/base CHECK_SPEF=$flow/results/asap7/dgr/base/6_final.spef"
says = "short at store"
needs = ["$flow/results/asap7/dgr/base/6_final.spef"]

# A multicycle path across the prune loop in the functional constraints
[[fault]]
name = "prune_loop_multicycle"
build = "python3 checks/faults/prune_multicycle.py"
command = "make check-prune CHECK_RESULTS=$flow/results/asap7/dgr/base CHECK_SPEF=$flow/results/asap7/dgr/base/6_final.spef"
says = "touches prune_loop: set_multicycle_path"
needs = ["$flow/results/asap7/dgr/base/6_final.spef"]
