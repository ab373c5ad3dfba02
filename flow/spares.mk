.PHONY: check-spares check-spares-c2 check-spares-test

C2_RESULTS ?= $(BUILD)/results/sky130hd/kedge_pte/stepping_c2

# stepping C1's spare clusters on its routed layout
check-spares: $(C1_RESULTS)/6_final.gds
	mkdir -p $(REPORTS)
	python3 flow/check_spares.py $(C1_RESULTS)/6_final.def > $(REPORTS)/spares_c1.txt; \
		status=$$?; cat $(REPORTS)/spares_c1.txt; exit $$status

# stepping C2 uses spares in the metal layers, and its change lists each used spare with its new nets
check-spares-c2: $(C2_RESULTS)/6_final.gds
	mkdir -p $(REPORTS)
	python3 flow/check_spares.py --used $(C2_RESULTS)/eco_c2_spares.json $(C2_RESULTS)/6_final.def \
		> $(REPORTS)/spares_c2.txt; status=$$?; cat $(REPORTS)/spares_c2.txt; exit $$status

# every fault of a bad case must be found, and nothing else. The cases hold a few clusters and
# little other logic, so the others are given a spare share of their own.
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
		"MISS: spare_1_0_flop is clocked through u_clock_and (sky130_fd_sc_hd__and2_1), which is no clock buffer, inverter or clock gate" \
		"MISS: spare_1_1_flop CLK is on net eco_c1_clock_spare_1_1_1_net, which clocks no core flip-flop" \
		"MISS: cluster spare_1_1 stands 558.6 um from the nearest, spare_0_1" \
		"MISS: no flip-flop is named u_regs.*" \
		"MISS: no flip-flop is named u_cdc.*" \
		"MISS: no flip-flop is named u_pose_out.*" \
		"MISS: spares are 64.81 % of the cells, outside 0.5 to 2.0 %" \
		> $(BUILD)/spares_bad.expected
	grep '^MISS: ' $(BUILD)/spares_bad.txt | diff $(BUILD)/spares_bad.expected -
	tail -n 1 $(BUILD)/spares_bad.txt | grep -q '^SPARES FAIL: 13 misses'
	python3 flow/check_spares.py --share 50 80 tests/cases/spares_good.def > $(BUILD)/spares_good.txt || \
		{ cat $(BUILD)/spares_good.txt; echo "the spare check failed a good layout"; exit 1; }
	grep -qx 'clock spare_1_0_flop: branch u_gate, leaf net gated_clk with 1 core flip-flop' $(BUILD)/spares_good.txt
	tail -n 1 $(BUILD)/spares_good.txt | grep -qx 'SPARES PASS: 36 spares in 4 clusters, .*, 1 register group'
	python3 flow/check_spares.py --share 20 80 tests/cases/spares_groups.def > $(BUILD)/spares_groups.txt; \
		test $$? -eq 1 || { cat $(BUILD)/spares_groups.txt; echo "the spare check passed bad register groups"; exit 1; }
	printf '%s\n' \
		"MISS: group u_cdc. bin (0,1) of 16 flip-flops at (134.3 322.3) has no ungated spare flip-flop within 100 um, spare_1_0 at 28.8 um is behind u_gate" \
		"MISS: group u_pose_out. bin (2,1) of 16 flip-flops at (634.3 395.8) has no spare cluster within 100 um, the nearest is spare_1_1 at 301.8 um" \
		> $(BUILD)/spares_groups.expected
	grep '^MISS: ' $(BUILD)/spares_groups.txt | diff $(BUILD)/spares_groups.expected -
	tail -n 1 $(BUILD)/spares_groups.txt | grep -qx 'SPARES FAIL: 2 misses, .*, 3 register groups'
	python3 flow/check_spares.py --share 50 80 --used tests/cases/spares_used_good.json tests/cases/spares_used.def \
		> $(BUILD)/spares_used_good.txt || \
		{ cat $(BUILD)/spares_used_good.txt; echo "the spare check failed a good use of spares"; exit 1; }
	tail -n 1 $(BUILD)/spares_used_good.txt | grep -qx 'SPARES PASS: .*, 3 used spares'
	python3 flow/check_spares.py --share 50 80 --used tests/cases/spares_used_bad.json tests/cases/spares_used.def \
		> $(BUILD)/spares_used_bad.txt; \
		test $$? -eq 1 || { cat $(BUILD)/spares_used_bad.txt; echo "the spare check passed a bad use of spares"; exit 1; }
	printf '%s\n' \
		"MISS: u_logic_nand (sky130_fd_sc_hd__nand2_1) is listed as used but is no spare" \
		"MISS: used spare spare_2_0_buf is not in the layout" \
		"MISS: used spare spare_0_0_ao21 X is on net eco_c2_held, not on net eco_c2_status as listed" \
		"MISS: used spare spare_0_1_nand2 B is not listed, but is on net core_1_q, off the tie net of cluster spare_0_1" \
		> $(BUILD)/spares_used_bad.expected
	grep '^MISS: ' $(BUILD)/spares_used_bad.txt | diff $(BUILD)/spares_used_bad.expected -
	tail -n 1 $(BUILD)/spares_used_bad.txt | grep -qx 'SPARES FAIL: 4 misses, .*, 5 used spares'
