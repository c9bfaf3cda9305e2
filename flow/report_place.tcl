# placed timing and mix

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# worst setup and hold over both corners, then the worst path of each at its corner
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -format end -digits 1
report_checks -path_delay min -corner fast -format end -digits 1

# prune loop and the ten worst paths
report_checks -path_delay max -corner slow -path_group prune_loop -fields {fanout cap slew} -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format summary -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format summary -digits 1

# register to register, without the port budgets
report_checks -path_delay max -corner slow -from [all_registers] -to [all_registers] \
  -group_path_count 5 -endpoint_path_count 1 -format summary -digits 1

# area and Vt mix
report_design_area
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour] } {
    dict incr flavours $flavour
  }
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
dict for {flavour count} $flavours {
  puts [format "Vt %-2s %6d instances %5.1f%%" $flavour $count [expr { 100.0 * $count / $total }]]
}
