# Testbench, coverage, mutants and the four-state runs, at both grades

FUNCTION_OUT := build/signoff-function
GRADE_DESIGN := design_fast.json
PERIODS_OUT := build/periods

.PHONY: function bench-main bench-1000 check-design-files check-design-files-bad bench-four-state xcheck check-cases \
  check-cases-bad gatesim-grade bench-revision-bad

# Run the function checks of sign-off on the RTL at the 1.25 GHz grade
function:
	signoff run signoff/feq_fast.toml --only lock,design,bench,coverage,mutants --out $(FUNCTION_OUT)/feq_fast -j $(THREADS)

# Run the bench at 0.889 ns, the period of the 1.125 GHz grade that release 2.1 stays
bench-main:
	signoff run signoff/feq.toml --only lock,design,bench --out $(FUNCTION_OUT)/feq -j $(THREADS)

# Run the bench at 1.000 ns, a period that only the constraints accept, from a copy of design.json
bench-1000:
	@rm -rf $(PERIODS_OUT)/1000 && mkdir -p $(PERIODS_OUT)/1000
	python3 scripts/period_config.py --period 1.000 --out $(PERIODS_OUT)/1000
	signoff run $(PERIODS_OUT)/1000/feq_1000.toml --only design,bench --out $(PERIODS_OUT)/1000/signoff -j $(THREADS)

# Check that the two design files differ only in their clk_dsp period, and that the check fails on a changed list
check-design-files:
	python3 scripts/check_design_files.py

check-design-files-bad:
	@rm -rf build/design-files-bad && mkdir -p build/design-files-bad
	@python3 -c 'import json; d = json.load(open("$(GRADE_DESIGN)")); d["files"].pop(0); \
	  open("build/design-files-bad/design_fast.json", "w").write(json.dumps(d, indent=2) + "\n")'
	@if python3 scripts/check_design_files.py --grade build/design-files-bad/design_fast.json > build/design-files-bad/check.log; then \
	  cat build/design-files-bad/check.log; echo "the design file check passed a grade without its first RTL file"; exit 1; fi
	@grep "^FAIL  key files differs" build/design-files-bad/check.log
	@echo "the design file check failed a grade without its first RTL file, as it must"

# Run every bench run in the four-state simulator at both grades
bench-four-state:
	BENCH_OUT=build/bench/four-state/feq tools/run_bench_four_state.sh
	FEQ_DESIGN=$(GRADE_DESIGN) BENCH_OUT=build/bench/four-state/feq_fast tools/run_bench_four_state.sh

# Build the bench with REVISION 0x30 expected, which the registers run must fail on the RTL, and without the
# define, which must stop the build
REVISION_BAD := build/revision-bad

bench-revision-bad:
	@rm -rf $(REVISION_BAD) && mkdir -p $(REVISION_BAD)/expected $(REVISION_BAD)/undefined
	@python3 -c 'import json; d = json.load(open("$(GRADE_DESIGN)")); d["bench"]["defines"]["FEQ_REVISION"] = "8\x27h30"; \
	  open("$(REVISION_BAD)/expected/design.json", "w").write(json.dumps(d, indent=2) + "\n"); \
	  del d["bench"]["defines"]; open("$(REVISION_BAD)/undefined/design.json", "w").write(json.dumps(d, indent=2) + "\n")'
	FEQ_DESIGN=$(REVISION_BAD)/expected/design.json BENCH_OUT=$(REVISION_BAD)/expected \
	  tools/run_bench_four_state.sh --must-fail registers
	@grep -q "expected REVISION 0x30 in bits 31:24" $(REVISION_BAD)/expected/test_registers.log || \
	  { echo "the registers run failed, but not on REVISION"; exit 1; }
	@if FEQ_DESIGN=$(REVISION_BAD)/undefined/design.json BENCH_OUT=$(REVISION_BAD)/undefined \
	  tools/run_bench_four_state.sh registers > $(REVISION_BAD)/undefined.log 2>&1; then \
	  cat $(REVISION_BAD)/undefined.log; echo "the bench ran without FEQ_REVISION"; exit 1; fi
	@grep -q "FEQ_REVISION" $(REVISION_BAD)/undefined/test_registers.log || \
	  { tail -5 $(REVISION_BAD)/undefined.log; echo "the bench failed without FEQ_REVISION, but not on it"; exit 1; }
	@grep -c "BENCH PASS" $(REVISION_BAD)/undefined/test_registers.log | grep -q "^0$$" || \
	  { echo "the bench without FEQ_REVISION printed BENCH PASS"; exit 1; }
	@echo "the bench failed with REVISION 0x30 expected and did not build without FEQ_REVISION, as it must"

