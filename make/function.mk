# Testbench, coverage, mutants and the four-state runs

FUNCTION_OUT := build/signoff-function

.PHONY: function bench-poppy xcheck

# Run the function checks of sign-off on the RTL
function:
	signoff run signoff/feq.toml --only lock,design,bench,coverage,mutants --out $(FUNCTION_OUT) -j $(THREADS)

# Run every bench run in the four-state simulator
bench-poppy:
	tools/run_bench_poppy.sh

# Check that no output is unknown after a power-on reset, and that the check fails without one
xcheck:
	tools/run_xcheck.sh

ci: function bench-poppy xcheck
