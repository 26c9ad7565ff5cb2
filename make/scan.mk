# Scan chains and the shift simulation

PLACE_SCRIPTS += flow/scan_stitch.tcl
SCAN_BUILD := $(BUILD)/scan
SCAN_NETLIST ?= $(RESULTS)/3_place.v

.PHONY: scan-shift scan-shift-final check-chains-bad

# Shift a pattern through every chain of the placed netlist, or of a later one
scan-shift: $(RESULTS)/3_place.def
	SCAN_BUILD=$(SCAN_BUILD)/shift SCAN_THREADS=$(THREADS) \
	  tools/run_scan_shift.sh $(SCAN_NETLIST) $(RESULTS)/scan_chains.tsv

# The same on the routed netlist, with its hold buffers in the chains
scan-shift-final: $(RESULTS)/6_final.gds
	SCAN_BUILD=$(SCAN_BUILD)/final SCAN_THREADS=$(THREADS) \
	  tools/run_scan_shift.sh $(RESULTS)/6_final.v $(RESULTS)/scan_chains.tsv

# The chain items of the floorplan check on chains that break each rule, which they must fail
check-chains-bad:
	@mkdir -p $(SCAN_BUILD)
	@python3 tests/cases/bad_chains.py $(SCAN_BUILD)/bad_chains.def > /dev/null
	@cmp -s tests/cases/bad_chains.def $(SCAN_BUILD)/bad_chains.def || \
	  { echo "tests/cases/bad_chains.def differs from its generator"; exit 1; }
	@PLATFORM_DIR=$(PLATFORM_DIR) FEQ_DEF=tests/cases/bad_chains.def FEQ_SYNTH_AREA=tests/cases/bad_floorplan_cells.txt \
	  FEQ_CONFIG=tests/cases/bad_floorplan_config.mk openroad -no_splash -exit scripts/check_floorplan.tcl \
	  > $(SCAN_BUILD)/chains_bad.log 2>&1 || true
	@grep -E "^(PASS|FAIL) (scan|lockup|chain)" $(SCAN_BUILD)/chains_bad.log || true
	@for item in "scan chains" "scan coverage" "scan domains" "lockup latches" "chain ends" "scan enable"; do \
	  if ! grep -q "^FAIL $$item " $(SCAN_BUILD)/chains_bad.log; then \
	    echo "check_floorplan did not fail '$$item' on chains that break it"; exit 1; fi; \
	done
	@echo "check_floorplan failed every chain item on the bad chains, as it must"

ci: scan-shift check-chains-bad
