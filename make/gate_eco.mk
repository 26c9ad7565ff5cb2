# Release 2.1: the edit on the spare cells of the 2.0 database
# Nets of the edit are found by function in the 2.0 routed netlist, the edit is mapped onto free spare cells, the
# changed nets are routed in a session of their own with every other net held, and their wiring is spliced into
# the 2.0 DEF. No cell is added, removed, resized or moved.

GATE_ECO := $(GATE)/eco
GATE_ROUTED := $(GATE_ECO)/results
GATE_ECO_REPORTS := $(GATE_ECO)/reports
# The 2.0 database, which the sub-make of the 2.1 checks leaves in place when it sets ROUTED
BASE_ROUTED := $(ECO_RESULTS)

# Clock gates that GATE_OFF holds open, as the forced-open runs allow
GATE_OFF_COVERS := fft adapt

GATE_ECO_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_64x64 fakeram7_256x32 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GATE_ECO_SCRIPTS := scripts/eco_gate_nets.py flow/eco_gate.tcl flow/eco_gate_route.tcl scripts/splice_def.py \
  flow/eco_gate_load.tcl flow/config.mk

.PHONY: gate-eco gate-new-paths

$(STAMPS)/gate-eco: $(BASE_ROUTED)/6_final.gds FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(BASE_ROUTED)/6_final.odb $(BASE_ROUTED)/6_final.v $(BASE_ROUTED)/6_final.spef $(RESULTS)/scan_chains.tsv \
	  $(GATE_ECO_SCRIPTS); echo "GATE_OFF_COVERS=$(GATE_OFF_COVERS)"; echo "$(TOOL_VERSIONS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs changed: $@"; fi

gate-eco: $(GATE_ROUTED)/6_final.gds

$(GATE_ROUTED)/6_final.gds: $(STAMPS)/gate-eco
	@rm -rf $(GATE_ECO) && mkdir -p $(GATE_ROUTED) $(GATE_ECO_REPORTS)

	@echo "ECO: nets of the edit by function in $(BASE_ROUTED)/6_final.v"
	python3 scripts/eco_gate_nets.py --netlist $(BASE_ROUTED)/6_final.v --liberty $(PLATFORM_DIR)/lib/NLDM \
	  --out $(GATE_ECO)/nets.tcl --report $(GATE_ECO_REPORTS)/nets.txt

	@echo "ECO: mapping onto spare cells, log in $(GATE_ECO)/edit.log"
	@FEQ_GATE_NETS=$(GATE_ECO)/nets.tcl FEQ_GATE_COVERS="$(GATE_OFF_COVERS)" FEQ_CHANGES=$(GATE_ECO)/changes.tsv \
	  FEQ_SLOW_LIBS="$(call eco_libs,SS)" FEQ_ODB=$(BASE_ROUTED)/6_final.odb FEQ_SPEF=$(BASE_ROUTED)/6_final.spef \
	  FEQ_FLOW_SDC=constraints/feq_flow.sdc FEQ_SCAN_CHAINS=$(RESULTS)/scan_chains.tsv \
	  FEQ_CHANGED_NETS=$(GATE_ECO)/changed_nets.txt FEQ_EDIT_ODB=$(GATE_ECO)/edit.odb FEQ_EDIT_DEF=$(GATE_ECO)/edit.def \
	  $(call run_layout,flow/eco_gate.tcl) > $(GATE_ECO)/edit.log 2>&1 || { tail -20 $(GATE_ECO)/edit.log; exit 1; }
	@grep "^eco:" $(GATE_ECO)/edit.log

	@echo "ECO: routing the changed nets with every other net held, log in $(GATE_ECO)/route.log"
	@FEQ_LEFS="$(GATE_ECO_LEFS)" FEQ_EDIT_DEF=$(GATE_ECO)/edit.def FEQ_CHANGED_NETS=$(GATE_ECO)/changed_nets.txt \
	  FEQ_THREADS=$(LAYOUT_THREADS) FEQ_ROUTE_DRC=$(GATE_ECO_REPORTS)/route_drc.rpt FEQ_ROUTED_DEF=$(GATE_ECO)/routed.def \
	  $(call run_layout,flow/eco_gate_route.tcl) > $(GATE_ECO)/route.log 2>&1 || { tail -20 $(GATE_ECO)/route.log; exit 1; }
	@grep "^eco route:\|Number of violations\|Total wire length =" $(GATE_ECO)/route.log | tail -4

	python3 scripts/splice_def.py --patched $(GATE_ECO)/edit.def --routed $(GATE_ECO)/routed.def \
	  --nets $(GATE_ECO)/changed_nets.txt --out $(GATE_ECO)/spliced.def
	@FEQ_LEFS="$(GATE_ECO_LEFS)" FEQ_SPLICED_DEF=$(GATE_ECO)/spliced.def FEQ_ECO_ODB=$(GATE_ROUTED)/6_1_fill.odb \
	  $(call run_layout,flow/eco_gate_load.tcl) > $(GATE_ECO)/load.log 2>&1 || { tail -20 $(GATE_ECO)/load.log; exit 1; }

	@echo "ECO: final report and GDS of the flow"
	cp $(BASE_ROUTED)/6_1_fill.sdc $(GATE_ROUTED)/6_1_fill.sdc
	$(call run_flow,$(GATE_ECO),do-6_report do-gds)
	$(ROUTED_TIMING) --odb $(GATE_ROUTED)/6_final.odb --spef $(GATE_ROUTED)/6_final.spef --out $(GATE_ECO_REPORTS)/routed \
	  --title "Routed timing of release 2.1" > $(GATE_ECO_REPORTS)/routed.log 2>&1 || \
	  { tail -20 $(GATE_ECO_REPORTS)/routed.log; exit 1; }
	@sed -n '/^Worst of all/,$$p' $(GATE_ECO_REPORTS)/routed/routed_timing.txt

