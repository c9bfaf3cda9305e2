# Own sign-off checks

CHECKS = build/checks
CHECK_RESULTS ?= $(or $(RESULTS),build/flow/results/asap7/dgr/base)
CHECK_ODB ?= $(CHECK_RESULTS)/6_final.odb
CHECK_FLOORPLAN_ODB ?= $(CHECK_RESULTS)/2_1_floorplan.odb
CHECK_CHAINS ?= $(CHECK_RESULTS)/scan_chains.tsv
CHECK_SDC ?= constraints/func.sdc
CHECK_CONFIG ?= flow/config.mk

# A netlist named here is simulated as it is; by default each simulation
# writes its own from CHECK_ODB.
CHECK_NETLIST ?=

# Take the flow's SPEF while it is newer than the database, else extract one.
CHECK_FLOW_SPEF = $(CHECK_RESULTS)/6_final.spef
CHECK_SPEF ?= $(shell test $(CHECK_FLOW_SPEF) -nt $(CHECK_ODB) && echo $(CHECK_FLOW_SPEF) || echo $(CHECKS)/dgr_final.spef)

CHECK_TARGETS = check-scan check-xprop check-outline check-vt check-clock check-prune

.PHONY: checks $(CHECK_TARGETS)

# Run every check, and fail at the end if any failed.
checks:
	@failed=""; \
	for check in $(CHECK_TARGETS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL$$failed"; exit 1; fi; \
	echo "checks: PASS $(CHECK_TARGETS)"

check_netlist = $(if $(CHECK_NETLIST),,CHECK_ODB=$(CHECK_ODB) CHECK_NETLIST=$(1) openroad -no_splash -exit checks/netlist.tcl)

check-scan:
	mkdir -p $(CHECKS)/scan
	$(call check_netlist,$(CHECKS)/scan/dgr_final.v)
	python3 checks/scan.py --netlist $(or $(CHECK_NETLIST),$(CHECKS)/scan/dgr_final.v) \
		--chains $(CHECK_CHAINS) --out $(CHECKS)/scan

check-xprop:
	mkdir -p $(CHECKS)/xprop
	$(call check_netlist,$(CHECKS)/xprop/dgr_final.v)
	python3 checks/xprop.py --netlist $(or $(CHECK_NETLIST),$(CHECKS)/xprop/dgr_final.v) --out $(CHECKS)/xprop

check-outline:
	openroad -python -no_splash -exit checks/outline.py --odb $(CHECK_ODB) --floorplan $(CHECK_FLOORPLAN_ODB) \
		--config $(CHECK_CONFIG) --out $(CHECKS)/outline

check-vt:
	openroad -python -no_splash -exit checks/vt.py --odb $(CHECK_ODB) --out $(CHECKS)/vt

check-clock: $(CHECK_SPEF)
	python3 checks/clock.py --odb $(CHECK_ODB) --spef $(CHECK_SPEF) --sdc $(CHECK_SDC) --out $(CHECKS)/clock

check-prune: $(CHECK_SPEF)
	CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=$(CHECK_SDC) CHECK_OUT=$(CHECKS)/prune \
		openroad -no_splash -exit checks/prune.tcl

$(CHECKS)/dgr_final.spef: $(CHECK_ODB)
	mkdir -p $(CHECKS)
	CHECK_ODB=$< CHECK_SPEF=$@ openroad -no_splash -exit checks/extract.tcl
