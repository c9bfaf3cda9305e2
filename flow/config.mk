# dgr flow settings

DGR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DGR_RTL ?= $(DGR_ROOT)/rtl

# design
export DESIGN_NAME = dgr
export DESIGN_NICKNAME = dgr
export PLATFORM = asap7
export VERILOG_FILES = $(DGR_RTL)/dgr_pkg.sv $(filter-out %/dgr_pkg.sv,$(sort $(wildcard $(DGR_RTL)/*.sv)))
export DGR_ROOT
export SDC_FILE = $(DGR_ROOT)/constraints/flow.sdc
export DGR_SDC = $(SDC_FILE)
export DGR_FLOW = $(DGR_ROOT)/flow

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Vt plan: the first flavour gives flops, ties and clock buffers
export ASAP7_USE_VT = RVT LVT SLVT

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(DGR_FLOW)/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# floorplan
# The outline was fixed at RTL freeze (commit 93f9cf2) from a 48% starting
# utilization at 1.25 to 1. It stays put when the RTL changes after the freeze.
export DGR_UTILIZATION = 0.48
export DGR_ASPECT = 1.25
export DIE_AREA = 0 0 227.880 182.250
export CORE_AREA = 2.700 2.160 225.180 180.090
export PRE_FLOORPLAN_TCL = $(DGR_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(DGR_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DGR_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 1.5 1.5
# Cut the rows 5 um either side of each macro, which leaves none in the 10 um
# pin channels or the 3 um gaps between banks. Cells placed there put clock
# leaves behind the macros, and their wires took up to 130 ps of detour.
export MACRO_ROWS_HALO_X = 5.0
export MACRO_ROWS_HALO_Y = 1.5
export PDN_TCL = $(DGR_FLOW)/pdn.tcl

# Strip synthesis buffers in place of the floorplan's sizing pass, which would
# spend its time on the unbuffered scan enable. Placement repair buffers afresh.
export REMOVE_ABC_BUFFERS = 1

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(DGR_FLOW)/pre_place.tcl
export POST_GLOBAL_PLACE_TCL = $(DGR_FLOW)/stitch.tcl
export POST_RESIZE_TCL = $(DGR_FLOW)/repair.tcl
export POST_DETAIL_PLACE_TCL = $(DGR_FLOW)/post_place.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
include $(DGR_FLOW)/backend.mk
