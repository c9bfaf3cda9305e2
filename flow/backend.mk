# dgr back-end settings

# clock tree
export PRE_CTS_TCL = $(DGR_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(DGR_FLOW)/post_cts.tcl
# The tree is built of SLVT buffers, which took the latest register arrival
# at SS from 379 to 330 ps against LVT on the same placement. There are a few
# hundred of them, well inside the SLVT share.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL

# The clone clock pins form a macro tree of their own, clustered by four. Its
# default cluster diameter of 168 um gave 20 to 63 ps from a leaf buffer to
# its clone clock pins; at 30 um that stage is 20 to 35 ps. CTS_ARGS replaces
# the stock arguments, so they are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
  -macro_clustering_size 4 -macro_clustering_max_diameter 30

# Clock gates are cloned to one per 24 registers and 30 um of span (width
# plus height), each placed at its cluster. Clones of 30 um or less stayed
# under 78 ps of clock slew at SS without their buffers (60 ps at TT is
# about 89 ps at SS for ICGx3), and the tree builder's buffers below each
# clone are kept, because its balance of the clone clock pins counts them.
export DGR_GATE_SINKS = 24
export DGR_GATE_SPAN_UM = 30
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
