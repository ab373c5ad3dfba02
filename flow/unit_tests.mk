# unit benches on a copy of rtl/ with a mutant of tests/cases applied, which the bench must reject
UNIT_MUTANT_DIR := build/unit_mutants

.PHONY: unit-sequencer-mutant-110

# mutant 110 gives the same results later, so only the solver's command lengths can show it
unit-sequencer-mutant-110:
	rm -rf $(UNIT_MUTANT_DIR)/mutant_110
	mkdir -p $(UNIT_MUTANT_DIR)/mutant_110
	cp -r rtl $(UNIT_MUTANT_DIR)/mutant_110/rtl
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(UNIT_MUTANT_DIR)/mutant_110 \
		< tests/cases/mutant_110_divide_stall.patch
	if RTL_DIR=$(UNIT_MUTANT_DIR)/mutant_110/rtl OUT=$(CURDIR)/$(UNIT_MUTANT_DIR)/mutant_110/seq \
			tests/unit/sequencer/run.sh > $(UNIT_MUTANT_DIR)/mutant_110/bench.txt 2>&1; then \
		echo "the sequencer unit bench passed mutant 110"; exit 1; fi
	grep -q "^BENCH FAIL longest solve [0-9]* cycles, above the 225 allowed$$" \
		$(UNIT_MUTANT_DIR)/mutant_110/bench.txt
