# hand-off views

VIEWS_DB ?= build/flow/results/asap7/dgr/base/6_final.odb
VIEWS_GDS ?= $(dir $(VIEWS_DB))6_final.gds
VIEWS_DIR = build/views
VIEWS_THREADS ?= 2

# Each timing session loads one corner only. With both corners loaded, the
# fast model takes the slow corner's clock to output.
views_libs = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')
views_corner_SS = SLOW_LIB_FILES
views_corner_FF = FAST_LIB_FILES

VIEWS_ENV = FLOW_HOME=$(FLOW_HOME) DGR_VIEWS_DB=$(VIEWS_DB) DGR_VIEWS_SPEF=$(VIEWS_DIR)/dgr.spef
VIEWS_OPENROAD = openroad -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS = $(addprefix $(VIEWS_DIR)/,dgr.gds dgr.lef dgr.v dgr_pg.v dgr.spef dgr_SS.lib dgr_FF.lib dgr_func.sdc dgr_shift.sdc)

.PHONY: views

# Read every view back on each call, even when none was rebuilt.
views: $(VIEWS)
	DGR_VIEWS_GDS=$(VIEWS_DIR)/dgr.gds klayout -zz -r flow/views_gds.py
	FLOW_HOME=$(FLOW_HOME) DGR_VIEWS_LEF=$(VIEWS_DIR)/dgr.lef DGR_VIEWS_NETLIST=$(VIEWS_DIR)/dgr.v \
		openroad -no_splash -exit flow/views_check.tcl
	for corner in SS FF; do \
		DGR_VIEWS_LIB=$(VIEWS_DIR)/dgr_$$corner.lib DGR_VIEWS_NETLIST=$(VIEWS_DIR)/dgr.v \
			sta -no_splash -exit flow/views_check.tcl || exit 1; \
	done
	for mode in func shift; do \
		DGR_VIEWS_SDC=$(VIEWS_DIR)/dgr_$$mode.sdc DGR_VIEWS_SPEF=$(VIEWS_DIR)/dgr.spef DGR_VIEWS_NETLIST=$(VIEWS_DIR)/dgr.v \
			DGR_VIEWS_LIBS='$(call views_libs,SLOW_LIB_FILES)' sta -no_splash -exit flow/views_check.tcl || exit 1; \
	done
	@echo "views: every view in $(VIEWS_DIR) loads"

$(VIEWS_DIR)/dgr.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/dgr.lef $(VIEWS_DIR)/dgr.v $(VIEWS_DIR)/dgr_pg.v $(VIEWS_DIR)/dgr.spef &: $(VIEWS_DB) flow/views.tcl
	mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_ENV) DGR_VIEWS_DIR=$(VIEWS_DIR) DGR_VIEWS_RCX=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
		DGR_VIEWS_LIBS='$(call views_libs,SLOW_LIB_FILES)' \
		$(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/views.log flow/views.tcl

$(VIEWS_DIR)/dgr_%.lib: $(VIEWS_DB) $(VIEWS_DIR)/dgr.spef constraints/func.sdc flow/views_timing.tcl
	$(VIEWS_ENV) DGR_VIEWS_CORNER=$* DGR_VIEWS_LIBS='$(call views_libs,$(views_corner_$*))' \
		DGR_VIEWS_SDC=constraints/func.sdc DGR_VIEWS_MODEL=$@ \
		$(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/model_$*.log flow/views_timing.tcl

# The constraints source the sign-off command's port budget procedures, so the
# views are written out as plain SDC from a session that has read them.
$(VIEWS_DIR)/dgr_%.sdc: constraints/%.sdc $(VIEWS_DB) $(VIEWS_DIR)/dgr.spef flow/views_timing.tcl
	$(VIEWS_ENV) DGR_VIEWS_CORNER=SS DGR_VIEWS_LIBS='$(call views_libs,SLOW_LIB_FILES)' \
		DGR_VIEWS_SDC=$< DGR_VIEWS_CONSTRAINTS=$@ \
		$(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/constraints_$*.log flow/views_timing.tcl
