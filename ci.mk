.PHONY: ci

ci:
	tests/ci.sh

# own checks: scan shift through every chain, and control outputs after reset
CHECKS ?= build/checks

.PHONY: check-scan check-scan-test check-four-state check-four-state-test

check-scan:
	mkdir -p $(CHECKS)
	RESULTS=$(RESULTS) NETLIST=$(CHECKS)/kedge_pte_scan.v $(LAYOUT_SCRIPT) tests/scan/write_netlist.tcl
	python3 tests/scan/scan_shift.py --netlist $(CHECKS)/kedge_pte_scan.v --work $(CHECKS)/scan

check-scan-test:
	mkdir -p $(CHECKS)
	if python3 tests/scan/scan_shift.py --netlist tests/cases/scan_broken.v --work $(CHECKS)/scan_broken > $(CHECKS)/scan_broken.txt; then echo "the scan check passed a broken netlist"; exit 1; fi
	grep -qx "4 passed, 5 failed" $(CHECKS)/scan_broken.txt

check-four-state:
	python3 tests/four_state/four_state.py --work $(CHECKS)/four_state

check-four-state-test:
	python3 tests/four_state/break_reset.py rtl/pte_pose_out.v valid_q $(CHECKS)/four_state_bad/rtl
	if python3 tests/four_state/four_state.py --work $(CHECKS)/four_state_bad --replace rtl/pte_pose_out.v=$(CHECKS)/four_state_bad/rtl/pte_pose_out.v > $(CHECKS)/four_state_bad.txt; then echo "the four-state check passed a bad reset"; exit 1; fi
	grep -q "^pose_valid *FAIL" $(CHECKS)/four_state_bad.txt

# equivalence of the placed netlist with the RTL, and a wrong netlist that must fail
.PHONY: equiv equiv-test equiv-final

equiv: $(RESULTS)/3_place.odb
	SRAM_LIB=$(SRAM_LIB) THREADS=4 tools/equiv.sh $(RESULTS)/3_place.odb $(BUILD)/synth/stages $(BUILD)/equiv

equiv-test: equiv
	python3 tests/cases/make_wrong_netlist.py $(BUILD)/equiv/layout.v $(BUILD)/equiv_wrong.v > $(BUILD)/equiv_wrong.txt
	if SRAM_LIB=$(SRAM_LIB) THREADS=4 tools/equiv.sh $(BUILD)/equiv_wrong.v $(BUILD)/synth/stages $(BUILD)/equiv_wrong >> $(BUILD)/equiv_wrong.txt; then \
		echo "the equivalence check passed a wrong netlist"; exit 1; fi
	grep -Eq "EQUIVALENCE FAIL: (no proof|the netlist differs)" $(BUILD)/equiv_wrong.txt

# the routed netlist after the timing ECO against the RTL, which stands in for the register file
# that the sign-off command's random runs do not reach
equiv-final: $(ECO_RESULTS)/6_final.gds
	SRAM_LIB=$(SRAM_LIB) THREADS=4 tools/equiv.sh $(ECO_RESULTS)/6_final.odb $(BUILD)/synth/stages $(BUILD)/equiv_final
