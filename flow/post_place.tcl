# after detailed placement

# connect the supply pins of the cells that repair added
global_connect

# stop on faults before the database is written
source $::env(DGR_FLOW)/check_place.tcl
