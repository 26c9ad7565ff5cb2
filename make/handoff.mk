# Views for chip integration

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
FINAL_ODB := $(ROUTED)/6_final.odb
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules


# Liberty of each corner, by the kit's corner name
# The macros have typical views only, which the constraints derate at every corner.
corner_name = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))
corner_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
    AO_$(vt)_$(2)_nldm_211120.lib.gz INVBUF_$(vt)_$(2)_nldm_220122.lib.gz OA_$(vt)_$(2)_nldm_211120.lib.gz \
    SEQ_$(vt)_$(2)_nldm_220123.lib SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz)) \
  $(foreach macro,fakeregfile_64x64 fakeram7_256x32 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Mode and corner of a stem such as func_slow
stem_mode = $(firstword $(subst _, ,$(1)))
stem_corner = $(lastword $(subst _, ,$(1)))

# Variables that the sign-off constraints read in mode $(1) at corner $(2), as the sign-off command sets them
signoff_vars = SIGNOFF_MODE=$(1) SIGNOFF_ROLE=$(2) SIGNOFF_CORNER=$(call corner_name,$(2))

# Liberty and parasitics of each corner in $(1), for a session that loads them all
corner_inputs = $(foreach corner,$(1),FEQ_LIBS_$(corner)="$(call corner_libs,$(corner),$(call corner_name,$(corner)))" \
  FEQ_SPEF_$(corner)=$(HANDOFF)/feq_$(corner).spef)

HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/feq_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/feq_$(mode).sdc)
HANDOFF_LIBERTY := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/feq_$(mode)_$(corner).lib))
HANDOFF_VIEWS := $(HANDOFF)/feq.gds $(HANDOFF)/feq.v $(HANDOFF)/feq.lef $(HANDOFF_SDC) $(HANDOFF_LIBERTY) $(HANDOFF_SPEF)
HANDOFF_VIEWS += $(HANDOFF)/feq_scan_chains.txt $(HANDOFF)/feq_spares.txt

# Keep the resolved constraints of each corner, which the checks read
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/views_$(mode).sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/feq_$(mode)_$(corner).sdc))

SIGNOFF_CHECKS += handoff check-abstract-bad check-handoff-sdc check-handoff-sdc-bad check-views check-views-bad \
  check-spares-bad check-spare-stages-bad check-gated-clocks check-gated-clocks-bad

.PHONY: handoff check-abstract check-abstract-bad check-handoff-sdc check-handoff-sdc-bad check-views check-views-bad \
  check-spares check-spares-bad check-spare-stages-bad check-gated-clocks check-gated-clocks-bad check-gated-place

# Every view, then the abstract check
handoff: $(HANDOFF_VIEWS)
	@$(MAKE) --no-print-directory check-abstract BUILD=$(BUILD) HANDOFF=$(HANDOFF)
	@$(MAKE) --no-print-directory check-spares BUILD=$(BUILD) HANDOFF=$(HANDOFF)
	@echo "Views in $(HANDOFF):"
	@cd $(HANDOFF) && ls -l $(notdir $(HANDOFF_VIEWS)) | awk '{ printf "  %-18s %12d bytes\n", $$9, $$5 }'

# The routed database comes from make eco, which handoff never reruns
# The scan chain description may already give the same database this rule.
ifneq ($(FINAL_ODB),$(SCAN_ROUTED)/6_final.odb)
$(FINAL_ODB):
	@echo "No routed database at $@: run make eco BUILD=$(BUILD) first"; exit 1
endif

# GDS
$(HANDOFF)/feq.gds: $(FINAL_ODB)
	@mkdir -p $(HANDOFF)
	cp $(ROUTED)/6_final.gds $@

# Flat netlist and the layout with its routing obstructions
$(HANDOFF)/feq.v: $(FINAL_ODB) flow/write_netlist.tcl
	@mkdir -p $(HANDOFF_WORK)
	FEQ_ODB=$(FINAL_ODB) FEQ_DEF=$(HANDOFF_WORK)/feq_final.def FEQ_NETLIST=$@ \
	  $(call run_layout,flow/write_netlist.tcl) > $(HANDOFF_WORK)/netlist.log 2>&1 || \
	  { tail -5 $(HANDOFF_WORK)/netlist.log; exit 1; }
	@grep "^Netlist" $(HANDOFF_WORK)/netlist.log

