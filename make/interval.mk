# Spectrum interval at every tap count and both speed grades

INTERVAL_BUILD := build/interval
INTERVAL_TAPS := 5 7 9 11
INTERVAL_PERIODS := 800 889
INTERVAL_LIMIT := 2400

.PHONY: interval interval-bad

# Run every tap count at both clk_dsp periods, each even when another fails
interval:
	@rm -rf $(INTERVAL_BUILD) && mkdir -p $(INTERVAL_BUILD)
	@passed=0; failed=0; \
	for taps in $(INTERVAL_TAPS); do for period in $(INTERVAL_PERIODS); do \
	  log=$(INTERVAL_BUILD)/taps$${taps}_$${period}ps.log; \
	  tools/run_interval.sh $$taps $$period $$log || true; \
	  grep -E "^(INTERVAL|SWAP_TO_SPECTRUM|FAIL) " $$log | sed "s/^/  TAPS=$$taps $${period} ps: /"; \
	  if [ "$$(grep -v '^\s*$$' $$log | tail -n 1)" = "INTERVAL PASS" ] && ! grep -q "^FAIL" $$log; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "interval: $$log does not end with INTERVAL PASS"; fi; \
	done; done; \
	echo "interval: $$passed runs passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# A copy that requests the loop's swap after the whole step, the schedule before 4beca5e, which must fail
# The test must end with INTERVAL FAIL, and every FAIL line must be an interval over the limit.
INTERVAL_BAD := $(INTERVAL_BUILD)/bad
INTERVAL_BAD_LOG := $(INTERVAL_BAD)/taps11_800ps.log

interval-bad:
	@rm -rf $(INTERVAL_BAD) && mkdir -p $(INTERVAL_BAD)/sources
	@cp -r rtl tb tests design.json $(INTERVAL_BAD)/sources/
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(INTERVAL_BAD)/sources \
	  < tests/cases/bad_interval_schedule.patch > $(INTERVAL_BAD)/patch.log 2>&1 || \
	  { cat $(INTERVAL_BAD)/patch.log; echo "interval: the bad schedule does not apply"; exit 1; }
	@echo "interval: tests/cases/bad_interval_schedule.patch applied to a copy of the sources"
	@if tools/run_interval.sh --sources $(INTERVAL_BAD)/sources 11 800 $(INTERVAL_BAD_LOG); then \
	  echo "interval: the test passed the bad schedule"; exit 1; fi
	@grep -E "^(INTERVAL|FAIL) " $(INTERVAL_BAD_LOG)
	@test "$$(grep -v '^\s*$$' $(INTERVAL_BAD_LOG) | tail -n 1)" = "INTERVAL FAIL" || \
	  { echo "interval: the run on the bad schedule did not end with INTERVAL FAIL"; exit 1; }
	@if grep "^FAIL" $(INTERVAL_BAD_LOG) | grep -vqE "^FAIL [a-z0-9_]+: INTERVAL [0-9]+ clk_est cycles against"; then \
	  echo "interval: the bad schedule failed on another check too"; exit 1; fi
	@over=$$(awk '$$1 == "INTERVAL" && $$3 ~ /^[0-9]+$$/ && $$3 > $(INTERVAL_LIMIT) && $$3 < 65535' \
	  $(INTERVAL_BAD_LOG) | wc -l); \
	if [ $$over -eq 0 ]; then echo "interval: the bad schedule failed, but with no interval over $(INTERVAL_LIMIT)"; \
	  exit 1; fi; \
	echo "interval: the bad schedule failed with $$over intervals over $(INTERVAL_LIMIT) clk_est cycles, as it must"

ci-checks: interval interval-bad

SIGNOFF_CHECKS += interval interval-bad
