# Routed timing, before finish: the detailed-routed database on parasitics
# extracted with the platform's rules, with the flow's constraints. It reads
# the routed database ahead of the whole sign-off run, whose timing stands.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_report.spef
read_spef $::env(RESULTS_DIR)/5_route_report.spef

# worst setup and hold over both corners, then the worst paths at each corner
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach scene {slow fast} {
  puts "report-route: corner $scene"
  report_checks -path_delay max -scenes $scene -group_path_count 5 -endpoint_path_count 1 -format summary -digits 1
  report_checks -path_delay min -scenes $scene -group_path_count 5 -endpoint_path_count 1 -format summary -digits 1
  report_check_types -scenes $scene -max_slew -max_capacitance -violators -digits 1
}
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {fanout cap slew} -digits 1