$(HANDOFF_WORK)/feq_final.def: $(HANDOFF)/feq.v
	@test -s $@

# Parasitics of each corner
# OpenROAD extracts them from the routed DEF, as sign-off does: the router's own extraction read 5.6 ps more
# delay than sign-off's on the worst setup path (signoff-07), over the hand-off check's tolerance.
$(HANDOFF)/feq_%.spef: $(HANDOFF_WORK)/feq_final.def flow/write_parasitics.tcl
	@mkdir -p $(HANDOFF_WORK)
	@echo "Parasitics at the $* corner, log in $(HANDOFF_WORK)/parasitics_$*.log"
	@PLATFORM_DIR=$(PLATFORM_DIR) FEQ_DEF=$(HANDOFF_WORK)/feq_final.def FEQ_CORNER=$* FEQ_RCX_RULES=$(RCX_RULES) \
	  FEQ_SPEF=$@ openroad -no_splash -exit -threads $(LAYOUT_THREADS) flow/write_parasitics.tcl \
	  > $(HANDOFF_WORK)/parasitics_$*.log 2>&1 || { tail -5 $(HANDOFF_WORK)/parasitics_$*.log; exit 1; }

# The clk_dsp period of the build, so that a new speed grade writes the constraints and views again
$(STAMPS)/handoff-grade: FORCE
	$(call stamp,constraints/feq_func.sdc constraints/feq_shift.sdc)

# Sign-off constraints of one mode resolved at one corner, in a session of its own as sign-off reads them
$(HANDOFF_WORK)/feq_%.sdc: $(FINAL_ODB) $(HANDOFF_SPEF) $(STAMPS)/handoff-grade flow/write_handoff_sdc.tcl
	@mkdir -p $(HANDOFF_WORK)
	@echo "Constraints of $(call stem_mode,$*) resolved at the $(call stem_corner,$*) corner"
	@FEQ_ODB=$(FINAL_ODB) FEQ_THREADS=$(LAYOUT_THREADS) FEQ_MODE=$(call stem_mode,$*) \
	  FEQ_SDC=constraints/feq_$(call stem_mode,$*).sdc FEQ_CORNERS=$(call stem_corner,$*) \
	  $(call corner_inputs,$(call stem_corner,$*)) $(call signoff_vars,$(call stem_mode,$*),$(call stem_corner,$*)) \
	  FEQ_OUT=$@ $(call run_layout,flow/write_handoff_sdc.tcl) > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || \
	  { tail -5 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	@grep -E "^(Reference pin|Clock gate)" $(HANDOFF_WORK)/sdc_$*.log || true

# Standalone constraints of one mode for every corner, which load without the sign-off helpers
# The reference pins come from a session with every corner loaded; it reads the sign-off constraints with the
# first corner's variables, which change no clock arrival.
$(HANDOFF)/feq_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/feq_%_$(corner).sdc)
	@echo "Hand-off constraints of $*, log in $(HANDOFF_WORK)/sdc_$*.log"
	@FEQ_ODB=$(FINAL_ODB) FEQ_THREADS=$(LAYOUT_THREADS) FEQ_MODE=$* FEQ_SDC=constraints/feq_$*.sdc \
	  FEQ_CORNERS="$(HANDOFF_CORNERS)" $(call corner_inputs,$(HANDOFF_CORNERS)) \
	  $(call signoff_vars,$*,$(firstword $(HANDOFF_CORNERS))) FEQ_CORNER_SDCS="$^" \
	  FEQ_KIT_CORNERS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(call corner_name,$(corner)))" \
	  FEQ_OUT=$@ $(call run_layout,flow/write_handoff_sdc.tcl) > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || \
	  { tail -5 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	@grep -E "^(Reference pin|Commands)" $(HANDOFF_WORK)/sdc_$*.log

# Constraints of the timing views: the hand-off constraints without the input drivers
# The model would otherwise count the driving cell into every arc, and the top adds its own drivers.
$(HANDOFF_WORK)/views_%.sdc: $(HANDOFF)/feq_%.sdc
	@mkdir -p $(HANDOFF_WORK)
	sed '/^ *set_driving_cell /d' $< > $@
	@if grep -q "set_driving_cell" $@; then echo "set_driving_cell left in $@"; exit 1; fi

