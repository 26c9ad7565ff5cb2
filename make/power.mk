# Workload activity for the power record

POWER_OUT := build/power
ACTIVITY_BAD := $(POWER_OUT)/activity-bad

.PHONY: power-activity power-activity-bad

# Count over the workload run at the 1.25 GHz grade the edges of every macro clock pin against its enables, the
# loads of the register banks and the loop events
power-activity:
	FEQ_DESIGN=$(GRADE_DESIGN) tools/run_activity.sh $(POWER_OUT)/activity

# Copies of that run's log with the END count one too high, a counter at 0, the END line cut off and the bench
# failed, each of which the judge must refuse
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

ci-checks: power-activity power-activity-bad
