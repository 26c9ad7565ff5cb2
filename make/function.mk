# Testbench, coverage, mutants and the four-state runs

FUNCTION_OUT := build/signoff-function

.PHONY: function bench-four-state xcheck check-cases check-cases-bad

# Run the function checks of sign-off on the RTL
function:
	signoff run signoff/feq.toml --only lock,design,bench,coverage,mutants --out $(FUNCTION_OUT) -j $(THREADS)

# Run every bench run in the four-state simulator
bench-four-state:
	tools/run_bench_four_state.sh

# Check that no output is unknown after a power-on reset, and that the check fails without one
xcheck:
	tools/run_xcheck.sh

# Check that the committed case files are what the model generates
check-cases:
	python3 scripts/check_cases.py --work build/cases/generated

# The same check against a copy with one word changed, which it must fail
check-cases-bad:
	@rm -rf build/cases/bad && mkdir -p build/cases/bad && cp tests/cases/tb_*.hex build/cases/bad/
	@sed -i '3s/^0/1/' build/cases/bad/tb_clamp_t11.hex
	@if python3 scripts/check_cases.py --work build/cases/bad-generated --committed build/cases/bad \
	  > build/cases/bad.log 2>&1; then cat build/cases/bad.log; echo "check_cases passed a changed case"; exit 1; fi
	@grep "^FAIL  tb_clamp_t11.hex differs" build/cases/bad.log
	@echo "check_cases failed the changed case, as it must"

ci: function bench-four-state probe-bench probe-bench-bad xcheck check-cases check-cases-bad

SIGNOFF_CHECKS += probe-bench probe-bench-bad

# The twelve runs under the probe top tb/feq_gate_tb.sv, whose probes hold the gated clocks and macro writes
# Sign-off refuses a bind in the bench of design.json, so these run here, on the RTL, in the four-state simulator.
PROBES_OUT := build/probes

.PHONY: probe-bench probe-bench-bad

probe-bench:
	tools/run_probe_bench.sh $(PROBES_OUT)/rtl

# Copies with survivor 20 (FFT clock gate enable at 1) and survivor 21 (u_fft_ram0 written on every access),
# each without the RTL assertions as in the netlist that sign-off's mutants run on, which named runs must fail
probe-bench-bad:
	tools/run_probe_bench.sh --patch tests/cases/mutant_20.patch --only registers --must-fail $(PROBES_OUT)/mutant_20
	tools/run_probe_bench.sh --patch tests/cases/mutant_21.patch --only workload --must-fail $(PROBES_OUT)/mutant_21
