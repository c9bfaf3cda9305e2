# placement checks on the saved database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(DGR_FLOW)/check_place.tcl
