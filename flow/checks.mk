# stepping B keeps the macros and met4 supply grid of the base that it started from, stepping C is
# laid out anew with the base's, and stepping C1 keeps stepping C's, which the sign-off command does
# not hold
LAYOUT_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(SRAM_LEF)

.PHONY: check-layouts check-layouts-test bank-reads bank-reads-test

check-layouts:
	python3 flow/compare_layouts.py $(addprefix --lef ,$(LAYOUT_LEFS)) $(BASE_FINAL)/6_final.def $(ECO_RESULTS)/6_final.def
	python3 flow/compare_layouts.py --labels base stepping_c $(addprefix --lef ,$(LAYOUT_LEFS)) $(BASE_FINAL)/6_final.def \
		$(C_ECO_RESULTS)/6_final.def
	python3 flow/compare_layouts.py --labels base stepping_c1 $(addprefix --lef ,$(LAYOUT_LEFS)) $(BASE_FINAL)/6_final.def \
		$(C1_RESULTS)/6_final.def
	python3 flow/compare_layouts.py --labels base stepping_c2 $(addprefix --lef ,$(LAYOUT_LEFS)) $(BASE_FINAL)/6_final.def \
		$(C2_RESULTS)/6_final.def

# a macro one site off and a strap one row short must be found, and a grid without met4 must not pass
check-layouts-test:
	mkdir -p $(BUILD)
	python3 flow/compare_layouts.py tests/cases/layouts_base.def tests/cases/layouts_base.def > $(BUILD)/layouts_same.txt
	python3 flow/compare_layouts.py tests/cases/layouts_base.def tests/cases/layouts_bad.def > $(BUILD)/layouts_bad.txt; \
		test $$? -eq 1 || { echo "the layout comparison passed a moved macro and a shortened strap"; exit 1; }
	diff tests/cases/layouts_bad.expected $(BUILD)/layouts_bad.txt
	python3 flow/compare_layouts.py tests/cases/layouts_base.def tests/cases/layouts_no_grid.def > $(BUILD)/layouts_no_grid.txt; \
		test $$? -eq 2 || { echo "the layout comparison passed a layout without a met4 grid"; exit 1; }
	grep -q "no met4 wire on a supply net" $(BUILD)/layouts_no_grid.txt

# half-period bank reads of each layout at its own period and at that of the revision before or after
# it, at the slow corner with the wires that each revision's sign-off run extracted
BANK_READS = RESULTS=$(1) PROJECT_DIR=$(CURDIR) SRAM_LIB=$(SRAM_LIB) CORNER=slow CLK_PERIOD=$(3) \
	REPORT=build/reports/bank_reads_$(2)_$(3).txt $(LAYOUT_SCRIPT) flow/bank_reads.tcl > build/reports/bank_reads_$(2)_$(3).log

bank-reads:
	mkdir -p build/reports
	SPEF=build/signoff/kedge_pte/parasitics/ss_100C_1v60.spef $(call BANK_READS,$(BASE_FINAL),base,12.5)
	SPEF=build/signoff/kedge_pte/parasitics/ss_100C_1v60.spef $(call BANK_READS,$(BASE_FINAL),base,12.0)
	SPEF=build/signoff/kedge_pte_b/parasitics/ss_100C_1v60.spef $(call BANK_READS,$(ECO_RESULTS),eco,12.0)
	SPEF=build/signoff/kedge_pte_b/parasitics/ss_100C_1v60.spef $(call BANK_READS,$(ECO_RESULTS),eco,12.5)
	SPEF=build/signoff/kedge_pte_c/parasitics/ss_100C_1v60.spef $(call BANK_READS,$(C_ECO_RESULTS),stepping_c,11.0)
	SPEF=build/signoff/kedge_pte_c/parasitics/ss_100C_1v60.spef $(call BANK_READS,$(C_ECO_RESULTS),stepping_c,12.0)
	SPEF=build/signoff/kedge_pte_c1/parasitics/ss_100C_1v60.spef $(call BANK_READS,$(C1_RESULTS),stepping_c1,11.0)
	SPEF=build/signoff/kedge_pte_c2/parasitics/ss_100C_1v60.spef $(call BANK_READS,$(C2_RESULTS),stepping_c2,11.0)

# read data of bank 3 left untimed must fail the report
bank-reads-test:
	mkdir -p build/reports
	if SDC=$(CURDIR)/tests/cases/bank_reads_untimed.sdc $(call BANK_READS,$(BASE_FINAL),untimed,12.5); then \
		echo "the bank read report passed untimed read data"; exit 1; fi
	grep -qx "# no timed path: u_bank3.u_macro dout0" build/reports/bank_reads_untimed_12.5.txt
	test "$$(grep -c '^# no timed path' build/reports/bank_reads_untimed_12.5.txt)" -eq 1