# Timing view of each mode and corner, each in a session of its own
# With several corners loaded the fast view gets slow delays, so no session holds more than one.
$(HANDOFF)/feq_%.lib: $(FINAL_ODB) $(HANDOFF_SPEF) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/views_$(mode).sdc) \
  flow/write_timing_view.tcl
	@mkdir -p $(HANDOFF_WORK)
	@echo "Timing view of $(call stem_mode,$*) at the $(call stem_corner,$*) corner, log in $(HANDOFF_WORK)/timing_$*.log"
	@FEQ_ODB=$(FINAL_ODB) FEQ_THREADS=$(LAYOUT_THREADS) FEQ_VIEW=feq_$* \
	  FEQ_LIBS="$(call corner_libs,$*,$(call corner_name,$(call stem_corner,$*)))" \
	  FEQ_SDC=$(HANDOFF_WORK)/views_$(call stem_mode,$*).sdc FEQ_SPEF=$(HANDOFF)/feq_$(call stem_corner,$*).spef \
	  FEQ_LIBERTY=$@ $(call run_layout,flow/write_timing_view.tcl) > $(HANDOFF_WORK)/timing_$*.log 2>&1 || \
	  { tail -5 $(HANDOFF_WORK)/timing_$*.log; exit 1; }
	@if grep -E "^(\[ERROR|Error)" $(HANDOFF_WORK)/timing_$*.log; then exit 1; fi

# Abstract as the router writes it, with M7 blocked over the whole die
$(HANDOFF_WORK)/feq_unprocessed.lef: $(FINAL_ODB) flow/write_abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	FEQ_ODB=$(FINAL_ODB) FEQ_ABSTRACT=$@ $(call run_layout,flow/write_abstract.tcl) \
	  > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -5 $(HANDOFF_WORK)/abstract.log; exit 1; }

# Abstract with the reserved M7 tracks open and the block's own M7 shapes obstructed
$(HANDOFF)/feq.lef: $(HANDOFF_WORK)/feq_unprocessed.lef flow/abstract_tracks.tcl
	FEQ_ODB=$(FINAL_ODB) FEQ_ABSTRACT_IN=$< FEQ_ABSTRACT=$@ $(call run_layout,flow/abstract_tracks.tcl) \
	  > $(HANDOFF_WORK)/tracks.log 2>&1 || { tail -5 $(HANDOFF_WORK)/tracks.log; exit 1; }
	@grep -E "^(Signal|Supply|M7|Abstract)" $(HANDOFF_WORK)/tracks.log

# Abstract against the layout
check-abstract: $(HANDOFF)/feq.lef $(HANDOFF_WORK)/feq_final.def
	python3 scripts/check_abstract.py --lef $(HANDOFF)/feq.lef --def $(HANDOFF_WORK)/feq_final.def \
	  --tech-lef $(TECH_LEF)

# Run the abstract check on abstract $(2) as case $(1), which must fail item $(3)
define abstract_must_fail
	@echo "check_abstract on $(1), which must fail"
	@if python3 scripts/check_abstract.py --lef $(2) --def $(HANDOFF_WORK)/feq_final.def --tech-lef $(TECH_LEF) \
	  > $(HANDOFF_WORK)/bad_$(1).log 2>&1; then \
	  cat $(HANDOFF_WORK)/bad_$(1).log; echo "check_abstract passed $(1)"; exit 1; fi
	@grep -E "^FAIL $(3):" $(HANDOFF_WORK)/bad_$(1).log || { \
	  cat $(HANDOFF_WORK)/bad_$(1).log; echo "check_abstract failed $(1), but not on $(3)"; exit 1; }
endef

