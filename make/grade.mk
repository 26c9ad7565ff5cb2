# Routed timing at a faster speed grade

GRADE := $(BUILD)/grade
GRADE_PERIOD_PS := 800
GRADE_REFERENCE_PS := 889
GRADE_JOBS := 2
GRADE_THREADS := 4

# The routed database, its parasitics and the libraries of each corner, as the ECO stage reads them
GRADE_REPORT = python3 scripts/grade_report.py --odb $(ROUTED)/6_final.odb --spef $(ROUTED)/6_final.spef \
  --command "$(call run_layout_command)" --corner SS "$(call eco_libs,SS)" --corner FF "$(call eco_libs,FF)" \
  --jobs $(GRADE_JOBS) --threads $(GRADE_THREADS)

.PHONY: grade grade-report grade-bad grade-place

# The report and its bad cases
grade: grade-report grade-bad

# Both modes at SS and FF at the grade's period and at the period of the database, by group of paths
# The grade is expected to miss setup, so only a session, a report line or a group that fails stops make.
grade-report:
	@test -f $(ROUTED)/6_final.odb || { echo "No routed database at $(ROUTED)/6_final.odb: run make eco first"; exit 1; }
	@mkdir -p $(GRADE)
	@echo "Grade timing at $(GRADE_PERIOD_PS) ps against $(GRADE_REFERENCE_PS) ps, log in $(GRADE)/grade.log"
	@$(GRADE_REPORT) --periods $(GRADE_PERIOD_PS) $(GRADE_REFERENCE_PS) --out $(GRADE) \
	  --reference-report $(ECO)/reports/routed/routed_timing.txt --reference-period $(DSP_PERIOD_PS) \
	  > $(GRADE)/grade.log 2>&1 || \
	  { grep "^FAIL" $(GRADE)/grade.log; exit 1; }
	@sed -n '/^Groups of func at $(GRADE_PERIOD_PS) ps/,/^$$/p' $(GRADE)/grade.txt
	@echo "Grade timing in $(GRADE)/grade.txt"

# Run the report on case $(1) in $(GRADE)/bad/$(1), with options $(2), which must fail with a line matching $(3)
define grade_must_fail
	@echo "grade report on $(1), which must fail"
	@if python3 scripts/grade_report.py --odb $(ROUTED)/6_final.odb --spef $(ROUTED)/6_final.spef --reuse \
	  --periods $(GRADE_PERIOD_PS) --out $(GRADE)/bad/$(1) $(2) > $(GRADE)/bad/$(1).log 2>&1; then \
	  echo "the grade report passed $(1)"; exit 1; fi
	@grep -E "^FAIL .*$(3)" $(GRADE)/bad/$(1).log || { tail -5 $(GRADE)/bad/$(1).log; \
	  echo "the grade report failed $(1), but not on $(3)"; exit 1; }
endef