# Slack at each corner, slew and the clock gating check of every new path
gate-new-paths: $(GATE_ECO_REPORTS)/new_paths/routed_timing.txt

$(GATE_ECO_REPORTS)/new_paths/routed_timing.txt: $(GATE_ROUTED)/6_final.gds flow/eco_gate_report.tcl
	FEQ_CHANGES=$(GATE_ECO)/changes.tsv $(ROUTED_TIMING) --odb $(GATE_ROUTED)/6_final.odb \
	  --spef $(GATE_ROUTED)/6_final.spef --out $(GATE_ECO_REPORTS)/new_paths --script flow/eco_gate_report.tcl \
	  --title "New paths of the release 2.1 edit" > $(GATE_ECO_REPORTS)/new_paths.log 2>&1 || \
	  { tail -20 $(GATE_ECO_REPORTS)/new_paths.log; exit 1; }
	@sed -n '/^Worst of all/,$$p' $@

# Picture of the spare cells that the edit used and the wires it routed, over the macros
.PHONY: gate-picture
gate-picture: $(GATE)/eco.png

$(GATE)/eco.png: $(GATE_ROUTED)/6_final.gds flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FEQ_DEF=$(GATE_ROUTED)/6_final.def FEQ_PICTURE=$@ \
	  FEQ_PICTURE_CHANGES=$(GATE_ECO)/changes.tsv FEQ_PICTURE_NETS=$(GATE_ECO)/changed_nets.txt \
	  openroad -no_splash -exit flow/picture.tcl

# Sub-make that runs the project's checks and views on the 2.1 database
GATE_HANDOFF := $(GATE)/handoff
GATE_SIGNOFF ?= $(GATE)/signoff
GATE_MAKE = $(MAKE) --no-print-directory BUILD=$(BUILD) ROUTED=$(GATE_ROUTED) SCAN_ROUTED=$(GATE_ROUTED) \
  HANDOFF=$(GATE_HANDOFF) CHECKS_BUILD=$(GATE)/checks SCAN_BUILD=$(GATE)/scan OUTPUTS=$(GATE_ECO_REPORTS) \
  SIGNOFF_FULL=$(GATE_SIGNOFF)

# The abstract and the pins of release 2.1 against those of release 2.0, which the top keeps
COMPARE_ABSTRACT = python3 scripts/compare_abstract.py --base-lef $(HANDOFF)/feq.lef --base-def $(BASE_ROUTED)/6_final.def

.PHONY: gate-abstract gate-abstract-bad gate-spares-bad gate-checks gate-signoff

gate-abstract: $(GATE_HANDOFF)/feq.lef $(HANDOFF)/feq.lef
	$(COMPARE_ABSTRACT) --lef $(GATE_HANDOFF)/feq.lef --def $(GATE_ROUTED)/6_final.def