# Bad abstracts: the router's own, one without M7 obstructions, and one with a wrong size, a moved pin
# and an M7 obstruction widened up to a reserved track
check-abstract-bad: $(HANDOFF)/feq.lef $(HANDOFF_WORK)/feq_final.def
	$(call abstract_must_fail,unprocessed,$(HANDOFF_WORK)/feq_unprocessed.lef,reserved tracks)
	awk '/^ *OBS/ { obs = 1 } obs && /^ *LAYER/ { m7 = ($$2 == "M7") } !(obs && m7)' $(HANDOFF)/feq.lef \
	  > $(HANDOFF_WORK)/bad_open.lef
	$(call abstract_must_fail,open,$(HANDOFF_WORK)/bad_open.lef,own M7 routing)
	awk '/^ *SIZE/ && !sized { $$2 += 0.054; sized = 1 } /^ *PIN / { pin++ } pin == 1 && /^ *RECT/ && !moved \
	  { $$2 += 0.064; $$4 += 0.064; moved = 1 } /^ *OBS/ { obs = 1 } obs && /^ *LAYER/ { m7 = ($$2 == "M7") } \
	  obs && m7 && /^ *RECT/ && !widened { $$2 -= 0.032; $$4 += 0.032; widened = 1 } { print }' \
	  $(HANDOFF)/feq.lef > $(HANDOFF_WORK)/bad_shapes.lef
	$(call abstract_must_fail,shapes,$(HANDOFF_WORK)/bad_shapes.lef,pins)
	@grep -E "^FAIL (size|reserved spacing):" $(HANDOFF_WORK)/bad_shapes.log
	@test $$(grep -cE "^FAIL (size|reserved spacing):" $(HANDOFF_WORK)/bad_shapes.log) -eq 2 || \
	  { echo "check_abstract missed the size or the spacing"; exit 1; }
	@echo "check_abstract failed every bad abstract, as it must"

# Hand-off constraints against sign-off: a plain timer session for each mode and corner, with only the hand-off
# netlist, the corner's parasitics and Liberty and the constraints, must give sign-off's worst setup and hold.
# The tolerance covers the router's extraction, which reads about 2% more wire capacitance than sign-off's, and the
# one reference pin that serves every corner.
HANDOFF_SDC_TOLERANCE_PS := 5
CHECK_HANDOFF_SDC = python3 scripts/check_handoff_sdc.py --handoff $(HANDOFF) --signoff $(SIGNOFF_FULL) \
  --def $(ROUTED)/6_final.def --tolerance-ps $(HANDOFF_SDC_TOLERANCE_PS) --threads $(THREADS) \
  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(call corner_name,$(corner)) \
    "$(call corner_libs,$(corner),$(call corner_name,$(corner)))")

check-handoff-sdc: $(HANDOFF_SDC) $(HANDOFF_SPEF) $(HANDOFF)/feq.v
	$(CHECK_HANDOFF_SDC) --work $(HANDOFF_WORK)/check_sdc

# Bad constraints: every converter input given 300 ps in place of its 420 ps budget, which must fail setup
check-handoff-sdc-bad: $(HANDOFF_SDC) $(HANDOFF_SPEF) $(HANDOFF)/feq.v
	sed -E '/conv_[ab]_data/ s/^set_input_delay 420\.0+ (.* -max )/set_input_delay 300.0000 \1/' \
	  $(HANDOFF)/feq_func.sdc > $(HANDOFF_WORK)/bad_func.sdc
	@test $$(grep -c "^set_input_delay 300.0000 .* -max .*conv_" $(HANDOFF_WORK)/bad_func.sdc) -gt 0 || \
	  { echo "no converter input budget was changed"; exit 1; }
	@echo "check_handoff_sdc on constraints with a changed converter input budget, which must fail"
	@if $(CHECK_HANDOFF_SDC) --work $(HANDOFF_WORK)/check_sdc_bad --modes func --sdc func=$(HANDOFF_WORK)/bad_func.sdc \
	  --pending /dev/null > $(HANDOFF_WORK)/check_sdc_bad.log 2>&1; then \
	  cat $(HANDOFF_WORK)/check_sdc_bad.log; echo "check_handoff_sdc passed the changed budget"; exit 1; fi
	@grep -E "^FAIL +setup func" $(HANDOFF_WORK)/check_sdc_bad.log || { \
	  cat $(HANDOFF_WORK)/check_sdc_bad.log; echo "check_handoff_sdc failed, but not on setup"; exit 1; }
	@echo "check_handoff_sdc failed the changed budget, as it must"