# Check that no output is unknown after a power-on reset, and that the check fails without one
xcheck:
	tools/run_xcheck.sh

# Check that the committed case files are what the model generates
check-cases:
	python3 scripts/check_cases.py --work build/cases/generated

# The same check against a copy with one word changed, which it must fail
check-cases-bad:
	@rm -rf build/cases/bad && mkdir -p build/cases/bad && cp tests/cases/tb_*.hex build/cases/bad/
	@sed -i '3s/^0/1/' build/cases/bad/tb_clamp_t11.hex
	@if python3 scripts/check_cases.py --work build/cases/bad-generated --committed build/cases/bad \
	  > build/cases/bad.log 2>&1; then cat build/cases/bad.log; echo "check_cases passed a changed case"; exit 1; fi
	@grep "^FAIL  tb_clamp_t11.hex differs" build/cases/bad.log
	@echo "check_cases failed the changed case, as it must"

# Gate simulation at the 1.25 GHz grade's period on this build's synthesized and final netlists, which the
# release run of feq_fast also makes
gatesim-grade:
	signoff run signoff/feq_fast.toml --only gatesim -D build=$(BUILD) --out build/signoff-gatesim-grade -j $(THREADS)

ci-checks: bench-main check-design-files check-design-files-bad bench-four-state probe-bench probe-bench-bad \
  reset-copies-bad fault-copies-bad xcheck check-cases check-cases-bad bench-revision-bad gates-open-bad \
  schedule-asserts-bad

SIGNOFF_CHECKS += probe-bench probe-bench-bad bench-main bench-1000 bench-revision-bad schedule-asserts-bad

# The twelve runs under the probe top tb/feq_gate_tb.sv, whose probes hold the gated clocks and macro writes
# Sign-off refuses a bind in the bench of design.json, so these run here, on the RTL, in the four-state simulator.
PROBES_OUT := build/probes

.PHONY: probe-bench probe-bench-bad

probe-bench:
	tools/run_probe_bench.sh $(PROBES_OUT)/rtl
	FEQ_DESIGN=$(GRADE_DESIGN) tools/run_probe_bench.sh $(PROBES_OUT)/rtl_fast

# Copies with survivor 20 (FFT clock gate enable at 1) and survivor 21 (u_fft_ram0 written on every access),
# each without the RTL assertions as in the netlist that sign-off's mutants run on, which named runs must fail
probe-bench-bad:
	tools/run_probe_bench.sh --patch tests/cases/mutant_20.patch --only registers --must-fail $(PROBES_OUT)/mutant_20
	tools/run_probe_bench.sh --patch tests/cases/mutant_21.patch --only workload --must-fail $(PROBES_OUT)/mutant_21
	FEQ_DESIGN=$(GRADE_DESIGN) tools/run_probe_bench.sh --patch tests/cases/mutant_20.patch --only registers --must-fail \
	  $(PROBES_OUT)/mutant_20_fast
	FEQ_DESIGN=$(GRADE_DESIGN) tools/run_probe_bench.sh --patch tests/cases/mutant_21.patch --only workload --must-fail \
	  $(PROBES_OUT)/mutant_21_fast

# Copies of the RTL with the faults that the grade's speed changes or the macro clock gates could make, each of which
# its named run must fail
FAULTS_OUT := build/faults-check

.PHONY: fault-copies

