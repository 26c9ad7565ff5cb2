# Forced-open runs of the unit clock gates

FORCED_OUT := build/forced
FORCED_BAD_OUT := build/forced-bad

.PHONY: forced-open forced-open-bad

# Run every bench run with each unit gate held open and compare it with the unchanged sources
forced-open:
	python3 scripts/forced_open.py --build $(FORCED_OUT) --threads $(THREADS)

# The same comparison on an inverted output bit, a changed read and a trace cut short, which it must report
forced-open-bad:
	python3 scripts/forced_open.py --build $(FORCED_BAD_OUT) --threads $(THREADS) --bad
