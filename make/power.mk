# Workload activity for the power record

POWER_OUT := build/power
ACTIVITY_BAD := $(POWER_OUT)/activity-bad

.PHONY: power-activity power-activity-bad

# Count over the workload run at the 1.25 GHz grade the edges of every macro clock pin against its enables, the
# loads of the register banks and the loop events
power-activity:
	FEQ_DESIGN=$(GRADE_DESIGN) tools/run_activity.sh $(POWER_OUT)/activity

# Copies of that run's log with the END count one too high, a counter at 0, the END line cut off and the bench
# failed, each of which the judge must refuse, and a run of the RTL with the write gate of u_snap_a0 held open,
# which the gated pin rule must refuse
power-activity-bad: power-activity
	@rm -rf $(ACTIVITY_BAD) && mkdir -p $(ACTIVITY_BAD)
	@log=$(POWER_OUT)/activity/workload.log; \
	lines=$$(grep -c '^ACTIVITY ' $$log); \
	sed "s/^ACTIVITY END .*/ACTIVITY END $$lines/" $$log > $(ACTIVITY_BAD)/count.log; \
	sed 's/^\(ACTIVITY macro_pin\tu_snap_a0\.wclk\t[^\t]*\t[^\t]*\t[^\t]*\t\)[0-9]*/\10/' $$log > $(ACTIVITY_BAD)/zero.log; \
	grep -v '^ACTIVITY END' $$log > $(ACTIVITY_BAD)/cut.log; \
	sed 's/^BENCH PASS$$/BENCH FAIL 1 checks failed in run workload/' $$log > $(ACTIVITY_BAD)/failed.log
	@status=0; \
	for copy in count:'ACTIVITY END gives' zero:'enabled_edges is 0' cut:'ACTIVITY END is missing' \
	  failed:'did not end with BENCH PASS'; do \
	  name=$${copy%%:*}; reason=$${copy#*:}; \
	  if tools/run_activity.sh --judge $(ACTIVITY_BAD)/$$name.log $(ACTIVITY_BAD)/$$name > $(ACTIVITY_BAD)/$$name.out 2>&1; then \
	    echo "the activity judge passed the $$name copy"; status=1; \
	  elif grep -q "$$reason" $(ACTIVITY_BAD)/$$name.out; then \
	    echo "the activity judge refused the $$name copy, as it must: $$(grep -m 1 "$$reason" $(ACTIVITY_BAD)/$$name.out)"; \
	  else echo "the activity judge refused the $$name copy, but not for $$reason"; cat $(ACTIVITY_BAD)/$$name.out; status=1; fi; \
	done; exit $$status
	@if FEQ_DESIGN=$(GRADE_DESIGN) tools/run_activity.sh --patch tests/cases/bad_open_gate.patch $(ACTIVITY_BAD)/gate_open \
	  > $(ACTIVITY_BAD)/gate_open.out 2>&1; then \
	  cat $(ACTIVITY_BAD)/gate_open.out; echo "the activity check passed the copy with the u_snap_a0 write gate open"; \
	  exit 1; fi
	@grep -q "^activity: u_snap_a0.wclk: [0-9]* edges, more than" $(ACTIVITY_BAD)/gate_open.out && \
	  grep -q "^activity: FAIL, 1 problems" $(ACTIVITY_BAD)/gate_open.out || \
	  { cat $(ACTIVITY_BAD)/gate_open.out; \
	  echo "the activity check failed the copy with the gate open, but not on u_snap_a0.wclk alone"; exit 1; }
	@echo "the activity check refused the copy with the u_snap_a0 write gate open, as it must:"
	@grep -m 1 "^activity: u_snap_a0.wclk: " $(ACTIVITY_BAD)/gate_open.out

ci-checks: power-activity power-activity-bad

# Power of a sign-off run by class, unit, clock, macro clock pin and register bank, with the activity counts
# POWER_SIGNOFF names the sign-off folder of a release run (build/feq/signoff after make signoff)
POWER_SIGNOFF ?= $(SIGNOFF_FULL)

.PHONY: power-report power-report-bad

power-report: power-activity
	python3 scripts/power_breakdown.py --instances $(POWER_SIGNOFF)/power/instances.tsv \
	  --netlist $(POWER_SIGNOFF)/layout/final.v --pin-activity $(POWER_SIGNOFF)/activity/activity.tcl \
	  --activity $(POWER_OUT)/activity/activity.tsv --limits signoff/feq_fast.limits.toml \
	  --libraries $(PLATFORM_DIR)/lib/NLDM --out $(POWER_OUT)/report

# The same report on an instance table cut in half, which it must refuse
power-report-bad: power-report
	@rm -rf $(POWER_OUT)/report-bad && mkdir -p $(POWER_OUT)/report-bad
	@lines=$$(wc -l < $(POWER_SIGNOFF)/power/instances.tsv); \
	  head -n $$((lines / 2)) $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_OUT)/report-bad/instances.tsv
	@if python3 scripts/power_breakdown.py --instances $(POWER_OUT)/report-bad/instances.tsv \
	  --netlist $(POWER_SIGNOFF)/layout/final.v --pin-activity $(POWER_SIGNOFF)/activity/activity.tcl \
	  --activity $(POWER_OUT)/activity/activity.tsv --limits signoff/feq_fast.limits.toml \
	  --libraries $(PLATFORM_DIR)/lib/NLDM --out $(POWER_OUT)/report-bad > $(POWER_OUT)/report-bad/report.log 2>&1; then \
	  echo "the power report passed an instance table cut in half"; exit 1; fi
	@grep "^FAIL .*have no power in the table" $(POWER_OUT)/report-bad/report.log
	@echo "the power report refused the cut instance table, as it must"

SIGNOFF_CHECKS += power-report power-report-bad