# Timing views against the block's own timing: named port arcs of each view, loaded as one cell, must give the
# slack of the flat netlist with the corner's parasitics. The view's delay arcs carry no OCV derate, so its session
# sets the derate that the top sets on every cell.
VIEWS_TOLERANCE_PS := 3
CHECK_VIEWS = python3 scripts/check_views.py --handoff $(HANDOFF) --views-sdc $(HANDOFF_WORK) \
  --tolerance-ps $(VIEWS_TOLERANCE_PS) --threads $(THREADS) \
  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(call corner_name,$(corner)) \
    "$(call corner_libs,$(corner),$(call corner_name,$(corner)))")

check-views: $(HANDOFF_LIBERTY) $(HANDOFF_SPEF) $(HANDOFF)/feq.v
	$(CHECK_VIEWS) --work $(HANDOFF_WORK)/check_views

# Bad views: the fast corner's views compared with the slow corner's timing, which must fail
check-views-bad: $(HANDOFF_LIBERTY) $(HANDOFF_SPEF) $(HANDOFF)/feq.v
	@echo "check_views with the fast views in place of the slow ones, which must fail"
	@if $(CHECK_VIEWS) --work $(HANDOFF_WORK)/check_views_bad --pending /dev/null \
	  $(foreach mode,$(HANDOFF_MODES),--view $(mode)_slow=$(HANDOFF)/feq_$(mode)_fast.lib) \
	  > $(HANDOFF_WORK)/check_views_bad.log 2>&1; then \
	  cat $(HANDOFF_WORK)/check_views_bad.log; echo "check_views passed the views of the wrong corner"; exit 1; fi
	@grep -E "^FAIL +func slow chan_a_data" $(HANDOFF_WORK)/check_views_bad.log || { \
	  cat $(HANDOFF_WORK)/check_views_bad.log; echo "check_views failed, but not on the slow views"; exit 1; }
	@if grep -E "^FAIL +[a-z]+ (typical|fast) " $(HANDOFF_WORK)/check_views_bad.log; then \
	  echo "check_views failed views that were not changed"; exit 1; fi
	@echo "check_views failed the views of the wrong corner, as it must"

# Spare cells with their masters, places and clocks, and the register farthest from its nearest group
$(HANDOFF)/feq_spares.txt: $(FINAL_ODB) flow/write_spares.tcl
	@mkdir -p $(HANDOFF_WORK)
	FEQ_ODB=$(FINAL_ODB) FEQ_SPARES_LIST=$@ $(call run_layout,flow/write_spares.tcl) > $(HANDOFF_WORK)/spares.log 2>&1 || \
	  { tail -5 $(HANDOFF_WORK)/spares.log; exit 1; }
	@grep "^Spare cells" $(HANDOFF_WORK)/spares.log

# Spare cell list against the layout
CHECK_SPARES = PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -exit -threads 1 scripts/check_spares.tcl

check-spares: $(HANDOFF)/feq_spares.txt $(HANDOFF_WORK)/feq_final.def
	FEQ_DEF=$(HANDOFF_WORK)/feq_final.def FEQ_SPARES_LIST=$(HANDOFF)/feq_spares.txt $(CHECK_SPARES)

# Run the spare check on list $(1) and layout $(2) as case $(3), which must fail every item in $(4)
define spares_must_fail
	@echo "check_spares on $(3), which must fail"
	@if FEQ_DEF=$(2) FEQ_SPARES_LIST=$(1) $(CHECK_SPARES) > $(HANDOFF_WORK)/bad_spares_$(3).log 2>&1; then \
	  cat $(HANDOFF_WORK)/bad_spares_$(3).log; echo "check_spares passed $(3)"; exit 1; fi
	@for item in $(4); do \
	  grep -E "^FAIL $$item " $(HANDOFF_WORK)/bad_spares_$(3).log || { \
	    cat $(HANDOFF_WORK)/bad_spares_$(3).log; echo "check_spares missed $$item on $(3)"; exit 1; }; \
	done
endef

