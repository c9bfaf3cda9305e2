# hand-off views

# Point VIEWS_DB at any flow folder's final database, and VIEWS_DIR at a folder
# of your own. Nothing is written beside the database.
VIEWS_DB ?= $(or $(RESULTS),build/flow/results/asap7/dgr/base)/6_final.odb
VIEWS_GDS ?= $(dir $(VIEWS_DB))6_final.gds
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 2

# Each timing session loads one corner only. With both corners loaded, the
# fast model takes the slow corner's clock to output.
views_libs = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')
views_corner_SS = SLOW_LIB_FILES
views_corner_FF = FAST_LIB_FILES

VIEWS_ENV = FLOW_HOME=$(FLOW_HOME) DGR_VIEWS_DB=$(VIEWS_DB) DGR_VIEWS_SPEF=$(VIEWS_DIR)/dgr.spef
VIEWS_OPENROAD = openroad -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS = $(addprefix $(VIEWS_DIR)/,dgr.gds dgr.lef dgr.v dgr_pg.v dgr.spef dgr_SS.lib dgr_FF.lib dgr_func.sdc dgr_shift.sdc)
VIEWS_CHECK = $(VIEWS_DIR)/check

.PHONY: views views-check

views: $(VIEWS)
	$(MAKE) --no-print-directory views-check VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR)

# Read every view back on each call, even when none was rebuilt, and compare
# it with the layout it came from. Each step stops the target when it fails.
views-check:
	mkdir -p $(VIEWS_CHECK)
	DGR_VIEWS_GDS=$(VIEWS_DIR)/dgr.gds klayout -zz -r flow/views_gds.py
	FLOW_HOME=$(FLOW_HOME) DGR_VIEWS_LEF=$(VIEWS_DIR)/dgr.lef DGR_VIEWS_NETLIST=$(VIEWS_DIR)/dgr.v \
		openroad -no_splash -exit flow/views_check.tcl
	DGR_VIEWS_DB=$(VIEWS_DB) DGR_VIEWS_LEF=$(VIEWS_DIR)/dgr.lef \
		DGR_VIEWS_TECH_LEF='$(call views_libs,TECH_LEF)' DGR_VIEWS_REPORT=$(VIEWS_CHECK)/lef.txt \
		openroad -python -no_splash -exit flow/views_lef.py
	for netlist in dgr dgr_pg; do \
		DGR_VIEWS_DB=$(VIEWS_DB) DGR_VIEWS_NETLIST=$(VIEWS_DIR)/$$netlist.v \
			DGR_VIEWS_LEFS='$(call views_libs,TECH_LEF) $(call views_libs,SC_LEF) $(call views_libs,ADDITIONAL_LEFS)' \
			DGR_VIEWS_LIBS='$(call views_libs,SLOW_LIB_FILES)' \
			$(VIEWS_OPENROAD) flow/views_netlist.tcl || exit 1; \
	done
	for corner in SS FF; do \
		DGR_VIEWS_LIB=$(VIEWS_DIR)/dgr_$$corner.lib DGR_VIEWS_NETLIST=$(VIEWS_DIR)/dgr.v \
			sta -no_splash -exit flow/views_check.tcl || exit 1; \
	done
	for mode in func shift; do \
		DGR_VIEWS_SDC=$(VIEWS_DIR)/dgr_$$mode.sdc DGR_VIEWS_SPEF=$(VIEWS_DIR)/dgr.spef DGR_VIEWS_NETLIST=$(VIEWS_DIR)/dgr.v \
			DGR_VIEWS_LIBS='$(call views_libs,SLOW_LIB_FILES)' sta -no_splash -exit flow/views_check.tcl || exit 1; \
	done
	$(MAKE) --no-print-directory $(VIEWS_CHECK)/arcs_SS.txt $(VIEWS_CHECK)/arcs_FF.txt \
		$(VIEWS_CHECK)/budgets_SS.txt $(VIEWS_CHECK)/budgets_FF.txt VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR)
	@echo "views: every view in $(VIEWS_DIR) loads and agrees with $(VIEWS_DB)"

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

# Time the same ports on the routed block and on its model at one corner, with
# the same clocks, slews and loads, and compare them. Keep both tables, which
# make would otherwise delete as intermediate files.
.PRECIOUS: $(VIEWS_CHECK)/block_%.tsv $(VIEWS_CHECK)/model_%.tsv

$(VIEWS_CHECK)/block_%.tsv: $(VIEWS_DB) $(VIEWS_DIR)/dgr.spef flow/views_arcs.tcl
	mkdir -p $(VIEWS_CHECK)
	$(VIEWS_ENV) DGR_VIEWS_ROLE=block DGR_VIEWS_LIBS='$(call views_libs,$(views_corner_$*))' DGR_VIEWS_TABLE=$@ \
		$(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/block_$*.log flow/views_arcs.tcl

$(VIEWS_CHECK)/model_%.tsv: $(VIEWS_DIR)/dgr_%.lib $(VIEWS_DIR)/dgr.v flow/views_arcs.tcl flow/views_ports.tcl
	mkdir -p $(VIEWS_CHECK)
	DGR_VIEWS_ROLE=model DGR_VIEWS_LIB=$< DGR_VIEWS_NETLIST=$(VIEWS_DIR)/dgr.v DGR_VIEWS_TABLE=$@ \
		sta -no_splash -exit flow/views_arcs.tcl

$(VIEWS_CHECK)/arcs_%.txt: $(VIEWS_CHECK)/block_%.tsv $(VIEWS_CHECK)/model_%.tsv flow/views_compare.py
	python3 flow/views_compare.py --block $(VIEWS_CHECK)/block_$*.tsv --model $(VIEWS_CHECK)/model_$*.tsv \
		--corner $* --out $@

# Time the model as the top sees it, with the top's registers at the block's
# own insertion, against the specification's port budgets.
$(VIEWS_CHECK)/budgets_%.txt: $(VIEWS_DIR)/dgr_%.lib $(VIEWS_CHECK)/block_%.tsv flow/views_budget.tcl flow/views_ports.tcl
	DGR_VIEWS_LIB=$< DGR_VIEWS_NETLIST=$(VIEWS_DIR)/dgr.v DGR_VIEWS_INSERTION=$(VIEWS_CHECK)/block_$*.tsv \
		DGR_VIEWS_CORNER=$* DGR_VIEWS_DRIVER_LIBS='$(foreach library,$(call views_libs,$(views_corner_$*)),$(if $(findstring INVBUF_RVT,$(library)),$(library)))' \
		DGR_VIEWS_REPORT=$@.part sta -no_splash -exit flow/views_budget.tcl
	mv $@.part $@
