# Scan chains and the shift simulation

PLACE_SCRIPTS += flow/scan_stitch.tcl flow/spare_clocks.tcl
SCAN_BUILD := $(BUILD)/scan
SCAN_NETLIST ?= $(RESULTS)/3_place.v
SCAN_DESCRIPTION ?= $(SCAN_BUILD)/place/feq_scan_chains.txt
# Folder of the shift runs and their bad cases
SCAN_RUNS ?= $(SCAN_BUILD)
# Results of the ECO stage, whose routed database the sign-off reads
SCAN_ROUTED ?= $(BUILD)/eco/results
HANDOFF ?= $(BUILD)/handoff

.PHONY: scan-shift scan-shift-final scan-description check-chains-bad check-scan-description-bad check-scan-trace-bad \
  check-scan-gates-bad

# Describe the chains of database $(1) in $(2), with the log beside it
define describe_chains
	@mkdir -p $(dir $(2))
	@rm -f $(2)
	@FEQ_ODB=$(1) FEQ_CHAINS=$(2) $(call run_layout,flow/write_scan_chains.tcl) > $(2:.txt=.log) 2>&1 || \
	  { tail -5 $(2:.txt=.log); exit 1; }
	@sed -n '/^chain /,/^Scan chains/p' $(2:.txt=.log)
endef

# Chains of the placed database, which the placed netlist is written from
$(SCAN_BUILD)/place/feq_scan_chains.txt: $(RESULTS)/3_place.def flow/write_scan_chains.tcl
	$(call describe_chains,$(RESULTS)/3_6_place_repair_timing.odb,$@)

# Chains of the routed database, a hand-off view
$(HANDOFF)/feq_scan_chains.txt: $(SCAN_ROUTED)/6_final.odb flow/write_scan_chains.tcl
	$(call describe_chains,$(SCAN_ROUTED)/6_final.odb,$@)

# The routed database comes from make eco, which the description never reruns
$(SCAN_ROUTED)/6_final.odb:
	@echo "No routed database at $@: run make eco BUILD=$(BUILD) first"; exit 1

scan-description: $(HANDOFF)/feq_scan_chains.txt

# Shift a pattern through every chain of the placed netlist, or of a later one, as the description says
scan-shift: $(RESULTS)/3_place.def $(SCAN_DESCRIPTION)
	SCAN_BUILD=$(SCAN_RUNS)/shift SCAN_THREADS=$(THREADS) \
	  tools/run_scan_shift.sh $(SCAN_NETLIST) $(SCAN_DESCRIPTION)

# The same on the routed netlist after the ECO, with its hold buffers in the chains, and the hand-off description
scan-shift-final: $(SCAN_ROUTED)/6_final.gds $(HANDOFF)/feq_scan_chains.txt
	SCAN_BUILD=$(SCAN_RUNS)/final SCAN_THREADS=$(THREADS) \
	  tools/run_scan_shift.sh $(SCAN_ROUTED)/6_final.v $(HANDOFF)/feq_scan_chains.txt

# Descriptions of the placed netlist with one chain a flop short, one inversion flipped and two flops
# exchanged, each of which the shift must fail on that chain alone
check-scan-description-bad: $(RESULTS)/3_place.def $(SCAN_DESCRIPTION)
	@python3 tests/cases/bad_scan_descriptions.py $(SCAN_DESCRIPTION) $(SCAN_RUNS)/bad
	@while read -r description chain; do \
	  log=$${description%.txt}.run.log; \
	  SCAN_BUILD=$(SCAN_RUNS)/bad SCAN_THREADS=$(THREADS) \
	    tools/run_scan_shift.sh --must-fail $$chain $(SCAN_NETLIST) $$description > $$log 2>&1 || \
	    { cat $$log; exit 1; }; \
	  grep -E "^scan|, FAIL$$" $$log; \
	done < $(SCAN_RUNS)/bad/cases.txt
	@echo "The shift failed every bad description on its broken chain alone, as it must"

# Copies of the netlist with the test enable of the FFT clock gate tied low, and with the GATE_OFF register
# taken out of its chain, on which the clock gate check must fail for those gates alone
check-scan-gates-bad: $(RESULTS)/3_place.def $(SCAN_DESCRIPTION)
	@python3 tests/cases/bad_scan_gates.py $(SCAN_NETLIST) $(SCAN_DESCRIPTION) $(SCAN_RUNS)/gates_bad
	@while read -r netlist gates; do \
	  log=$${netlist%.v}.run.log; \
	  SCAN_BUILD=$(SCAN_RUNS)/gates_bad SCAN_THREADS=$(THREADS) \
	    tools/run_scan_shift.sh --must-fail-gates "$$gates" $$netlist $(SCAN_DESCRIPTION) > $$log 2>&1 || \
	    { cat $$log; exit 1; }; \
	  grep -E "^scan shift: .*(must|alone)|^SCAN gate [a-z_]+: .*(PASS|FAIL)$$" $$log; \
	done < $(SCAN_RUNS)/gates_bad/cases.txt
	@echo "The clock gate check failed every bad netlist on its broken gates alone, as it must"

# The chain trace on copies of the placed database with one scan input, then one scan enable, fed from logic,
# each of which it must refuse
check-scan-trace-bad: $(RESULTS)/3_place.def
	@mkdir -p $(SCAN_BUILD)/trace_bad
	@for fault in logic enable; do \
	  log=$(SCAN_BUILD)/trace_bad/$$fault.log; \
	  FEQ_ODB=$(RESULTS)/3_6_place_repair_timing.odb FEQ_FAULT=$$fault FEQ_BAD_ODB=$(SCAN_BUILD)/trace_bad/$$fault.odb \
	    $(call run_layout,tests/cases/bad_scan_database.tcl) > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  if FEQ_ODB=$(SCAN_BUILD)/trace_bad/$$fault.odb FEQ_CHAINS=$(SCAN_BUILD)/trace_bad/$$fault.txt \
	    $(call run_layout,flow/write_scan_chains.tcl) >> $$log 2>&1; then \
	    echo "the chain trace passed a database with a scan $$fault fault"; exit 1; fi; \
	  case $$fault in logic) expected="scan chains: scan_out.* passes through";; \
	    enable) expected="scan chains: scan enable of .* passes through";; esac; \
	  grep "^Bad scan database" $$log; \
	  grep -E "$$expected" $$log || { tail -5 $$log; echo "the chain trace failed, but not on the $$fault fault"; exit 1; }; \
	done
	@echo "The chain trace refused every broken database, as it must"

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

SIGNOFF_CHECKS += check-scan-description-bad check-scan-trace-bad check-scan-gates-bad

ci-checks: scan-shift check-chains-bad check-scan-description-bad check-scan-trace-bad check-scan-gates-bad
