# repair on the global routes

# The flow's own repair runs here instead, so that the legalizer may move its
# buffers further. The SRAM pins at the north end of a channel lie 80 um from
# the nearest row, since the pin channels have none, and long nets to them get
# wire buffers in the channel.
set displacement {30 90}

# Repair slew and capacitance with 42% of margin. Route_9 repaired to the
# limit on the global-route estimate and ended with 45 pins over 320 ps at SS
# after detailed routing, on nets of 50 to 209 um. Route_12, with 20% of
# margin, left 7 pins over at SS: on its long nets (145 to 205 um) the
# extracted slew was up to 1.69 times the global-route estimate, and a
# margin of 42% brings 320 / 1.69 = 189 ps within the repair's reach.
set design_margin {-slew_margin 42 -cap_margin 20 -verbose}
estimate_parasitics -global_routing
repair_design {*}$design_margin
global_route -start_incremental
detailed_placement -max_displacement $displacement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Repair setup with a margin. Route_8 left -1.7 ps on out_data[230] at SS
# after repair to zero on the global routes, and in route_9 the out_ready[0]
# path lost 55 ps from the global to the detailed routes, with 10 ps of
# margin. The margin is 25 ps, as in the trials of route_10 and route_11.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 25 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement -max_displacement $displacement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Repair hold on the global routes at both corners, with the SRAM read path
# held, since its hold belongs to the clock tree. The repair after the tree
# times placement wires only, and route_8 then missed hold by up to 16 ps at
# FF after detailed routing. Route_9, with 15 ps of margin, lost 9.7 ps of
# hold slack from the global to the detailed routes and ended at +2.0 ps at
# FF; the margin is 20 ps.
source $::env(DGR_FLOW)/read_path.tcl
lassign [sram_read_cone] read_nets read_ends
foreach net [dict values $read_nets] {
  $net setDoNotTouch 1
}
puts "grt: SRAM read path held, [dict size $read_nets] nets, [dict size $read_ends] registers"
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 20 -verbose
foreach net [dict values $read_nets] {
  $net setDoNotTouch 0
}
global_route -start_incremental
detailed_placement -max_displacement $displacement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt

# Repair hold once more with 35 ps of margin on the paths that start at the
# input ports, and on no other net. In route_12 these paths lost up to 23.4 ps
# of hold slack from the global to the detailed routes (median 4.2 ps),
# against up to 11.0 ps on paths from registers: the global route
# overestimates the short nets from the input buffers (scan_in[1]: 17.2 fF
# against 8.2 fF extracted), and the repair with 20 ps of margin left
# scan_in[1] at -0.9 ps at FF. The ports are those of the scan chains, the
# ring, the resets and the input lanes; in route_13, with the first four
# alone, in_data[486] was the worst hold path at FF on the global routes
# (+16.3 ps). out_ready, scan_en and test_mode are left out: out_ready[0]
# is the block's worst setup path, and the other two drive trees to every
# scan register. Every net outside the fanout cone of these ports is held
# while the repair runs.
set hold_ports [port_nets {scan_in* ring_in ring_shift ring_capture ring_update rst_n ring_rst_n in_valid* in_data*} 1043]
lassign [fanout_cone $hold_ports] cone_nets cone_ends
set held 0
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { ![dict exists $cone_nets [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held_nets $net
    incr held
  }
}
puts "grt: port hold repair on [dict size $cone_nets] nets to [dict size $cone_ends] registers, $held nets held"
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 35 -verbose
foreach net $held_nets {
  $net setDoNotTouch 0
}
global_route -start_incremental
detailed_placement -max_displacement $displacement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_port_hold.rpt

# Repair slew once more on the legalized buffers. A wire buffer that the first
# repair puts in an SRAM pin channel is moved up to 86 um to a row, and in the
# trial of route_9 one on an SRAM read net was left at 365 ps of input slew at
# SS.
estimate_parasitics -global_routing
repair_design {*}$design_margin
global_route -start_incremental
detailed_placement -max_displacement $displacement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_final.rpt

# Repair setup once more after the last slew repair. In route_13 nothing
# repaired setup after the hold repairs and the last slew repair, and the
# out_ready[0] path went from 25 ps or more to +4.9 ps on the global routes;
# with this repair a Vt swap of one buffer of its enable tree took it to
# +34.6 ps in the trial that followed (runs/route_13.rst).
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 25 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement -max_displacement $displacement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_final_setup.rpt
check_placement -verbose

# write the guides again for the nets that the repair changed
estimate_parasitics -global_routing
global_connect
write_guides $::env(RESULTS_DIR)/route.guide
