# Unit proofs of mutants that the bench does not catch. Each compares a unit of rtl/ with a copy
# that has one mutant of tests/cases applied, from a reset and with every input free in every cycle.
UNIT_PROOF = THREADS=4 BUDGET_S=$(or $(BUDGET_$*),600) tools/unit_proof.sh
UNIT_PROOF_DIR := build/unit_proofs

# proof: unit, patch, and files read on both sides
PROOF_mutant_0 := pte_dt tests/cases/mutant_0_b_first.patch
PROOF_mutant_11 := pte_project tests/cases/mutant_11_product_bit5.patch
PROOF_mutant_15 := pte_recip tests/cases/mutant_15_quotient_b.patch
PROOF_mutant_22 := pte_dt tests/cases/mutant_22_flag7.patch
PROOF_mutant_108 := pte_recip tests/cases/mutant_108_stage_a.patch
PROOF_mutant_110 := pte_solve tests/cases/mutant_110_divide_stall.patch
PROOF_mutant_111 := pte_recip tests/cases/mutant_111_divisor_c.patch
PROOF_mutant_111_spaced := recip_spaced tests/cases/mutant_111_divisor_c.patch tests/cases/recip_spaced.v
PROOF_product_bit9 := pte_project tests/cases/unit_proof_product_bit9.patch
PROOF_stage_b_first := pte_recip tests/cases/unit_proof_stage_b_first.patch
PROOF_flag6 := pte_dt tests/cases/unit_proof_flag6.patch

# Mutant 108's search for a relation between the registers took 550 to 660 s on a loaded
# machine, past its share of a 600 s budget, so it gets 1,800 s.
BUDGET_mutant_108 := 1800

# proved equivalent
EQUIVALENT_PROOFS := mutant_0 mutant_11 mutant_15 mutant_108 mutant_111_spaced

# visible changes, which every proof must report as different
DIFFERENT_PROOFS := product_bit9 stage_b_first flag6 mutant_111 mutant_110

# no answer within the budget so far
UNDECIDED_PROOFS := mutant_22

.PHONY: unit-proofs unit-proofs-short unit-proofs-test unit-proofs-undecided

unit-proofs: $(addprefix unit-proof-,$(EQUIVALENT_PROOFS))

# all but mutant 108's, which CI runs beside the rest
unit-proofs-short: $(addprefix unit-proof-,$(filter-out mutant_108,$(EQUIVALENT_PROOFS)))

unit-proofs-test: $(addprefix unit-proof-test-,$(DIFFERENT_PROOFS))

unit-proofs-undecided: $(addprefix unit-proof-,$(UNDECIDED_PROOFS))

unit-proof-%: FORCE
	@mkdir -p $(UNIT_PROOF_DIR)
	@$(UNIT_PROOF) $(UNIT_PROOF_DIR)/$* $(PROOF_$*) > $(UNIT_PROOF_DIR)/$*.txt 2>&1; \
		status=$$?; sed 's/^/$*: /' $(UNIT_PROOF_DIR)/$*.txt; exit $$status

# an undecided proof or one that passes fails the test
unit-proof-test-%: FORCE
	@mkdir -p $(UNIT_PROOF_DIR)
	@if $(UNIT_PROOF) $(UNIT_PROOF_DIR)/$* $(PROOF_$*) > $(UNIT_PROOF_DIR)/$*.txt 2>&1; then \
		sed 's/^/$*: /' $(UNIT_PROOF_DIR)/$*.txt; echo "$*: the unit proof passed a visible change"; exit 1; fi
	@sed 's/^/$*: /' $(UNIT_PROOF_DIR)/$*.txt
	@grep -q "^UNIT PROOF FAIL: the mutated .* differs from the original" $(UNIT_PROOF_DIR)/$*.txt