fault-copies:
	@rm -rf $(FAULTS_OUT) && mkdir -p $(FAULTS_OUT)
	@status=0; count=0; \
	while IFS='	' read -r patch change run; do \
	  case "$$patch" in ''|'#'*) continue ;; esac; \
	  count=$$((count + 1)); name=$${patch%.patch}; \
	  if [ -z "$$run" ] || [ "$${run%% *}" = "none" ]; then \
	    echo "fault copies: $$patch has no run that fails on it"; status=1; continue; fi; \
	  if FEQ_DESIGN=$(GRADE_DESIGN) tools/run_bench_four_state.sh --patch tests/cases/$$patch --must-fail --out $(FAULTS_OUT)/$$name $$run \
	    > $(FAULTS_OUT)/$$name.log 2>&1; then \
	    echo "fault copies: $$run failed on $$patch, as it must"; \
	    grep -m 1 'BENCH FAIL' $(FAULTS_OUT)/$$name/*.log | sed 's/^[^:]*: */  /' || true; \
	  else echo "fault copies: $$run did not fail on $$patch, see $(FAULTS_OUT)/$$name.log"; status=1; fi; \
	done < tests/cases/faults.txt; \
	echo "fault copies: $$count copies"; [ $$count -gt 0 ] && exit $$status || exit 1

SIGNOFF_CHECKS += fault-copies

# A copy that changes only a comment, which the fault copy check must refuse
.PHONY: fault-copies-bad

fault-copies-bad:
	@rm -rf $(FAULTS_OUT)-bad && mkdir -p $(FAULTS_OUT)-bad
	@if FEQ_DESIGN=$(GRADE_DESIGN) tools/run_bench_four_state.sh --patch tests/cases/bad_fault_copy.patch --must-fail \
	  --out $(FAULTS_OUT)-bad bypass > $(FAULTS_OUT)-bad.log 2>&1; then \
	  cat $(FAULTS_OUT)-bad.log; echo "the fault copy check passed a copy that changes no function"; exit 1; fi
	@grep "^bench: a run passed on tests/cases/bad_fault_copy.patch" $(FAULTS_OUT)-bad.log
	@echo "the fault copy check refused a copy that changes no function, as it must"

SIGNOFF_CHECKS += fault-copies-bad

# Copies whose clk_est reset ends four clk_dsp cycles later or two earlier, which the first-access check of resets must
# fail at both grades
.PHONY: reset-copies-bad

reset-copies-bad:
	@mkdir -p build/reset-copies
	@for copy in long short; do for design in design.json $(GRADE_DESIGN); do \
	  FEQ_DESIGN=$$design tools/run_bench_four_state.sh --patch tests/cases/reset_est_$$copy.patch --must-fail \
	    --out build/reset-copies/$$copy-$${design%.json} resets > build/reset-copies/$$copy-$${design%.json}.log 2>&1 || \
	    { tail -5 build/reset-copies/$$copy-$${design%.json}.log; echo "resets did not fail the $$copy clk_est reset at $$design"; exit 1; }; \
	  grep -m 1 'BENCH FAIL' build/reset-copies/$$copy-$${design%.json}/*.log | sed 's/^[^:]*: *//'; \
	  echo "resets failed the $$copy clk_est reset at $$design, as it must"; \
	done; done

SIGNOFF_CHECKS += reset-copies-bad

# Runs of the 1.25 GHz grade's bench with each group of macro clock gates held open (1: snapshot writes,
# 2: snapshot reads, 3: averagers), whose printed results must equal the gated run's
# The enables are forced from a top above the bench, so the bench and the RTL stay as they are.
GATES_OPEN_OUT := build/gates-open
GATES_OPEN_GROUPS := 1:write 2:read 3:averager
GATES_OPEN_DESIGN = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; \
  b["top"] = "feq_gates_open_tb"; b["files"].append("tests/cases/feq_gates_open_tb.sv"); \
  b["defines"]["GATES_OPEN_GROUP"] = sys.argv[2]; open(sys.argv[3], "w").write(json.dumps(d, indent=2) + "\n")'

.PHONY: gates-open gates-open-bad

