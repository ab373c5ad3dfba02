.PHONY: ci

ci:
	tests/ci.sh

# own checks: scan shift through every chain, and control outputs after reset
CHECKS := build/checks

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
