# repair on the global routes

# The flow's own repair runs here instead, so that the legalizer may move its
# buffers further. The SRAM pins at the north end of a channel lie 80 um from
# the nearest row, since the pin channels have none, and long nets to them get
# wire buffers in the channel.
set displacement {30 90}

# repair slew and capacitance
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement -max_displacement $displacement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Repair setup only. Hold is repaired after the tree, and the hold repair here
# stalled in runs route_1 and route_6 (-130 ps after 28 minutes, and -23 ps
# with 735 buffers and no gain), so what is left goes to sign-off.
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement -max_displacement $displacement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose

# write the guides again for the nets that the repair changed
estimate_parasitics -global_routing
global_connect
write_guides $::env(RESULTS_DIR)/route.guide
