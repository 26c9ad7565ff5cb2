# The grade as a drop-in for release 2.1: outline, pins, pin order and supply pins of the abstract

DROPIN_REFERENCE := tests/reference/feq_2_1_frame.txt
DROPIN_BAD := $(HANDOFF_WORK)/dropin-bad

.PHONY: check-dropin check-dropin-bad

check-dropin: $(HANDOFF)/feq.lef
	python3 scripts/abstract_frame.py --lef $(HANDOFF)/feq.lef --reference $(DROPIN_REFERENCE)

# The same check on a copy of the abstract with the first signal pin moved by one M4 track, which it must fail
check-dropin-bad: $(HANDOFF)/feq.lef
	@rm -rf $(DROPIN_BAD) && mkdir -p $(DROPIN_BAD)
	@awk '/^  PIN / && !/PIN V(DD|SS)$$/ { pin++ } pin == 1 && /^ *RECT / && !moved { $$2 = sprintf("%.3f", $$2 + 0.048); \
	  $$4 = sprintf("%.3f", $$4 + 0.048); moved = 1 } { print }' $(HANDOFF)/feq.lef > $(DROPIN_BAD)/feq.lef
	@if python3 scripts/abstract_frame.py --lef $(DROPIN_BAD)/feq.lef --reference $(DROPIN_REFERENCE) \
	  > $(DROPIN_BAD)/check.log 2>&1; then cat $(DROPIN_BAD)/check.log; echo "the drop-in check passed a moved pin"; exit 1; fi
	@grep "^FAIL pin " $(DROPIN_BAD)/check.log
	@echo "the drop-in check failed the moved pin, as it must"

SIGNOFF_CHECKS += check-dropin check-dropin-bad
