# ECO extraction and figures

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DGR_FLOW)/eco_timing.tcl

# The figures before the ECO are those of the route stage's database.
set label $::env(DGR_ECO_FIGURES)
set database [dict get {before 5_3_fillcell.odb after 5_4_eco.odb} $label]
load_design $database 5_route.sdc
set_propagated_clock [all_clocks]
if { $label eq "before" } {
  file delete -force $::env(REPORTS_DIR)/5_4_eco.rpt
}

# Extract with the platform's rules and annotate each scene. Extraction
# rewrites every wire of the database in memory, so this session never writes
# it. OpenRCX leaves a capacitance summary in the working folder.
set spef $::env(RESULTS_DIR)/5_4_eco_$label.spef
cd $::env(OBJECTS_DIR)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
file delete -force $::env(DESIGN_NAME).totCap
foreach scene $scenes {
  read_spef -corner $scene $spef
}

report_figures $label
