# Quanzhou-FEQ build

BUILD := build/feq
SYNTH := $(BUILD)/synth
FLOW := $(BUILD)/flow
RESULTS := $(FLOW)/results
REPORTS := $(FLOW)/reports
STAMPS := $(BUILD)/stamps
EQUIVALENCE := $(BUILD)/equivalence
EARLY := $(BUILD)/signoff-early

include tools/flow.mk

# Speed grade: the clk_dsp period in ps that every constraint file reads, 800 for release 3.0
DSP_PERIOD_PS ?= 800
export FEQ_DSP_PERIOD_PS := $(DSP_PERIOD_PS)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := constraints/feq_func.sdc constraints/feq_shift.sdc constraints/feq_flow.sdc
FLOORPLAN_SCRIPTS := flow/config.mk flow/dont_use.tcl flow/scan_swap.tcl flow/macros.tcl flow/output_stage.tcl flow/taps.tcl flow/grid.tcl \
  flow/reserved_tracks.tcl flow/spares.tcl
PLACE_SCRIPTS := flow/config.mk flow/dont_use.tcl flow/place_repair.tcl flow/pins.tcl flow/feq_pins.tsv flow/report_place.tcl \
  flow/check_place.tcl

.PHONY: all synth floorplan place equivalence early check-floorplan check-floorplan-bad check-gate-bad check-feed \
  check-feed-bad picture ci ci-serial ci-checks clean FORCE
all: place

include make/scan.mk
include make/function.mk
include make/checks.mk

# Record the content of each stage's inputs
# A stamp is rewritten only when the content changes, so a stage reruns on new content and never on a new date.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo "TAPS=$(TAPS)"; echo "DSP_PERIOD_PS=$(DSP_PERIOD_PS)"; echo "$(TOOL_VERSIONS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs changed: $@"; fi
endef

$(STAMPS)/synth: FORCE
	$(call stamp,design.json $(RTL) tools/synth.tcl tools/flow.mk constraints/feq_flow.sdc)

$(STAMPS)/floorplan: $(SYNTH)/feq.v FORCE
	$(call stamp,$(SYNTH)/feq.v $(FLOORPLAN_SCRIPTS) flow/write_views.tcl constraints/feq_flow.sdc)

$(STAMPS)/place: $(RESULTS)/2_floorplan.def FORCE
	$(call stamp,$(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS))

# Synthesis
synth: $(SYNTH)/feq.v

$(SYNTH)/feq.v: $(STAMPS)/synth
	@mkdir -p $(SYNTH)
	@echo "Synthesis at TAPS=$(TAPS), log in $(SYNTH)/synth.log"
	$(call synthesize,$(SYNTH))
	@grep -h "FLOW-040" $(SYNTH)/synth.log

# Floorplan, macros, taps, grid and scan swap
floorplan: $(RESULTS)/2_floorplan.def

$(RESULTS)/2_floorplan.def: $(STAMPS)/floorplan
	@mkdir -p $(RESULTS)
	cp $(SYNTH)/feq.v $(RESULTS)/1_2_yosys.v
	cp constraints/feq_flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(call run_flow,$(FLOW),do-1_synth)
	@if $(call unmatched_constraints,$(SYNTH)/synth.log $(FLOW)/logs/1_synth.log); then \
	  echo "A constraint matches nothing"; exit 1; fi
	$(call run_flow,$(FLOW),do-floorplan)
	FEQ_ODB=$(RESULTS)/2_floorplan.odb FEQ_DEF=$@ $(call run_layout,flow/write_views.tcl)

# Placement with timing repair
place: $(RESULTS)/3_place.def

$(RESULTS)/3_place.def: $(STAMPS)/place
	$(call run_flow,$(FLOW),do-place do-3_6_place_repair_timing)
	FEQ_ODB=$(RESULTS)/3_6_place_repair_timing.odb FEQ_DEF=$@ FEQ_NETLIST=$(RESULTS)/3_place.v \
	  $(call run_layout,flow/write_views.tcl)
	@sed '/^Worst paths/q' $(REPORTS)/place_timing.txt

# Equivalence of the placed netlist with the RTL, scan held off
equivalence: $(EQUIVALENCE)/equivalent

$(EQUIVALENCE)/equivalent: $(RESULTS)/3_place.def $(SYNTH)/feq.v
	@rm -rf $(EQUIVALENCE) && mkdir -p $(EQUIVALENCE)/ref $(EQUIVALENCE)/net
	$(call equivalence_reference,$(EQUIVALENCE)/ref)
	python3 scripts/strip_ports.py scan_out $(RESULTS)/3_place.v $(EQUIVALENCE)/net/feq.v
	cp -r $(SYNTH)/stages $(EQUIVALENCE)/stages
	python3 tools/equivalence_job.py $(EQUIVALENCE) $(THREADS) $(EQUIVALENCE_LIBS)
	$(call equivalence_check,$(EQUIVALENCE)) || { tail -5 $(EQUIVALENCE)/check.log; exit 1; }
	@tail -1 $(EQUIVALENCE)/check.log
	@touch $@