# The same comparison with one pin of the 2.1 abstract moved by a track, which it must fail
gate-abstract-bad: $(GATE_HANDOFF)/feq.lef $(HANDOFF)/feq.lef
	@mkdir -p $(GATE)/bad
	@awk '/^  PIN / { pin++ } pin == 1 && /RECT/ && !moved { $$2 = sprintf("%.3f", $$2 + 0.048); \
	  $$4 = sprintf("%.3f", $$4 + 0.048); moved = 1 } { print }' $(GATE_HANDOFF)/feq.lef > $(GATE)/bad/feq.lef
	@awk '/^PINS / { pins = 1 } pins && /\+ PLACED \(/ && !moved { sub(/\+ PLACED \( [0-9]+/, "&1"); moved = 1 } \
	  { print }' $(GATE_ROUTED)/6_final.def > $(GATE)/bad/6_final.def
	@if $(COMPARE_ABSTRACT) --lef $(GATE)/bad/feq.lef --def $(GATE)/bad/6_final.def > $(GATE)/bad/abstract.log 2>&1; then \
	  cat $(GATE)/bad/abstract.log; echo "the abstract comparison passed a moved pin"; exit 1; fi
	@grep "^FAIL abstract" $(GATE)/bad/abstract.log && grep "^FAIL pins" $(GATE)/bad/abstract.log
	@echo "the abstract comparison failed the moved pin in the LEF and in the DEF, as it must"

# The spare list of 2.1 with one used cell unlisted and one count changed, which the spare check must fail
gate-spares-bad: $(GATE_HANDOFF)/feq_spares.txt
	@mkdir -p $(GATE)/bad
	awk -F '\t' -v OFS='\t' '$$1 == "used" && !dropped { dropped = 1; next } \
	  $$1 == "left" && !changed { $$3 = $$3 + 1; changed = 1 } { print }' $(GATE_HANDOFF)/feq_spares.txt > $(GATE)/bad/feq_spares.txt
	@if FEQ_DEF=$(GATE_HANDOFF)/work/feq_final.def FEQ_SPARES_LIST=$(GATE)/bad/feq_spares.txt $(CHECK_SPARES) \
	  > $(GATE)/bad/spares.log 2>&1; then cat $(GATE)/bad/spares.log; echo "check_spares passed a bad 2.1 list"; exit 1; fi
	@grep -E "^FAIL (inputs tied|outputs open) " $(GATE)/bad/spares.log | head -2 && grep -E "^FAIL left " $(GATE)/bad/spares.log
	@echo "check_spares failed the unlisted used cell and the changed count, as it must"

# The project's checks and the hand-off views on the 2.1 database, and the power estimate with GATE_OFF at 1, each
# even when another fails
GATE_CHECKS := handoff check-abstract-bad check-handoff-sdc check-handoff-sdc-bad check-views check-views-bad \
  check-spares-bad scan-shift-final checks checks-bad report-outputs report-outputs-bad

gate-checks: $(GATE_ROUTED)/6_final.gds
	@status=0; for check in $(GATE_CHECKS); do $(GATE_MAKE) $$check || status=1; done; \
	  for check in gate-function gate-abstract gate-abstract-bad gate-spares-bad gate-new-paths gate-picture gate-edit gate-edit-bad \
	      forced-open forced-open-bad gate-power-open; do \
	    $(MAKE) --no-print-directory $$check BUILD=$(BUILD) || status=1; done; \
	  $(GATE_SOURCE)/tools/run_xcheck.sh || status=1; \
	  exit $$status

# The bench of release 2.1 with its second bench, which a release run of sign-off leaves out
.PHONY: gate-function
gate-function: $(GATE)/design.json
	signoff run signoff/feq_gate.toml --only lock,design,bench -D build=$(BUILD) --out $(GATE)/signoff-function -j $(THREADS)

# Sign-off of release 2.1 at the release bars, then the project's checks on its database
gate-signoff: $(GATE_ROUTED)/6_final.gds $(GATE_SYNTH)/feq.v
	@status=0; signoff run signoff/feq_gate.toml --release -D build=$(BUILD) --out $(GATE_SIGNOFF) -j $(THREADS) || status=$$?; \
	  $(MAKE) --no-print-directory gate-checks BUILD=$(BUILD) || status=1; \
	  exit $$status

SIGNOFF_CHECKS += gate-signoff

# Power of the workload with GATE_OFF held at 1, an estimate beside sign-off's figure with GATE_OFF at 0
.PHONY: gate-power-open
gate-power-open: $(GATE_ROUTED)/6_final.gds $(GATE)/design.json
	@printf 'include = ["signoff/feq_gate.toml"]\n\n[power]\nworkload = "test=workload +gate_off"\n' > $(GATE)/feq_gate_open.toml
	signoff run $(GATE)/feq_gate_open.toml --only power -D build=$(BUILD) --out $(GATE)/signoff-power-open -j $(THREADS)
