# Release 2.1: GATE_OFF and REVISION, a metal-only ECO on the spare cells
# The sources of release 2.0 stay as they are. The patch in eco/ is applied to a copy, which is synthesized with the
# same script, and its difference from the 2.0 netlist is the edit.

GATE := $(BUILD)/gate
GATE_PATCH := eco/gate.patch
GATE_SOURCE := $(GATE)/source
GATE_SYNTH := $(GATE)/synth
GATE_COPIED := design.json rtl tb model tests constraints tools
GATE_BENCH_OUT := $(GATE)/signoff-bench
GATE_BASE_NETLIST ?= $(SYNTH)/feq.v
GATE_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_64x64 fakeram7_256x32 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)
NETLIST_EDIT = python3 scripts/netlist_edit.py $(foreach lef,$(GATE_LEFS),--lef $(lef)) \
  $(foreach lib,$(EQUIVALENCE_LIBS),--liberty $(lib))

.PHONY: gate-source gate-synth gate-bench gate-check-cases gate-edit gate-edit-bad

$(STAMPS)/gate-source: FORCE
	$(call stamp,$(GATE_PATCH) scripts/gate_design.py $(shell find $(GATE_COPIED) -type f | sort))

# Patched copy of the sources, and its design.json with paths from the project's root
# The patch must apply without offset or fuzz, since the copy is of the sources it was made from.
gate-source: $(GATE)/design.json

$(GATE)/design.json: $(STAMPS)/gate-source
	@rm -rf $(GATE_SOURCE) $@ && mkdir -p $(GATE_SOURCE)
	cp -r $(GATE_COPIED) $(GATE_SOURCE)/
	@patch -p1 --dry-run --batch --forward --fuzz=0 -d $(GATE_SOURCE) < $(GATE_PATCH) > $(GATE)/patch.log 2>&1 && \
	  ! grep -qiE "offset|fuzz|reversed|failed|can't find" $(GATE)/patch.log || \
	  { cat $(GATE)/patch.log; echo "$(GATE_PATCH) does not apply cleanly to the 2.0 sources"; exit 1; }
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(GATE_SOURCE) < $(GATE_PATCH)
	python3 scripts/gate_design.py --source $(GATE_SOURCE) --out $@

# Synthesis of the patched copy with the same script
gate-synth: $(GATE_SYNTH)/feq.v

$(GATE_SYNTH)/feq.v: $(GATE)/design.json
	@mkdir -p $(GATE_SYNTH)
	@echo "Synthesis of the patched design at TAPS=$(TAPS), log in $(GATE_SYNTH)/synth.log"
	$(call synthesize_copy,$(GATE_SYNTH),$(GATE_SOURCE))
	@grep -h "FLOW-040" $(GATE_SYNTH)/synth.log

# Lock, design and bench of the patched design: the patch must apply and its bench pass
gate-bench: $(GATE)/design.json
	signoff run signoff/feq_gate.toml --only lock,design,bench -D build=$(BUILD) --out $(GATE_BENCH_OUT) -j $(THREADS)

# The patched case files against the patched model, as check-cases holds those of release 2.0
gate-check-cases: $(GATE)/design.json
	cd $(GATE_SOURCE) && python3 model/test_model.py
	cd $(GATE_SOURCE) && python3 $(CURDIR)/scripts/check_cases.py --work $(abspath $(GATE))/cases

# Registers and cones that the patch changes, from the 2.0 netlist to the patched one
gate-edit: $(GATE)/edit.txt

$(GATE)/edit.txt: $(GATE_BASE_NETLIST) $(GATE_SYNTH)/feq.v scripts/netlist_edit.py
	$(NETLIST_EDIT) --base $(GATE_BASE_NETLIST) --patched $(GATE_SYNTH)/feq.v --out $@

# The same report on bad inputs: a netlist against itself, against a copy with two inputs of one gate exchanged,
# and against a cut-off copy, which it must refuse
GATE_BAD := $(GATE)/edit-bad

gate-edit-bad: $(GATE_BASE_NETLIST)
	@rm -rf $(GATE_BAD) && mkdir -p $(GATE_BAD)
	$(NETLIST_EDIT) --base $(GATE_BASE_NETLIST) --patched $(GATE_BASE_NETLIST) --out $(GATE_BAD)/same.txt \
	  > $(GATE_BAD)/same.log
	@grep -qx "Endpoints whose function changed: 0" $(GATE_BAD)/same.txt && \
	  grep -q "^Endpoints whose structure changed with the same values: 0," $(GATE_BAD)/same.txt && \
	  grep -q "^Cells without a structural twin in the base netlist: 0 " $(GATE_BAD)/same.txt || \
	  { cat $(GATE_BAD)/same.txt; echo "netlist_edit found a change between a netlist and itself"; exit 1; }
	@echo "netlist_edit found no change between the 2.0 netlist and itself"
	python3 tests/cases/bad_netlist.py --netlist $(GATE_BASE_NETLIST) --out $(GATE_BAD) > $(GATE_BAD)/bad.log
	@cat $(GATE_BAD)/bad.log
	$(NETLIST_EDIT) --base $(GATE_BASE_NETLIST) --patched $(GATE_BAD)/swapped.v --out $(GATE_BAD)/swapped.txt \
	  > $(GATE_BAD)/swapped.log
	@cell=$$(sed -n 's/^swapped cell //p' $(GATE_BAD)/bad.log); \
	  grep -q "^  $$cell " $(GATE_BAD)/swapped.txt && ! grep -qx "Endpoints whose function changed: 0" $(GATE_BAD)/swapped.txt || \
	  { cat $(GATE_BAD)/swapped.txt; echo "netlist_edit missed the exchanged inputs of $$cell"; exit 1; }
	@sed -n '/^Endpoints whose function/,/^Endpoints whose structure/p' $(GATE_BAD)/swapped.txt
	@grep -A3 "^Cells without" $(GATE_BAD)/swapped.txt
	@if $(NETLIST_EDIT) --base $(GATE_BASE_NETLIST) --patched $(GATE_BAD)/cut.v --out $(GATE_BAD)/cut.txt \
	  > $(GATE_BAD)/cut.log 2>&1; then cat $(GATE_BAD)/cut.log; echo "netlist_edit read a cut-off netlist"; exit 1; fi
	@grep "FAIL" $(GATE_BAD)/cut.log
	@echo "netlist_edit reported the exchanged inputs and refused the cut-off netlist, as it must"

ci: gate-bench gate-check-cases
