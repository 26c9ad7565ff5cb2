# Release 1.1: clip counters, a functional ECO on the signed-off database
# The frozen sources stay as they are. The patch in eco/ is applied to a copy, which is synthesized with the same
# script, and the edit is made on the database of the 1.0 ECO stage.

CLIP := $(BUILD)/clip
CLIP_PATCH := eco/clip.patch
CLIP_SOURCE := $(CLIP)/source
CLIP_SYNTH := $(CLIP)/synth
CLIP_ECO := $(CLIP)/eco
CLIP_ROUTED := $(CLIP_ECO)/results
CLIP_SIGNOFF := $(CLIP)/signoff
CLIP_COPIED := design.json rtl tb model tests constraints tools
CLIP_BENCH_OUT := $(CLIP)/signoff-bench
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_64x64 fakeram7_256x32 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)

# Sub-make that runs the project's checks and views on the ECO database
CLIP_MAKE = $(MAKE) --no-print-directory ROUTED=$(CLIP_ROUTED) SCAN_ROUTED=$(CLIP_ROUTED) HANDOFF=$(CLIP)/handoff \
  SIGNOFF_FULL=$(CLIP_SIGNOFF) CHECKS_BUILD=$(CLIP)/checks SCAN_BUILD=$(CLIP)/scan

.PHONY: clip-source clip-synth clip-eco clip-picture clip-bench clip-check-cases clip-signoff clip-checks

$(STAMPS)/clip-source: FORCE
	$(call stamp,$(CLIP_PATCH) scripts/clip_design.py $(shell find $(CLIP_COPIED) -type f | sort))

# Patched copy of the sources, and its design.json with paths from the project's root
clip-source: $(CLIP)/design.json

$(CLIP)/design.json: $(STAMPS)/clip-source
	@rm -rf $(CLIP_SOURCE) && mkdir -p $(CLIP_SOURCE)
	cp -r $(CLIP_COPIED) $(CLIP_SOURCE)/
	patch -p1 --no-backup-if-mismatch -d $(CLIP_SOURCE) < $(CLIP_PATCH)
	python3 scripts/clip_design.py --source $(CLIP_SOURCE) --out $@

# Synthesis of the patched copy with the same script
clip-synth: $(CLIP_SYNTH)/feq.v

$(CLIP_SYNTH)/feq.v: $(CLIP)/design.json
	@mkdir -p $(CLIP_SYNTH)
	@echo "Synthesis of the patched design at TAPS=$(TAPS), log in $(CLIP_SYNTH)/synth.log"
	$(call synthesize_copy,$(CLIP_SYNTH),$(CLIP_SOURCE))
	@grep -h "FLOW-040" $(CLIP_SYNTH)/synth.log

# Cones of the added registers, from the patched and frozen netlists
$(CLIP_ECO)/cones.tcl: $(CLIP_SYNTH)/feq.v $(SYNTH)/feq.v scripts/eco_cones.py
	@mkdir -p $(CLIP_ECO)
	python3 scripts/eco_cones.py --patched $(CLIP_SYNTH)/feq.v --frozen $(SYNTH)/feq.v \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef)) --out $@

# The edit on the signed-off database: new cells, gates ahead of the answer registers, clocks, chains, routing
$(CLIP_ECO)/edit.odb: $(CLIP_ECO)/cones.tcl $(ROUTED)/6_final.gds flow/eco_clip.tcl flow/eco_fill.tcl
	@mkdir -p $(CLIP_ECO)/reports
	@echo "ECO edit of the routed database, log in $(CLIP_ECO)/edit.log"
	@FEQ_CONES=$(CLIP_ECO)/cones.tcl FEQ_ODB=$(ROUTED)/6_final.odb FEQ_SLOW_LIBS="$(call eco_libs,SS)" \
	  FEQ_FAST_LIBS="$(call eco_libs,FF)" DONT_USE_CELLS="$(FLOW_DONT_USE)" FEQ_ECO_REPORT=$(CLIP_ECO)/reports/edit.txt \
	  FEQ_ECO_DRC=$(CLIP_ECO)/reports/edit_drc.rpt FEQ_EDIT_ODB=$@ FEQ_NEW_CELLS=$(CLIP_ECO)/edit_cells.txt \
	  $(call run_layout,flow/eco_clip.tcl) > $(CLIP_ECO)/edit.log 2>&1 || { tail -20 $(CLIP_ECO)/edit.log; exit 1; }
	@grep -v "^  " $(CLIP_ECO)/reports/edit.txt

