# Equivalence proofs of the surviving mutants

PROOFS ?= $(BUILD)/proofs
PROOF_BUDGET ?= 1200
PROOF_THREADS ?= 4

# Survivor, then the unit that holds it
# Survivor 103 is taken on feq_fft_observed, which shows the FFT's addresses, write data and power fields only
# with their enables, as the macros and the averager read them.
MUTANT_PROOFS := mutant_25:feq_adapt mutant_98:feq_cdc mutant_103:feq_fft_observed

.PHONY: prove-mutants check-prove-mutant-bad

# Prove every survivor equal to the RTL from reset, each within the budget
# A survivor that is refuted or left undecided fails the target, after the others have run.
prove-mutants:
	@mkdir -p $(PROOFS)
	@status=0; \
	for proof in $(MUTANT_PROOFS); do \
	  mutant=$${proof%%:*}; unit=$${proof#*:}; \
	  PROOF_THREADS=$(PROOF_THREADS) tools/prove_mutant.sh tests/cases/$$mutant.patch $$unit $(PROOF_BUDGET) \
	    $(PROOFS)/$$mutant > $(PROOFS)/$$mutant.log 2>&1 || status=1; \
	  grep -E "Verdict|^prove mutant: $$mutant on .*: " $(PROOFS)/$$mutant.log; \
	done; \
	exit $$status

# A reset mutant of the APB handshake that shows at the unit's pins after reset, which the proof must refute
check-prove-mutant-bad:
	@mkdir -p $(PROOFS)
	@PROOF_THREADS=$(PROOF_THREADS) tools/prove_mutant.sh --must-refute tests/cases/bad_mutant_request.patch feq_cdc 300 \
	  $(PROOFS)/bad_mutant_request > $(PROOFS)/bad_mutant_request.log 2>&1 || \
	  { cat $(PROOFS)/bad_mutant_request.log; exit 1; }
	@grep -E "Verdict|^prove mutant: .*(refuted|must)" $(PROOFS)/bad_mutant_request.log