gates-open:
	@rm -rf $(GATES_OPEN_OUT) && mkdir -p $(GATES_OPEN_OUT)
	FEQ_DESIGN=$(GRADE_DESIGN) BENCH_OUT=$(GATES_OPEN_OUT)/gated tools/run_bench_four_state.sh
	@status=0; \
	for entry in $(GATES_OPEN_GROUPS); do \
	  number=$${entry%%:*}; group=$${entry#*:}; \
	  $(GATES_OPEN_DESIGN) $(GRADE_DESIGN) $$number $(GATES_OPEN_OUT)/$$group.json; \
	  echo "gates open: group $$number, $$group gates"; \
	  FEQ_DESIGN=$(GATES_OPEN_OUT)/$$group.json BENCH_OUT=$(GATES_OPEN_OUT)/$$group tools/run_bench_four_state.sh || status=1; \
	  python3 scripts/compare_bench_logs.py $(GATES_OPEN_OUT)/gated $(GATES_OPEN_OUT)/$$group || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "gates open: every group gave the gated run's results"; \
	else echo "gates open: a group failed or differs from the gated run"; fi; exit $$status

# A copy with REVISION 0x33, run with the snapshot write gates held open, which the comparison must fail
gates-open-bad:
	@rm -rf $(GATES_OPEN_OUT)-bad && mkdir -p $(GATES_OPEN_OUT)-bad
	@$(GATES_OPEN_DESIGN) $(GRADE_DESIGN) 1 $(GATES_OPEN_OUT)-bad/write.json
	FEQ_DESIGN=$(GRADE_DESIGN) BENCH_OUT=$(GATES_OPEN_OUT)-bad/gated tools/run_bench_four_state.sh registers
	FEQ_DESIGN=$(GATES_OPEN_OUT)-bad/write.json tools/run_bench_four_state.sh --patch tests/cases/bad_gates_open_output.patch \
	  --out $(GATES_OPEN_OUT)-bad/write registers > $(GATES_OPEN_OUT)-bad/write.log 2>&1 || \
	  echo "gates open: the registers run failed on the copy, see $(GATES_OPEN_OUT)-bad/write.log"
	@if python3 scripts/compare_bench_logs.py --run test=registers $(GATES_OPEN_OUT)-bad/gated $(GATES_OPEN_OUT)-bad/write \
	  > $(GATES_OPEN_OUT)-bad/compare.log; then cat $(GATES_OPEN_OUT)-bad/compare.log; \
	  echo "the comparison passed a copy whose printed results differ"; exit 1; fi
	@grep -A 2 "^DIFFERS test_registers" $(GATES_OPEN_OUT)-bad/compare.log
	@echo "the comparison failed the copy with REVISION 0x33, as it must"

SIGNOFF_CHECKS += gates-open gates-open-bad

# Copies whose loop leaves LOOP_STEP one coefficient write early, or whose ADAPT_BUSY also shows LOOP_WAIT, on
# which the workload run must stop at the schedule assertions engine_taps_in_step and step_within_engine
SCHEDULE_BAD_OUT := build/schedule-bad
SCHEDULE_BAD_COPIES := bad_swap_before_last_tap:engine_taps_in_step bad_step_status:step_within_engine

.PHONY: schedule-asserts-bad

schedule-asserts-bad:
	@rm -rf $(SCHEDULE_BAD_OUT) && mkdir -p $(SCHEDULE_BAD_OUT)
	@for entry in $(SCHEDULE_BAD_COPIES); do \
	  copy=$${entry%%:*}; assertion=$${entry#*:}; \
	  FEQ_DESIGN=$(GRADE_DESIGN) tools/run_bench_four_state.sh --patch tests/cases/$$copy.patch \
	    --out $(SCHEDULE_BAD_OUT)/$$copy workload > $(SCHEDULE_BAD_OUT)/$$copy.log 2>&1 && \
	    { cat $(SCHEDULE_BAD_OUT)/$$copy.log; echo "the workload run passed on $$copy"; exit 1; }; \
	  grep -q "Scope: feq_tb.dut.u_est_ctrl.$$assertion" $(SCHEDULE_BAD_OUT)/$$copy/test_workload.log || \
	    { tail -5 $(SCHEDULE_BAD_OUT)/$$copy.log; echo "the workload run failed on $$copy, but not at $$assertion"; exit 1; }; \
	  echo "the workload run stopped at $$assertion on $$copy, as it must"; \
	done