# Bad inputs: a list with one cell left out and a master, a place and a flop's clock changed, a layout in which
# one gate input is moved to the gate's output, a layout without the groups around its farthest register, and one
# with the pclk spare flops moved to their group's other clock, each of the last two listed afresh, which must fail
# the reach and the pclk reach alone
check-spares-bad: $(HANDOFF)/feq_spares.txt $(HANDOFF_WORK)/feq_final.def
	awk -F '\t' -v OFS='\t' '$$1 == "cell" && $$2 ~ /_and2$$/ && !dropped { dropped = 1; next } \
	  $$1 == "cell" && $$2 ~ /_buf$$/ && !resized { sub(/x2_/, "x4_", $$3); resized = 1 } \
	  $$1 == "cell" && $$2 ~ /_nand2$$/ && !moved { $$4 = sprintf("%.3f", $$4 + 0.054); moved = 1 } \
	  $$1 == "cell" && $$7 ~ /^clk_/ && !reclocked { $$7 = ($$7 == "clk_dsp" ? "clk_est" : "clk_dsp"); reclocked = 1 } \
	  { print }' $(HANDOFF)/feq_spares.txt > $(HANDOFF_WORK)/bad_spares.txt
	$(call spares_must_fail,$(HANDOFF_WORK)/bad_spares.txt,$(HANDOFF_WORK)/feq_final.def,list,present master place clock groups)
	sed -E '0,/\( (spare_c0r0_nand2) A \)/s//( \1 Y )/' $(HANDOFF_WORK)/feq_final.def > $(HANDOFF_WORK)/bad_spares.def
	$(call spares_must_fail,$(HANDOFF)/feq_spares.txt,$(HANDOFF_WORK)/bad_spares.def,layout,inputs.tied outputs.open)
	FEQ_ODB=$(FINAL_ODB) FEQ_BAD_ODB=$(HANDOFF_WORK)/bad_reach.odb FEQ_BAD_DEF=$(HANDOFF_WORK)/bad_reach.def \
	  $(call run_layout,tests/cases/bad_spare_reach.tcl) > $(HANDOFF_WORK)/bad_reach.log 2>&1 || \
	  { tail -5 $(HANDOFF_WORK)/bad_reach.log; exit 1; }
	@grep "^Removed groups" $(HANDOFF_WORK)/bad_reach.log
	FEQ_ODB=$(HANDOFF_WORK)/bad_reach.odb FEQ_SPARES_LIST=$(HANDOFF_WORK)/bad_reach.txt \
	  $(call run_layout,flow/write_spares.tcl) >> $(HANDOFF_WORK)/bad_reach.log 2>&1 || \
	  { tail -5 $(HANDOFF_WORK)/bad_reach.log; exit 1; }
	$(call spares_must_fail,$(HANDOFF_WORK)/bad_reach.txt,$(HANDOFF_WORK)/bad_reach.def,reach,reach)
	@test $$(grep -c "^FAIL" $(HANDOFF_WORK)/bad_spares_reach.log) -eq 1 || { \
	  cat $(HANDOFF_WORK)/bad_spares_reach.log; echo "check_spares failed more than the reach"; exit 1; }
	FEQ_ODB=$(FINAL_ODB) FEQ_BAD_ODB=$(HANDOFF_WORK)/bad_pclk.odb FEQ_BAD_DEF=$(HANDOFF_WORK)/bad_pclk.def \
	  $(call run_layout,tests/cases/bad_spare_pclk.tcl) > $(HANDOFF_WORK)/bad_pclk.log 2>&1 || \
	  { tail -5 $(HANDOFF_WORK)/bad_pclk.log; exit 1; }
	@grep "^Reclocked" $(HANDOFF_WORK)/bad_pclk.log
	FEQ_ODB=$(HANDOFF_WORK)/bad_pclk.odb FEQ_SPARES_LIST=$(HANDOFF_WORK)/bad_pclk.txt \
	  $(call run_layout,flow/write_spares.tcl) >> $(HANDOFF_WORK)/bad_pclk.log 2>&1 || \
	  { tail -5 $(HANDOFF_WORK)/bad_pclk.log; exit 1; }
	$(call spares_must_fail,$(HANDOFF_WORK)/bad_pclk.txt,$(HANDOFF_WORK)/bad_pclk.def,pclk,clock.reach)
	@test $$(grep -c "^FAIL" $(HANDOFF_WORK)/bad_spares_pclk.log) -eq 1 || { \
	  cat $(HANDOFF_WORK)/bad_spares_pclk.log; echo "check_spares failed more than the pclk reach"; exit 1; }
	@echo "check_spares failed the bad list and the bad layouts, as it must"

