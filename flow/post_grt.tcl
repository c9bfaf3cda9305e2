# repair on the global routes

# The flow's own repair runs here instead, so that the legalizer may move its
# buffers further. Long nets over the macro row get wire buffers up to 42 um
# from the nearest row, since the pin channels have none.
set displacement {30 50}

# repair slew and capacitance
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement -max_displacement $displacement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Repair setup in full, then hold within a bound of iterations. Each hold move
# reroutes its nets, and an unbounded repair ran for half an hour in run route_1.
estimate_parasitics -global_routing
repair_timing_helper -setup
repair_timing_helper -hold -max_iterations 800
global_route -start_incremental
detailed_placement -max_displacement $displacement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose

# write the guides again for the nets that the repair changed
estimate_parasitics -global_routing
global_connect
write_guides $::env(RESULTS_DIR)/route.guide