# Constraints and taps on the placed layout
early: $(RESULTS)/3_place.def
	signoff run signoff/feq_fast.toml --early $(RESULTS)/3_place.def --out $(EARLY) -j $(THREADS)

# Floorplan and scan targets on the placed layout
check-floorplan: $(RESULTS)/3_place.def
	PLATFORM_DIR=$(PLATFORM_DIR) FEQ_DEF=$(RESULTS)/3_place.def FEQ_SYNTH_AREA=$(SYNTH)/cells.txt \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

# The same check on a floorplan that breaks every rule, which it must fail
# The pending list is left out there, so that a listed row cannot excuse the bad utilization.
check-floorplan-bad:
	@mkdir -p $(BUILD)
	@if PLATFORM_DIR=$(PLATFORM_DIR) FEQ_DEF=tests/cases/bad_floorplan.def FEQ_PENDING=/dev/null \
	  FEQ_SYNTH_AREA=tests/cases/bad_floorplan_cells.txt FEQ_CONFIG=tests/cases/bad_floorplan_config.mk \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/floorplan_bad.log 2>&1; then \
	  cat $(BUILD)/floorplan_bad.log; echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep -E "^(FAIL|PASS|OPEN)" $(BUILD)/floorplan_bad.log
	@grep -q "^FAIL utilization .*starting" $(BUILD)/floorplan_bad.log || { \
	  echo "check_floorplan failed the bad floorplan, but not on its starting utilization"; exit 1; }
	@echo "check_floorplan failed the bad floorplan, as it must"

# The placement gate on a layout broken in each way it guards, which it must fail
check-gate-bad: $(RESULTS)/3_place.def
	@rm -f $(BUILD)/gate_bad.log
	@if FEQ_ODB=$(RESULTS)/3_6_place_repair_timing.odb FEQ_LIBS="$(EQUIVALENCE_LIBS)" \
	  $(call run_layout,tests/cases/place_gate_bad.tcl) > $(BUILD)/gate_bad.log 2>&1; then \
	  echo "the placement gate passed a broken layout"; exit 1; fi
	@grep "Placement gate" $(BUILD)/gate_bad.log
	@if ! $(call unmatched_constraints,$(BUILD)/gate_bad.log); then \
	  echo "no constraint was reported as matching nothing"; exit 1; fi
	@echo "The placement gate failed the broken layout, as it must"

# Picture of the placed layout
picture: $(BUILD)/place.png

$(BUILD)/place.png: $(RESULTS)/3_place.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FEQ_DEF=$< FEQ_PICTURE=$@ \
	  openroad -no_splash -exit flow/picture.tcl

# Feed points of the static drop against their generator, on the floorplan's grid
FEED_POINTS = python3 scripts/feed_points.py --def $(RESULTS)/2_floorplan.def --every 2

check-feed: $(RESULTS)/2_floorplan.def
	@mkdir -p $(BUILD)
	$(FEED_POINTS) --out $(BUILD)/feq_feed.toml
	@cmp -s signoff/feq_feed.toml $(BUILD)/feq_feed.toml || \
	  { echo "signoff/feq_feed.toml differs from its generator"; exit 1; }
	@echo "signoff/feq_feed.toml matches its generator"

# The same comparison on feed points every fourth strap, which it must fail
check-feed-bad: $(RESULTS)/2_floorplan.def
	@mkdir -p $(BUILD)
	python3 scripts/feed_points.py --def $(RESULTS)/2_floorplan.def --every 4 --out $(BUILD)/feq_feed_bad.toml
	@if cmp -s signoff/feq_feed.toml $(BUILD)/feq_feed_bad.toml; then \
	  echo "the feed point comparison passed feed points every fourth strap"; exit 1; fi
	@echo "the feed point comparison failed feed points every fourth strap, as it must"

ci-checks: place equivalence early check-gate-bad check-floorplan-bad check-floorplan check-feed check-feed-bad \
  check-gated-place

# The test command in two lanes side by side: sign-off's function checks at the grade, which take longest, and
# every other check in its order in a make of its own, so that no two of those share a moment
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=target function ci-serial

ci-serial:
	$(MAKE) --no-print-directory -j 1 ci-checks

clean:
	rm -rf $(BUILD)

FORCE:

include make/layout.mk
include make/handoff.mk
include make/dropin.mk
include make/grade.mk
include make/proofs.mk
include make/power.mk
include make/interval.mk
include make/binread.mk
