# Clock trees, routing, final layout and sign-off

CTS_SCRIPTS := flow/config.mk flow/clock_head.tcl flow/clock_tree.tcl flow/output_hold.tcl flow/converter_hold.tcl flow/clock_measure.tcl \
  flow/repair.tcl flow/report_stage.tcl constraints/feq_flow.sdc
GRT_SCRIPTS := flow/config.mk flow/global_route.tcl flow/repair.tcl flow/report_stage.tcl flow/clock_measure.tcl
ROUTE_SCRIPTS := flow/config.mk flow/decap.tcl
FINAL_SCRIPTS := flow/config.mk
SIGNOFF_FULL := $(BUILD)/signoff

# Worst setup or hold slack at global route, in ps, that lets detailed routing start
ROUTE_SLACK_FLOOR := -25

.PHONY: cts grt route final signoff route-picture readme-picture plan-picture

$(STAMPS)/cts: $(RESULTS)/3_place.def FORCE
	$(call stamp,$(RESULTS)/3_6_place_repair_timing.odb $(CTS_SCRIPTS))

$(STAMPS)/grt: $(RESULTS)/4_cts.def FORCE
	$(call stamp,$(RESULTS)/4_cts.odb $(GRT_SCRIPTS))

$(STAMPS)/route: $(RESULTS)/5_1_grt.def FORCE
	$(call stamp,$(RESULTS)/5_1_grt.odb $(ROUTE_SCRIPTS))

$(STAMPS)/final: $(RESULTS)/5_route.def FORCE
	$(call stamp,$(RESULTS)/5_route.odb $(FINAL_SCRIPTS))

# Clock trees with timing repair
cts: $(RESULTS)/4_cts.def

$(RESULTS)/4_cts.def: $(STAMPS)/cts
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(call run_flow,$(FLOW),do-cts)
	FEQ_ODB=$(RESULTS)/4_cts.odb FEQ_DEF=$@ $(call run_layout,flow/write_views.tcl)
	@sed '/^Clock trees/q' $(REPORTS)/cts_timing.txt

# Global routing with timing repair
grt: $(RESULTS)/5_1_grt.def

$(RESULTS)/5_1_grt.def: $(STAMPS)/grt
	$(call run_flow,$(FLOW),do-5_1_grt)
	FEQ_ODB=$(RESULTS)/5_1_grt.odb FEQ_DEF=$@ $(call run_layout,flow/write_views.tcl)
	@sed '/^Clock trees/q' $(REPORTS)/grt_timing.txt

# Detailed routing and fill, only once global routing is close to timing
route: $(RESULTS)/5_route.def

