# formal proofs

FORMAL_BUILD = build/formal
FORMAL_RTL = rtl/dgr_pkg.sv rtl/dgr_icg.sv rtl/dgr_sync.sv rtl/dgr_reset_sync.sv rtl/dgr_sram_bank.sv \
	rtl/dgr_prune.sv rtl/dgr_window.sv rtl/dgr_bank.sv rtl/dgr_lane_in.sv rtl/dgr_lane_out.sv \
	rtl/dgr_ring.sv rtl/dgr.sv
FORMAL_INPUTS = $(FORMAL_RTL) formal/mutate.py formal/merge.py formal/cells.sv formal/dgr_miter.sv formal/miter.ys

# Flops of each mutant that may differ from the original. They stay apart in
# the miter, and the mutant's own invariants relate them.
FORMAL_SKIP_19 =
FORMAL_SKIP_99 = --skip 'lane_in\.drain(_flop)?' --skip 'window\.g_column\[\d\]\.entry_q\[\d\]\..*' \
	--skip 'store\[\d\]\.bank\.new_row' --skip 'store\[\d\]\.bank\.sram_addr'
FORMAL_SKIP_110 = --skip 'store\[1\]\.bank\.slot_above'
FORMAL_SKIP_28 =

.PHONY: formal formal-inputs
.PRECIOUS: $(FORMAL_BUILD)/m%/merged.il

# Write the mutated copy of the RTL, build the miter with its cuts, and tie
# the flops that the mutant leaves alone.
$(FORMAL_BUILD)/m%/merged.il: $(FORMAL_INPUTS)
	python3 formal/mutate.py --mutant $* --out $(FORMAL_BUILD)/m$*/mutant.sv $(FORMAL_RTL)
	yosys -q -l $(FORMAL_BUILD)/m$*/miter.log -p "read_slang --top dgr_miter -j 1 --single-unit \
		$(FORMAL_RTL) $(FORMAL_BUILD)/m$*/mutant.sv formal/cells.sv formal/dgr_miter.sv; \
		script formal/miter.ys; write_rtlil $(FORMAL_BUILD)/m$*/miter.il"
	python3 formal/merge.py $(FORMAL_SKIP_$*) $(FORMAL_BUILD)/m$*/miter.il $@

formal-inputs: $(FORMAL_BUILD)/m19/merged.il $(FORMAL_BUILD)/m99/merged.il \
	$(FORMAL_BUILD)/m110/merged.il $(FORMAL_BUILD)/m28/merged.il

# Prove the three survivors one after the other, on two solver processes
# each, then see the bounded check fail on the caught mutant. Any other
# outcome fails the target.
formal: formal-inputs
	@status=0; \
	for mutant in 19 99 110; do \
		echo "formal: proving mutant $$mutant"; \
		(cd formal && sby -f -d ../$(FORMAL_BUILD)/m$$mutant/proof dgr_miter.sby m$$mutant) \
			> $(FORMAL_BUILD)/m$$mutant/sby.log 2>&1; code=$$?; \
		grep -E 'summary:|DONE' $(FORMAL_BUILD)/m$$mutant/sby.log; \
		if [ $$code -eq 0 ]; then echo "formal: mutant $$mutant proved equivalent"; \
		else echo "formal: mutant $$mutant not proved (sby exit $$code)"; status=1; fi; \
	done; \
	echo "formal: bounded check of caught mutant 28"; \
	(cd formal && sby -f -d ../$(FORMAL_BUILD)/m28/proof dgr_miter.sby m28) \
		> $(FORMAL_BUILD)/m28/sby.log 2>&1; code=$$?; \
	grep -E 'summary:|DONE' $(FORMAL_BUILD)/m28/sby.log; \
	if [ $$code -eq 2 ]; then echo "formal: mutant 28 fails the miter, as it must"; \
	else echo "formal: mutant 28 did not fail the miter (sby exit $$code)"; status=1; fi; \
	exit $$status
