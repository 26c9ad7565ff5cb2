# Bin reads around the loop swap, on the RTL and on a copy whose reads skip the engine's step

BINREAD_BUILD := build/binread
BINREAD_LOG := $(BINREAD_BUILD)/binread.log
BINREAD_BAD := $(BINREAD_BUILD)/bad
BINREAD_BAD_LOG := $(BINREAD_BAD)/binread.log

.PHONY: binread binread-bad

# Run the test at the build's tap count and clk_dsp period
binread:
	@rm -rf $(BINREAD_BUILD) && mkdir -p $(BINREAD_BUILD)
	@status=0; tools/run_binread.sh $(TAPS) $(DSP_PERIOD_PS) $(BINREAD_LOG) || status=$$?; \
	grep -E "^(BINREAD|FAIL) " $(BINREAD_LOG) || true; \
	if [ $$status -ne 0 ] || [ "$$(grep -v '^\s*$$' $(BINREAD_LOG) | tail -n 1)" != "BINREAD PASS" ]; then \
	  echo "binread: $(BINREAD_LOG) does not end with BINREAD PASS"; exit 1; fi

# A copy whose bin reads wait only for the macro, not for the engine's step, which must fail on a read answered
# after the swap
binread-bad:
	@rm -rf $(BINREAD_BAD) && mkdir -p $(BINREAD_BAD)/sources
	@cp -r rtl tb tests design.json $(BINREAD_BAD)/sources/
	@patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(BINREAD_BAD)/sources \
	  < tests/cases/bad_bin_read_wait.patch > $(BINREAD_BAD)/patch.log 2>&1 || \
	  { cat $(BINREAD_BAD)/patch.log; echo "binread: tests/cases/bad_bin_read_wait.patch does not apply"; exit 1; }
	@echo "binread: tests/cases/bad_bin_read_wait.patch applied to a copy of the sources"
	@if tools/run_binread.sh --sources $(BINREAD_BAD)/sources $(TAPS) $(DSP_PERIOD_PS) $(BINREAD_BAD_LOG); then \
	  echo "binread: the test passed the copy without the wait for the step"; exit 1; fi
	@test "$$(grep -v '^\s*$$' $(BINREAD_BAD_LOG) | tail -n 1)" = "BINREAD FAIL" || \
	  { tail -n 5 $(BINREAD_BAD_LOG); echo "binread: the run on the copy did not end with BINREAD FAIL"; exit 1; }
	@grep -E "^FAIL swap [0-9]+: (AVG_A|GAIN) bin [0-9]+ .* expected" $(BINREAD_BAD_LOG) || \
	  { grep "^FAIL" $(BINREAD_BAD_LOG); echo "binread: the copy failed, but on no AVG_A or GAIN comparison"; exit 1; }
	@echo "binread: the test failed the copy without the wait for the step on an AVG_A or GAIN comparison, as it must"

ci-checks: binread binread-bad

SIGNOFF_CHECKS += binread binread-bad
