# dgr back-end settings

# clock tree
export PRE_CTS_TCL = $(DGR_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(DGR_FLOW)/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(DGR_FLOW)/pre_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(DGR_FLOW)/post_grt.tcl
export PRE_DETAIL_ROUTE_TCL = $(DGR_FLOW)/pre_route.tcl

# Fill with plain filler cells alone. Decap cells carry M1 shapes, and put in
# after routing they can break spacing to the signal wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# final report
export PRE_FINAL_REPORT_TCL = $(DGR_FLOW)/pre_final.tcl
