# ECO on the routed database

.PHONY: eco

# The ECO reads 5_3_fillcell.odb, the route stage's own result, and writes
# 5_4_eco.odb, which is then copied over 5_route.odb for the finish stage, so
# that a second run starts again from the unrepaired database. The route
# stage writes its fill log afresh on every run, so the log is taken as an
# input: a route run with unchanged inputs still runs the ECO again.
ECO_INPUTS = flow/eco.mk flow/eco*.tcl flow/read_path.tcl $(BUILD)/logs/asap7/dgr/base/5_3_fillcell.log
ECO_RUN = $(ORFS) RUN_LOG_NAME_STEM=5_4_eco

# Extraction runs in sessions of its own, because it rewrites every wire of the
# database in memory, and the detailed router then found over a million
# violations on the untouched wires. The router also runs alone, since it
# takes most of the memory.
eco: route
	$(STAGE) eco --after route --inputs $(ECO_INPUTS) --outputs $(RESULTS)/5_4_eco.odb -- \
		$(ECO_RUN)_before RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl DGR_ECO_FIGURES=before run '&&' \
		$(ECO_RUN)_repair RUN_SCRIPT=$(CURDIR)/flow/eco.tcl run '&&' \
		$(ECO_RUN)_route RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl run '&&' \
		$(ECO_RUN)_after RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl DGR_ECO_FIGURES=after run '&&' \
		cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
