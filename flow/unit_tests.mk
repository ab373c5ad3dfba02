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

# the top-level bench's reset sweep at the sign-off period must reject the host crossing as it was
# before the mend, where a stale acknowledge completes a read after a core reset
.PHONY: bench-host-crossing-test

HOST_BAD_DIR := $(UNIT_MUTANT_DIR)/host_armed_before_echo

bench-host-crossing-test:
	rm -rf $(HOST_BAD_DIR)
	mkdir -p $(HOST_BAD_DIR)
	cp -r rtl $(HOST_BAD_DIR)/rtl
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(HOST_BAD_DIR) < tests/cases/host_armed_before_echo.patch
	sed 's|"rtl/|"$(HOST_BAD_DIR)/rtl/|' design.json > $(HOST_BAD_DIR)/design.json
	if DESIGN=$(HOST_BAD_DIR)/design.json PERIOD_NS=12.5 BUILD_DIR=$(HOST_BAD_DIR)/tb THREADS=4 \
			tests/run_bench.sh enable_sweep,reset_sweep > $(HOST_BAD_DIR)/bench.txt; then \
		echo "the bench's reset sweep passed the crossing before the mend"; exit 1; fi
	grep -q "^test=enable_sweep,reset_sweep *FAIL" $(HOST_BAD_DIR)/bench.txt
	grep -Eq "^  144 core resets, [0-9]+ accesses answered ERROR, [1-9][0-9]* misses" $(HOST_BAD_DIR)/tb/test_enable_sweep_reset_sweep.log