# The stage check of the spare cells on a placed database with one gate moved, one resized, one freed from dont_touch
# and one removed, and one flop taken off its clock
check-spare-stages-bad: $(RESULTS)/3_place.def
	@mkdir -p $(HANDOFF_WORK)
	@echo "spare stage check on broken spare cells, which must stop"
	@FEQ_ODB=$(RESULTS)/3_6_place_repair_timing.odb FEQ_SPARES=$(RESULTS)/spares.tsv \
	  $(call run_layout,tests/cases/bad_spares.tcl) > $(HANDOFF_WORK)/bad_spare_stages.log 2>&1 || \
	  { tail -5 $(HANDOFF_WORK)/bad_spare_stages.log; exit 1; }
	@for fault in "nand2 moved" "buf is now" "inv0 lost its dont_touch" "xor2 is gone" "flop1 has no clock"; do \
	  grep "Spare cells after bad: .*$$fault" $(HANDOFF_WORK)/bad_spare_stages.log || { \
	    tail -8 $(HANDOFF_WORK)/bad_spare_stages.log; echo "the spare stage check missed: $$fault"; exit 1; }; \
	done
	@echo "the spare stage check stopped on every broken spare cell, as it must"

# Gated macro clock pins, each behind its own gate on its domain's ungated tree, on the final layout by default
GATED_DEF ?= $(HANDOFF_WORK)/feq_final.def
GATED_WORK ?= $(HANDOFF_WORK)
CHECK_GATED_CLOCKS = PLATFORM_DIR=$(PLATFORM_DIR) $(call run_layout,scripts/check_gated_clocks.tcl)

check-gated-clocks: $(GATED_DEF)
	FEQ_DEF=$(GATED_DEF) $(CHECK_GATED_CLOCKS)

# Bad layout: a copy with the write clock of u_snap_a0 tapped on the net that clocks its gate, which must fail
# that pin alone
check-gated-clocks-bad: $(GATED_DEF)
	@mkdir -p $(GATED_WORK)
	PLATFORM_DIR=$(PLATFORM_DIR) FEQ_DEF=$(GATED_DEF) FEQ_BAD_DEF=$(GATED_WORK)/bad_gated_clock.def \
	  $(call run_layout,tests/cases/bad_gated_clock.tcl) > $(GATED_WORK)/bad_gated_clock.log 2>&1 || \
	  { tail -5 $(GATED_WORK)/bad_gated_clock.log; exit 1; }
	@grep "^Re-tapped" $(GATED_WORK)/bad_gated_clock.log
	@echo "check_gated_clocks on a write clock that bypasses its gate, which must fail"
	@if FEQ_DEF=$(GATED_WORK)/bad_gated_clock.def $(CHECK_GATED_CLOCKS) > $(GATED_WORK)/bad_gated_check.log 2>&1; then \
	  cat $(GATED_WORK)/bad_gated_check.log; echo "check_gated_clocks passed the bypassed gate"; exit 1; fi
	@grep -E "^FAIL u_snap_a0\.u_ram/wclk " $(GATED_WORK)/bad_gated_check.log || { \
	  tail -15 $(GATED_WORK)/bad_gated_check.log; echo "check_gated_clocks failed, but not on the bypassed gate"; exit 1; }
	@test $$(grep -c "^FAIL" $(GATED_WORK)/bad_gated_check.log) -eq 1 || { \
	  tail -15 $(GATED_WORK)/bad_gated_check.log; echo "check_gated_clocks failed more than the bypassed gate"; exit 1; }
	@echo "check_gated_clocks failed the bypassed gate, as it must"

# The check and its bad layout on the placed database, which CI builds
check-gated-place: $(RESULTS)/3_place.def
	@$(MAKE) --no-print-directory check-gated-clocks check-gated-clocks-bad GATED_DEF=$(RESULTS)/3_place.def \
	  GATED_WORK=$(BUILD)/gated-place