$(RESULTS)/5_route.def: $(STAMPS)/route
	@awk -v floor=$(ROUTE_SLACK_FLOOR) '$$2 ~ /setup|hold/ && $$4 != "none" && $$4 < floor \
	  { print "Global routing misses " $$1 " " $$2 " at " $$3 " by " $$4 " ps"; bad = 1 } END { exit bad }' \
	  $(REPORTS)/grt_timing.txt
	$(call run_flow,$(FLOW),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	FEQ_ODB=$(RESULTS)/5_route.odb FEQ_DEF=$@ $(call run_layout,flow/write_views.tcl)

# Density fill, final database and GDS
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(STAMPS)/final
	$(call run_flow,$(FLOW),do-finish do-gds)

# Timing of both modes at every corner on the extracted routed database
ROUTED_TIMING = python3 scripts/report_routed.py --platform $(PLATFORM_DIR) --command "$(call run_layout_command)" \
  --jobs $(THREADS)

$(REPORTS)/routed/routed_timing.txt: $(RESULTS)/6_final.gds scripts/report_routed.py flow/report_routed.tcl \
  constraints/feq_func.sdc constraints/feq_shift.sdc
	$(ROUTED_TIMING) --odb $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef --out $(REPORTS)/routed \
	  --title "Routed timing before the ECO" > $(REPORTS)/routed.log 2>&1 || { tail -20 $(REPORTS)/routed.log; exit 1; }
	@sed -n '/^Worst of all/,$$p' $@

# ECO on the routed database
# Hold and setup are repaired on the extracted parasitics, with the delay cells alone for hold, and only the
# changed nets are routed again. A database that meets timing is passed on unchanged.
ECO := $(BUILD)/eco
ECO_RESULTS := $(ECO)/results
ROUTED := $(ECO_RESULTS)
eco_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
    AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
    SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
  $(foreach macro,fakeregfile_64x64 fakeram7_256x32 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: eco

# The flow's list of cells kept out of repair
FLOW_DONT_USE := $(shell sed -n 's/^override export DONT_USE_CELLS = //p' flow/config.mk)

$(STAMPS)/eco: $(REPORTS)/routed/routed_timing.txt FORCE
	$(call stamp,$(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/eco.tcl flow/spare_check.tcl flow/config.mk constraints/feq_flow.sdc)

eco: $(ROUTED)/6_final.gds

$(ROUTED)/6_final.gds: $(STAMPS)/eco
	@rm -rf $(ECO) && mkdir -p $(ECO_RESULTS) $(ECO)/reports
	FEQ_ODB=$(RESULTS)/6_final.odb FEQ_SPEF=$(RESULTS)/6_final.spef FEQ_FLOW_SDC=constraints/feq_flow.sdc \
	  FEQ_SLOW_LIBS="$(call eco_libs,SS)" FEQ_FAST_LIBS="$(call eco_libs,FF)" FEQ_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" FEQ_SPARES=$(RESULTS)/spares.tsv FEQ_ECO_REPORT=$(ECO)/reports/eco.txt FEQ_ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb FEQ_ECO_DRC=$(ECO)/reports/eco_drc.rpt \
	  $(call run_layout,flow/eco.tcl) > $(ECO)/eco.log 2>&1 || { tail -20 $(ECO)/eco.log; exit 1; }
	@cat $(ECO)/reports/eco.txt
	@if [ -f $(ECO_RESULTS)/6_1_fill.odb ]; then \
	  cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	  $(call run_flow,$(ECO),do-6_report do-gds); \
	else \
	  for kind in odb def v spef sdc gds; do cp $(RESULTS)/6_final.$$kind $(ECO_RESULTS)/; done; \
	fi
	$(ROUTED_TIMING) --odb $(ROUTED)/6_final.odb --spef $(ROUTED)/6_final.spef --out $(ECO)/reports/routed \
	  --title "Routed timing after the ECO" > $(ECO)/reports/routed.log 2>&1 || { tail -20 $(ECO)/reports/routed.log; exit 1; }
	@sed -n '/^Worst of all/,$$p' $(ECO)/reports/routed/routed_timing.txt

# Distance, cells and slew of every channelizer output on the routed database
# A later release's checks set OUTPUTS to a folder of their own
OUTPUTS ?= $(ECO)/reports

.PHONY: report-outputs
report-outputs: $(OUTPUTS)/outputs.txt

$(OUTPUTS)/outputs.txt: $(ROUTED)/6_final.gds flow/report_outputs.tcl constraints/feq_func.sdc
	@mkdir -p $(OUTPUTS)
	PLATFORM_DIR=$(PLATFORM_DIR) FEQ_ODB=$(ROUTED)/6_final.odb FEQ_SPEF=$(ROUTED)/6_final.spef FEQ_REPORT=$@ \
	  $(call run_layout,flow/report_outputs.tcl) > $(OUTPUTS)/outputs.log 2>&1 || \
	  { tail -5 $(OUTPUTS)/outputs.log; cat $@ 2>/dev/null; rm -f $@; exit 1; }
	@cat $@

# The same report on a copy with one register moved 10 um from its pin, which it must fail
.PHONY: report-outputs-bad
report-outputs-bad: $(ROUTED)/6_final.gds
	@mkdir -p $(OUTPUTS)
	FEQ_ODB=$(ROUTED)/6_final.odb FEQ_BAD_ODB=$(OUTPUTS)/bad_outputs.odb \
	  $(call run_layout,tests/cases/bad_outputs.tcl) > $(OUTPUTS)/bad_outputs.log 2>&1
	@if PLATFORM_DIR=$(PLATFORM_DIR) FEQ_ODB=$(OUTPUTS)/bad_outputs.odb FEQ_SPEF=$(ROUTED)/6_final.spef \
	  FEQ_REPORT=$(OUTPUTS)/bad_outputs.txt $(call run_layout,flow/report_outputs.tcl) >> $(OUTPUTS)/bad_outputs.log 2>&1; then \
	  echo "the output report passed a register moved from its pin"; exit 1; fi
	@grep "^FAIL" $(OUTPUTS)/bad_outputs.txt
	@echo "the output report failed the moved register, as it must"

SIGNOFF_CHECKS += report-outputs report-outputs-bad

# Picture of the routed layout
route-picture: $(BUILD)/route.png

$(BUILD)/route.png: $(ROUTED)/6_final.gds
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FEQ_DEF=$(ROUTED)/6_final.def FEQ_PICTURE=$@ \
	  openroad -no_splash -exit flow/picture.tcl

# Small picture of the routed layout for the README, as a JPEG of 800 px, about 100 KB
readme-picture: $(BUILD)/readme.jpg

$(BUILD)/readme.jpg: $(ROUTED)/6_final.gds
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FEQ_DEF=$(ROUTED)/6_final.def FEQ_PICTURE=$@ FEQ_PICTURE_WIDTH=800 \
	  openroad -no_splash -exit flow/picture.tcl

# Picture of the output regions and the spare cells over the macros
plan-picture: $(BUILD)/plan.png

$(BUILD)/plan.png: $(ROUTED)/6_final.gds
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FEQ_DEF=$(ROUTED)/6_final.def FEQ_PICTURE=$@ FEQ_PICTURE_PLAN=1 \
	  openroad -no_splash -exit flow/picture.tcl

# Everything from the RTL to GDS and the ECO, then the sign-off command at the release bars and the project's own checks
# Other make includes add their check targets to SIGNOFF_CHECKS; they run whatever the verdict.
SIGNOFF_CHECKS +=

# SIGNOFF_FLAGS=--record renews the configuration's rows of runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=

signoff: $(ROUTED)/6_final.gds
	@status=0; signoff run signoff/feq_fast.toml --release $(SIGNOFF_FLAGS) -D build=$(BUILD) --out $(SIGNOFF_FULL) \
	  -j $(THREADS) || status=$$?; \
	  for check in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check BUILD=$(BUILD) || status=1; done; \
	  exit $$status
