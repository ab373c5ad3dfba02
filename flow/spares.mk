.PHONY: check-spares check-spares-test

# stepping C1's spare clusters on its routed layout
check-spares: $(C1_RESULTS)/6_final.gds
	mkdir -p $(REPORTS)
	python3 flow/check_spares.py $(C1_RESULTS)/6_final.def > $(REPORTS)/spares_c1.txt; \
		status=$$?; cat $(REPORTS)/spares_c1.txt; exit $$status

# every fault of the bad case must be found, and nothing else. The cases hold a few clusters and
# little other logic, so the good one is given a spare share of its own.
check-spares-test:
	mkdir -p $(BUILD)
	python3 flow/check_spares.py tests/cases/spares_bad.def > $(BUILD)/spares_bad.txt; \
		test $$? -eq 1 || { cat $(BUILD)/spares_bad.txt; echo "the spare check passed a bad layout"; exit 1; }
	printf '%s\n' \
		"MISS: spare_0_1_nor2 is unplaced" \
		"MISS: cluster spare_1_1 holds 0 sky130_fd_sc_hd__mux2_1, not 1" \
		"MISS: spare_1_0_nand2 B is on net logic_nand, driven by u_logic_nand Y, not by a tie cell" \
		"MISS: spare_1_1_buf X drives u_logic_inv A" \
		"MISS: tie net spare_0_1_low also reaches u_logic_or B" \
		"MISS: spare_0_0_flop Q reaches 2 pins on net spare_0_0_q (u_core_1 SCD, u_logic_buf A), not one" \
		"MISS: spare_1_0_flop is clocked through u_gate (sky130_fd_sc_hd__sdlclkp_4), not from an ungated clk leaf" \
		"MISS: cluster spare_1_1 stands 558.6 um from the nearest, spare_0_1" \
		"MISS: spares are 66.04 % of the cells, outside 0.5 to 2.0 %" \
		> $(BUILD)/spares_bad.expected
	grep '^MISS: ' $(BUILD)/spares_bad.txt | diff $(BUILD)/spares_bad.expected -
	tail -n 1 $(BUILD)/spares_bad.txt | grep -q '^SPARES FAIL: 9 misses'
	python3 flow/check_spares.py --share 50 80 tests/cases/spares_good.def > $(BUILD)/spares_good.txt || \
		{ cat $(BUILD)/spares_good.txt; echo "the spare check failed a good layout"; exit 1; }
	tail -n 1 $(BUILD)/spares_good.txt | grep -q '^SPARES PASS: 36 spares in 4 clusters'
