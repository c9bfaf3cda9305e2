# dgr build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD = build/flow
RESULTS = $(BUILD)/results/asap7/dgr/base
SIGNOFF_CONFIG ?= signoff/dgr.toml

# The platform overwrites DONT_USE_CELLS, so the list must come from the command line.
# DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
	NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)' $(FLOW_ARGS)
STAGE = python3 flow/stage.py --stamps $(BUILD)/stamps

RTL = rtl/*.sv
NETLIST_INPUTS = $(RTL) flow/config.mk flow/synth.tcl flow/scan.tcl
FLOORPLAN_INPUTS = flow/config.mk flow/outline.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl
PLACE_INPUTS = flow/config.mk flow/pre_place.tcl flow/lane_seed.tcl flow/read_path.tcl flow/stitch.tcl flow/repair.tcl flow/post_place.tcl flow/check_place.tcl
CTS_INPUTS = flow/backend.mk flow/pre_cts.tcl flow/post_cts.tcl
ROUTE_INPUTS = flow/backend.mk flow/pre_route.tcl flow/post_grt.tcl flow/read_path.tcl
FINISH_INPUTS = flow/backend.mk flow/pre_final.tcl

# Checks and reports read the placed database as it stands: run make place first.
.PHONY: netlist synth floorplan place cts grt route finish gds check-place report report-route early check-floorplan image picture clock-image clean-flow

netlist:
	$(STAGE) netlist --inputs $(NETLIST_INPUTS) --outputs $(RESULTS)/1_2_yosys.v -- \
		$(ORFS) do-yosys-canonicalize do-yosys '&&' \
		$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/scan.tcl RUN_LOG_NAME_STEM=1_3_scan run

# The constraints join the scan netlist here, so that a change to them alone
# does not repeat synthesis. This stage hashes the scan netlist itself, so a
# change to the RTL that leaves the netlist alone (an assertion, a comment)
# repeats synthesis but keeps every later stage.
synth: netlist
	$(STAGE) synth --inputs $(RESULTS)/1_2_yosys.v constraints/func.sdc constraints/flow.sdc --outputs $(RESULTS)/1_synth.odb -- \
		cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc '&&' $(ORFS) do-1_synth

floorplan: synth
	$(STAGE) floorplan --after synth --inputs $(FLOORPLAN_INPUTS) --outputs $(RESULTS)/2_floorplan.odb -- \
		$(ORFS) do-floorplan

place: floorplan
	$(STAGE) place --after floorplan --inputs $(PLACE_INPUTS) --outputs $(RESULTS)/3_place.odb -- \
		$(ORFS) do-place

cts: place
	$(STAGE) cts --after place --inputs $(CTS_INPUTS) --outputs $(RESULTS)/4_cts.odb -- \
		$(ORFS) do-cts

grt: cts
	$(STAGE) grt --after cts --inputs $(ROUTE_INPUTS) --outputs $(RESULTS)/5_1_grt.odb -- \
		$(ORFS) do-grt

route: grt
	$(STAGE) route --after grt --inputs $(ROUTE_INPUTS) --outputs $(RESULTS)/5_route.odb -- \
		$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The ECO stage runs only with ECO=1. Its detailed route reroutes nets that
# the repair left alone and does not converge (runs/eco_2.rst).
ECO ?= 0
FINISH_AFTER = $(if $(filter 1,$(ECO)),eco,route)

finish: $(FINISH_AFTER)
	$(STAGE) finish --after $(FINISH_AFTER) --inputs $(FINISH_INPUTS) --outputs $(RESULTS)/6_final.odb -- \
		$(ORFS) do-finish

gds: finish
	$(STAGE) gds --after finish --inputs $(FINISH_INPUTS) --outputs $(RESULTS)/6_final.gds -- \
		$(ORFS) do-gds

check-place:
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/check_run.tcl RUN_LOG_NAME_STEM=3_check run

report:
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report run

# Routed timing on extracted parasitics, before finish: run make route first.
report-route:
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/report_route.tcl RUN_LOG_NAME_STEM=5_report run

early:
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb

check-floorplan:
	openroad -python -no_splash -exit flow/check_floorplan.py --config flow/config.mk \
		--start $(RESULTS)/2_1_floorplan.odb --odb $(RESULTS)/3_place.odb

# Picture of a stage's layout, by default the final one. The cell outlines are
# hidden, since the filler cells would cover the wires with them.
IMAGE_STAGE ?= 6_final
IMAGE_HIDE ?= OUTLINE

image:
	DGR_ODB=$(CURDIR)/$(RESULTS)/$(IMAGE_STAGE).odb DGR_DEF=$(CURDIR)/$(BUILD)/$(IMAGE_STAGE).def \
		openroad -no_splash -exit flow/image.tcl
	DGR_DEF=$(CURDIR)/$(BUILD)/$(IMAGE_STAGE).def DGR_IMAGE=$(CURDIR)/$(BUILD)/$(IMAGE_STAGE).png FLOW_HOME=$(FLOW_HOME) \
		DGR_IMAGE_HIDE='$(IMAGE_HIDE)' klayout -zz -r flow/image.py

# Placement picture: macros, cells and pins, with the grid and wires hidden.
PICTURE_HIDE = LVTN.OBS LVTP.OBS RVTN.OBS RVTP.OBS SLVTN.OBS SLVTP.OBS \
	M1 M1.LABEL M1.PIN M1.OBS V1 V1.LABEL V1.PIN V1.OBS M2 M2.LABEL M2.PIN M2.OBS \
	V2 M3 M3.OBS V3 M4 M4.LABEL M4.OBS V4 M5 M5.LABEL V5 M6 V6 M7 V7 M8 V8 M9 M9.LABEL M9.PIN

picture:
	$(MAKE) --no-print-directory image IMAGE_STAGE=4_cts IMAGE_HIDE='$(PICTURE_HIDE)'

# Clock tree as lines from each clock driver to its loads.
CLOCK_IMAGE_STAGE ?= 6_final

clock-image:
	openroad -python -no_splash -exit flow/clock_tree.py --odb $(RESULTS)/$(CLOCK_IMAGE_STAGE).odb \
		--out $(BUILD)/$(CLOCK_IMAGE_STAGE)_clock.tsv
	DGR_CLOCK_SEGMENTS=$(BUILD)/$(CLOCK_IMAGE_STAGE)_clock.tsv DGR_IMAGE=$(BUILD)/$(CLOCK_IMAGE_STAGE)_clock.png \
		klayout -zz -r flow/clock_image.py

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(BUILD)/stamps

# sign-off
.PHONY: signoff signoff-run record

SIGNOFF_JOBS ?= 8
# SIGNOFF_FLAGS=--record makes the sign-off run of make signoff the record run,
# which writes runs/signoff.csv from it; --release makes it the release run.
SIGNOFF_FLAGS ?=

# Rebuild the block to GDS and its views, then run the sign-off command and the
# project's own checks. Both run to the end, and either one failing fails.
signoff:
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory views
	mkdir -p build/signoff
	$(MAKE) --no-print-directory signoff-run; run=$$?; \
	$(MAKE) --no-print-directory checks; own=$$?; \
	echo "signoff: sign-off exit $$run, own checks exit $$own"; \
	test $$run -eq 0 && test $$own -eq 0

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

record:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record

# verification
.PHONY: model cases bench verify flow-ci ci

model:
	python3 -m pytest -q model

cases:
	python3 model/gen_cases.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

verify:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/verify

flow-ci:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-place
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan

# Run the bench and mutants beside the flow, each on its own share of the cores.
ci: model
	mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/verify \
		> build/signoff/verify.log 2>&1 & verify=$$!; \
	$(MAKE) --no-print-directory flow-ci; flow=$$?; \
	wait $$verify; checks=$$?; \
	cat build/signoff/verify.log; \
	echo "ci: flow exit $$flow, sign-off checks exit $$checks"; \
	test $$flow -eq 0 && test $$checks -eq 0

# ECO on the routed database
include flow/eco.mk

# hand-off views
include flow/views.mk

# own sign-off checks
include checks/checks.mk

# formal proofs of the surviving mutants, outside CI
include formal/formal.mk