# Timing repair with new cells only, then the final report and GDS of the flow
clip-eco: $(CLIP_ROUTED)/6_final.gds

$(CLIP_ROUTED)/6_final.gds: $(CLIP_ECO)/edit.odb flow/eco_clip_repair.tcl flow/eco_fill.tcl constraints/feq_flow.sdc
	@rm -rf $(CLIP_ROUTED) && mkdir -p $(CLIP_ROUTED)
	@echo "ECO timing repair with new cells only, log in $(CLIP_ECO)/repair.log"
	@FEQ_ODB=$(CLIP_ECO)/edit.odb FEQ_NEW_CELLS=$(CLIP_ECO)/edit_cells.txt FEQ_FLOW_SDC=constraints/feq_flow.sdc \
	  FEQ_SLOW_LIBS="$(call eco_libs,SS)" FEQ_FAST_LIBS="$(call eco_libs,FF)" FEQ_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" FEQ_ECO_REPORT=$(CLIP_ECO)/reports/repair.txt \
	  FEQ_ECO_DRC=$(CLIP_ECO)/reports/repair_drc.rpt FEQ_ECO_ODB=$(CLIP_ROUTED)/6_1_fill.odb \
	  $(call run_layout,flow/eco_clip_repair.tcl) > $(CLIP_ECO)/repair.log 2>&1 || { tail -20 $(CLIP_ECO)/repair.log; exit 1; }
	@cat $(CLIP_ECO)/reports/repair.txt
	cp $(RESULTS)/6_final.sdc $(CLIP_ROUTED)/6_1_fill.sdc
	$(call run_flow,$(CLIP_ECO),do-6_report do-gds)
	$(ROUTED_TIMING) --odb $(CLIP_ROUTED)/6_final.odb --spef $(CLIP_ROUTED)/6_final.spef --out $(CLIP_ECO)/reports/routed \
	  --title "Routed timing of the clip counter ECO" > $(CLIP_ECO)/reports/routed.log 2>&1 || \
	  { tail -20 $(CLIP_ECO)/reports/routed.log; exit 1; }
	@sed -n '/^Worst of all/,$$p' $(CLIP_ECO)/reports/routed/routed_timing.txt

# Picture of the cells that the ECO added, over the macros
CLIP_CELLS := u_clip_* u_fir_?.*_clip* u_est_ctrl.clip_toggle* eco_clip_*

clip-picture: $(CLIP)/eco.png

$(CLIP)/eco.png: $(CLIP_ROUTED)/6_final.gds flow/picture_eco.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FEQ_DEF=$(CLIP_ROUTED)/6_final.def FEQ_PICTURE=$@ \
	  FEQ_HIGHLIGHT="$(CLIP_CELLS)" openroad -no_splash -exit flow/picture_eco.tcl

# Lock, design and bench of the patched design, for CI: the patch must apply and its bench pass
clip-bench: $(CLIP)/design.json
	signoff run signoff/feq_clip.toml --only lock,design,bench -D build=$(BUILD) --out $(CLIP_BENCH_OUT) -j $(THREADS)

# The patched case files against the patched model, as check-cases holds the frozen ones
clip-check-cases: $(CLIP)/design.json
	cd $(CLIP_SOURCE) && python3 $(CURDIR)/scripts/check_cases.py --work $(abspath $(CLIP))/cases

# The project's checks and the hand-off views on the ECO database, each even when another fails
CLIP_CHECKS := handoff check-abstract-bad check-handoff-sdc check-handoff-sdc-bad check-views check-views-bad \
  scan-shift-final checks checks-bad

clip-checks: $(CLIP_ROUTED)/6_final.gds
	@status=0; for check in $(CLIP_CHECKS); do $(CLIP_MAKE) $$check BUILD=$(BUILD) || status=1; done; \
	  $(CLIP_SOURCE)/tools/run_xcheck.sh || status=1; \
	  exit $$status

# Sign-off of release 1.1 at the release bars, then the project's checks on its database
clip-signoff: $(CLIP_ROUTED)/6_final.gds
	@status=0; signoff run signoff/feq_clip.toml --release -D build=$(BUILD) --out $(CLIP_SIGNOFF) -j $(THREADS) || status=$$?; \
	  $(MAKE) --no-print-directory clip-checks BUILD=$(BUILD) || status=1; \
	  exit $$status

SIGNOFF_CHECKS += clip-signoff

ci: clip-bench clip-check-cases
