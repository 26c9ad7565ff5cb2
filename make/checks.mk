# Targets that the sign-off command does not measure

CHECKS_BUILD := $(BUILD)/checks
CHECKS_BAD := $(CHECKS_BUILD)/bad
CHECK_NAMES := check-hold-buffers check-clocks check-slvt check-utilization check-latency

# The latest database of the flow
CHECK_DEF ?= $(firstword $(wildcard $(ROUTED)/6_final.def $(RESULTS)/6_final.def $(RESULTS)/5_route.def $(RESULTS)/5_1_grt.def \
  $(RESULTS)/4_cts.def) $(RESULTS)/3_place.def)

.PHONY: checks checks-bad $(CHECK_NAMES)

# Run every check, each even when another fails
checks:
	@passed=0; failed=0; \
	for target in $(CHECK_NAMES); do \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$$target failed"; fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

check-hold-buffers:
	python3 scripts/check_hold_buffers.py --def $(CHECK_DEF) --work $(CHECKS_BUILD)/hold \
	  --platform $(PLATFORM_DIR) --threads $(THREADS)

check-clocks:
	python3 scripts/check_clocks.py --def $(CHECK_DEF) --work $(CHECKS_BUILD)/clocks \
	  --platform $(PLATFORM_DIR) --threads $(THREADS)

check-slvt:
	python3 scripts/check_slvt.py --def $(CHECK_DEF)

check-utilization:
	python3 scripts/check_utilization.py --def $(CHECK_DEF) --netlist $(SYNTH)/feq.v --platform $(PLATFORM_DIR)

check-latency:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; tools/run_latency.sh $(TAPS) $(CHECKS_BUILD)/latency.log || status=$$?; \
	python3 scripts/check_latency.py --log $(CHECKS_BUILD)/latency.log --status $$status --taps $(TAPS)

# Run check $(1) as command $(2), which must fail with a line that matches $(3)
define expect_failure
	@mkdir -p $(CHECKS_BAD)
	@echo "$(1): bad input, which must fail"
	@if $(2) > $(CHECKS_BAD)/$(1).log 2>&1; then \
	  tail -n 5 $(CHECKS_BAD)/$(1).log; echo "$(1) passed a bad input"; exit 1; fi
	@grep -E "$(3)" $(CHECKS_BAD)/$(1).log || { \
	  tail -n 5 $(CHECKS_BAD)/$(1).log; echo "$(1) failed, but not on its bad input"; exit 1; }
	@echo "$(1) failed its bad input, as it must"
endef

# Bad inputs: a wrong limit, an empty pending list, a missing or broken database
BAD_HOLD = python3 scripts/check_hold_buffers.py --def $(CHECK_DEF) --work $(CHECKS_BAD)/hold \
  --platform $(PLATFORM_DIR) --threads $(THREADS) --pending /dev/null --limit-pct 0.01
BAD_CLOCKS = python3 scripts/check_clocks.py --def $(CHECK_DEF) --work $(CHECKS_BAD)/clocks \
  --platform $(PLATFORM_DIR) --threads $(THREADS) --pending /dev/null --insertion-ps 1 1
BAD_SLVT = python3 scripts/check_slvt.py --def $(CHECKS_BAD)/slvt.def --pending /dev/null
BAD_DATABASE = python3 scripts/check_slvt.py --def $(CHECKS_BAD)/missing.def --pending /dev/null
BAD_UTILIZATION = python3 scripts/check_utilization.py --def $(CHECK_DEF) --netlist $(SYNTH)/feq.v \
  --platform $(PLATFORM_DIR) --pending /dev/null --target-pct 60
BAD_LATENCY = python3 scripts/check_latency.py --log $(CHECKS_BAD)/latency-run.log --status 0 --taps $(TAPS) \
  --pending /dev/null --limit-samples $$((32 + ($(TAPS) - 1) / 2 - 1))

# A copy of the database with every RVT cell turned into its SLVT twin
$(CHECKS_BAD)/slvt.def: FORCE
	@mkdir -p $(CHECKS_BAD)
	sed -E 's/^( *- [^ ]+ [^ ]+)_ASAP7_75t_R /\1_ASAP7_75t_SL /' $(CHECK_DEF) > $@

checks-bad: $(CHECKS_BAD)/slvt.def
	$(call expect_failure,hold-buffers,$(BAD_HOLD),^FAIL +hold buffer area)
	$(call expect_failure,clocks,$(BAD_CLOCKS),^FAIL +(clock tree|insertion clk_dsp SS))
	$(call expect_failure,slvt,$(BAD_SLVT),^FAIL +SLVT share)
	$(call expect_failure,missing-database,$(BAD_DATABASE),^FAIL +database)
	$(call expect_failure,utilization,$(BAD_UTILIZATION),^FAIL +starting utilization)
	tools/run_latency.sh $(TAPS) $(CHECKS_BAD)/latency-run.log
	$(call expect_failure,latency,$(BAD_LATENCY),^FAIL +latency filtered A +[0-9]+ samples)

SIGNOFF_CHECKS += checks checks-bad scan-shift-final xcheck