# Bad cases on copies of the grade's sessions: a report cut off, a line that is not understood, a group whose
# pattern matches no endpoint, an endpoint made to fail that no group takes, and a flow's report with another
# shift hold
grade-bad: grade-report
	@rm -rf $(GRADE)/bad
	@for case in cut garbled group ungrouped reference; do \
	  mkdir -p $(GRADE)/bad/$$case && cp -r $(GRADE)/$(GRADE_PERIOD_PS) $(GRADE)/bad/$$case/; done
	@lines=$$(wc -l < $(GRADE)/bad/cut/$(GRADE_PERIOD_PS)/func.SS.tsv); \
	  head -n $$((lines / 2)) $(GRADE)/$(GRADE_PERIOD_PS)/func.SS.tsv > $(GRADE)/bad/cut/$(GRADE_PERIOD_PS)/func.SS.tsv
	$(call grade_must_fail,cut,,cut off)
	@sed -i '3s/\t/ /g' $(GRADE)/bad/garbled/$(GRADE_PERIOD_PS)/func.FF.tsv
	$(call grade_must_fail,garbled,,not understood)
	$(call grade_must_fail,group,--group 'FIR A taps=^u_fir_a\.taps\[',has no endpoint)
	@awk -F'\t' -v OFS='\t' '!done && $$1 == "endpoint" && $$8 ~ /^u_fft\./ { sub(/^u_fft\./, "u_unknown.", $$8); $$3 = "-1.00"; done = 1 } 1' \
	  $(GRADE)/$(GRADE_PERIOD_PS)/func.SS.tsv > $(GRADE)/bad/ungrouped/$(GRADE_PERIOD_PS)/func.SS.tsv
	@grep -q "u_unknown" $(GRADE)/bad/ungrouped/$(GRADE_PERIOD_PS)/func.SS.tsv || { echo "no endpoint was renamed"; exit 1; }
	$(call grade_must_fail,ungrouped,,in no group)
	@sed -E 's/^(  shift +FF +hold +)-?[0-9]+\.[0-9]$$/\1999.9/' $(ECO)/reports/routed/routed_timing.txt \
	  > $(GRADE)/bad/reference_timing.txt
	@grep -qE "^  shift +FF +hold +999\.9$$" $(GRADE)/bad/reference_timing.txt || { echo "no shift hold was changed"; exit 1; }
	$(call grade_must_fail,reference,--reference-report $(GRADE)/bad/reference_timing.txt,in the flow's report)
	@echo "the grade report failed every bad case, as it must"

# The placed database at the grade's period alone, by group, with ideal clocks and placement parasitics
GRADE_PLACE := $(BUILD)/grade-place

grade-place: $(RESULTS)/3_place.def
	@mkdir -p $(GRADE_PLACE)
	@echo "Placed grade timing at $(DSP_PERIOD_PS) ps, log in $(GRADE_PLACE)/grade.log"
	@PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/grade_report.py --odb $(RESULTS)/3_place.odb \
	  --command "$(call run_layout_command)" --corner SS "$(call eco_libs,SS)" --corner FF "$(call eco_libs,FF)" \
	  --jobs $(GRADE_JOBS) --threads $(GRADE_THREADS) --periods $(DSP_PERIOD_PS) --out $(GRADE_PLACE) \
	  > $(GRADE_PLACE)/grade.log 2>&1 || { grep "^FAIL" $(GRADE_PLACE)/grade.log; exit 1; }
	@sed -n '/^Groups of func at $(DSP_PERIOD_PS) ps/,/^$$/p' $(GRADE_PLACE)/grade.txt

# Macro clock pins and their gates on the routed database: arrival and lead at SS and FF, hold at the macro inputs
# at FF, the clock gating check of each gate's enable, and insertion and skew by domain and across the crossing
# GATE_BEFORE names the gates.json of an earlier run, such as that of the release 3.0 database, to compare with.
GATES := $(BUILD)/gates
GATE_BEFORE ?=
GATE_REPORT = python3 scripts/gate_report.py --odb $(ROUTED)/6_final.odb --spef $(ROUTED)/6_final.spef \
  --command "$(call run_layout_command)" --corner SS "$(call eco_libs,SS)" --corner FF "$(call eco_libs,FF)" \
  --jobs 2 --threads $$(( $(THREADS) > 3 ? $(THREADS) / 2 : 1 )) $(if $(GATE_BEFORE),--before $(GATE_BEFORE))

.PHONY: gate-report

gate-report:
	@test -f $(ROUTED)/6_final.odb || { echo "No routed database at $(ROUTED)/6_final.odb: run make eco first"; exit 1; }
	@mkdir -p $(GATES)
	@echo "Macro clock gates, log in $(GATES)/gates.log"
	@$(GATE_REPORT) --out $(GATES) > $(GATES)/gates.log 2>&1 || { grep "^FAIL" $(GATES)/gates.log; exit 1; }
	@cat $(GATES)/gates.txt

# The same report on a copy of its sessions with the slow one cut in half, which it must refuse
.PHONY: gate-report-bad
gate-report-bad: gate-report
	@rm -rf $(GATES)/bad && mkdir -p $(GATES)/bad
	@cp $(GATES)/FF.tsv $(GATES)/bad/
	@lines=$$(wc -l < $(GATES)/SS.tsv); head -n $$((lines / 2)) $(GATES)/SS.tsv > $(GATES)/bad/SS.tsv
	@echo "gate report on a slow session cut in half, which must fail"
	@if python3 scripts/gate_report.py --odb $(ROUTED)/6_final.odb --spef $(ROUTED)/6_final.spef --reuse \
	  --out $(GATES)/bad > $(GATES)/bad/gates.log 2>&1; then echo "the gate report passed a cut session"; exit 1; fi
	@grep "^FAIL .*cut off" $(GATES)/bad/gates.log || { tail -5 $(GATES)/bad/gates.log; \
	  echo "the gate report failed, but not on the cut session"; exit 1; }
	@echo "the gate report failed the cut session, as it must"
SIGNOFF_CHECKS += gate-report gate-report-bad
