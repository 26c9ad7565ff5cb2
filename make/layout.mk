# Clock trees, routing, final layout and sign-off

CTS_SCRIPTS := flow/config.mk flow/clock_head.tcl flow/clock_tree.tcl flow/clock_measure.tcl flow/repair.tcl \
  flow/report_stage.tcl constraints/feq_flow.sdc
GRT_SCRIPTS := flow/config.mk flow/global_route.tcl flow/repair.tcl flow/report_stage.tcl flow/clock_measure.tcl
ROUTE_SCRIPTS := flow/config.mk
FINAL_SCRIPTS := flow/config.mk
SIGNOFF_FULL := $(BUILD)/signoff

# Worst setup or hold slack at global route, in ps, that lets detailed routing start
ROUTE_SLACK_FLOOR := -25

.PHONY: cts grt route final signoff route-picture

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

# Picture of the routed layout
route-picture: $(BUILD)/route.png

$(BUILD)/route.png: $(RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FEQ_DEF=$(RESULTS)/6_final.def FEQ_PICTURE=$@ \
	  openroad -no_splash -exit flow/picture.tcl

# Everything from the RTL to GDS, then the sign-off command at the release bars and the project's own checks
# Other make includes add their check targets to SIGNOFF_CHECKS; they run whatever the verdict.
SIGNOFF_CHECKS +=

signoff: $(RESULTS)/6_final.gds
	@status=0; signoff run signoff/feq.toml --release -D build=$(BUILD) --out $(SIGNOFF_FULL) -j $(THREADS) || status=$$?; \
	  for check in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check BUILD=$(BUILD) || status=1; done; \
	  exit $$status
