# dgr back-end settings

# clock tree
export PRE_CTS_TCL = $(DGR_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(DGR_FLOW)/post_cts.tcl
# The tree is built of SLVT buffers, which took the latest register arrival
# at SS from 379 to 330 ps against LVT on the same placement. There are a few
# hundred of them, well inside the SLVT share.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL

# Clock gates are cloned to one per 24 registers, each placed at its
# cluster and driving it without buffers.
export DGR_GATE_SINKS = 24
export DGR_GATE_CELL = ICGx3_ASAP7_75t_SL

# Each bank's SRAMs hang on a buffer of their own, tapped into the tree at
# the level that puts them closest to 30 ps ahead of the registers at FF.
export DGR_SRAM_CLOCK_CELL = BUFx12_ASAP7_75t_SL
export DGR_SRAM_LEAD_PS = 30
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
