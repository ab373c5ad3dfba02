# Stepping C1: stepping C with the register MIN_ITER, made as a functional ECO on stepping C's
# final routed database at 11.0 ns. The RTL copy is the frozen RTL with stepping C's patch and then
# the patch of eco/stepping_c1.
C1_DIR := build/stepping_c1
C1_PATCH := eco/stepping_c1/min_iter.patch
C1_DESIGN := eco/stepping_c1/design.json
C1_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(C1_DESIGN)"))["files"]))')
C1_SYNTH := $(BUILD)/synth_c1

include tools/stepping_c1.mk

.PHONY: rtl-c1 synth-c1

rtl-c1: $(C1_RTL_FILES)

$(STAMPS)/rtl_c1: $(RTL_FILES) $(C_PATCH) $(C1_PATCH) FORCE
	$(call checksum,rtl_c1)

$(C1_RTL_FILES) &: $(STAMPS)/rtl_c1
	rm -rf $(C1_DIR)/rtl
	mkdir -p $(C1_DIR)
	cp -r rtl $(C1_DIR)/rtl
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(C1_DIR) < $(C_PATCH)
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(C1_DIR) < $(C1_PATCH)

synth-c1: $(C1_SYNTH)/kedge_pte.v

# stepping C's synthesis settings and period
$(STAMPS)/synth_c1: $(C1_RTL_FILES) constraints/kedge_pte_flow.sdc tools/synth.tcl tools/stepping_c1.mk $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call checksum,COLUMNS=$(COLUMNS) DONT_USE=$(DONT_USE) CLK_PERIOD=$(C_PERIOD))

$(C1_SYNTH)/kedge_pte.v: $(STAMPS)/synth_c1
	mkdir -p $(C1_SYNTH)
	$(SYNTHESIZE_C1)

# the functional ECO on stepping C's final routed database: both netlists written flat by the
# same writer, the patch that turns one into the other, then the patch with the spare cells laid
# into the database and the touched nets repaired and routed again
C1_ECO := $(BUILD)/eco_c1
C1_RESULTS := $(BUILD)/results/sky130hd/kedge_pte/stepping_c1
KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
# spare clusters on a grid of 225 um, each moved by 10 um at most toward the nearest register of the
# clk leaf that its flip-flop takes, so that none stands more than 250 um from the next; a leaf
# shared by two spares weighs as 100 um more, and one in the latest 0.15 ns of arrivals as up to 150;
# where registers are sparse, a cluster moves on until its clock wire is 60 um long, but keeps a grid
# neighbour within 225 um; and a cluster
# within 100 um of each register group of the late-change units: the nearest grid cluster moved to
# 80 um from the group's centre, since legalization moves the cells a little, and by 75 um at most,
# which covers the largest gap from a point to the grid
SPARE_PITCH := 225
SPARE_SHIFT := 10
SPARE_CLOCK_WIRE := 60
SPARE_NEIGHBOUR := 225
SPARE_SHARE_UM := 100
SPARE_LATE_NS := 0.15
SPARE_GROUP_UNITS := u_regs u_cdc u_seq u_pose_out
SPARE_GROUP_BIN := 240
SPARE_GROUP_COUNT := 16
SPARE_GROUP_REACH := 80
SPARE_GROUP_MOVE := 75
SPARE_SETTINGS = SPARE_PITCH=$(SPARE_PITCH) SPARE_SHIFT=$(SPARE_SHIFT) SPARE_CLOCK_WIRE=$(SPARE_CLOCK_WIRE) SPARE_NEIGHBOUR=$(SPARE_NEIGHBOUR) SPARE_SHARE_UM=$(SPARE_SHARE_UM) SPARE_LATE_NS=$(SPARE_LATE_NS) SPARE_GROUP_UNITS="$(SPARE_GROUP_UNITS)" \
	SPARE_GROUP_BIN=$(SPARE_GROUP_BIN) SPARE_GROUP_COUNT=$(SPARE_GROUP_COUNT) SPARE_GROUP_REACH=$(SPARE_GROUP_REACH) \
	SPARE_GROUP_MOVE=$(SPARE_GROUP_MOVE)
C1_SETUP_MARGIN := 1.0
C1_REPAIR_ROUNDS := 3

.PHONY: patch-c1 logic-c1 route-c1 gds-c1

$(C1_ECO)/old.v: $(C_ECO_RESULTS)/6_final.odb flow/eco_netlists.tcl
	mkdir -p $(C1_ECO)
	SOURCE=database DATABASE=$(C_ECO_RESULTS)/6_final.odb OUTPUT=$@ $(LAYOUT_SCRIPT) flow/eco_netlists.tcl > $(C1_ECO)/old.log

$(C1_ECO)/new.v: $(C1_SYNTH)/kedge_pte.v flow/eco_netlists.tcl $(SRAM_LIB) $(SRAM_LEF)
	mkdir -p $(C1_ECO)
	SOURCE=netlist NETLIST=$(C1_SYNTH)/kedge_pte.v SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) OUTPUT=$@ \
		$(LAYOUT_SCRIPT) flow/eco_netlists.tcl > $(C1_ECO)/new.log

patch-c1: $(C1_ECO)/patch.tcl

$(STAMPS)/patch_c1: $(C1_ECO)/old.v $(C1_ECO)/new.v flow/eco_patch.py FORCE
	$(call checksum,patch_c1)

$(C1_ECO)/patch.tcl: $(STAMPS)/patch_c1
	python3 flow/eco_patch.py --old $(C1_ECO)/old.v --new $(C1_ECO)/new.v --lib $(KIT_LIB) --lib $(SRAM_LIB) \
		--patch $(C1_ECO)/patch.json --tcl $@ | tee $(C1_ECO)/patch.txt

logic-c1: $(C1_RESULTS)/1_logic.odb

$(STAMPS)/logic_c1: $(C_ECO_RESULTS)/6_final.odb $(C1_ECO)/patch.tcl flow/eco_c1.tcl flow/regions.tcl \
		constraints/kedge_pte_func.sdc FORCE
	$(call checksum,logic_c1 $(SPARE_SETTINGS) THREADS=$(THREADS))

$(C1_RESULTS)/1_logic.odb: $(STAMPS)/logic_c1
	mkdir -p $(C1_RESULTS)
	STEP=logic BASE_RESULTS=$(C_ECO_RESULTS) ECO_RESULTS=$(C1_RESULTS) PATCH=$(C1_ECO)/patch.tcl PROJECT_DIR=$(CURDIR) \
		SRAM_LIB=$(SRAM_LIB) CLK_PERIOD=$(C_PERIOD) $(SPARE_SETTINGS) $(LAYOUT_RUN) flow/eco_c1.tcl > $(BUILD)/eco_c1_logic.log
	grep "^eco " $(BUILD)/eco_c1_logic.log

route-c1: $(C1_RESULTS)/6_1_fill.odb

$(STAMPS)/route_c1: $(C1_RESULTS)/1_logic.odb flow/eco_c1.tcl flow/regions.tcl constraints/kedge_pte_flow.sdc FORCE
	$(call checksum,route_c1 C_PERIOD=$(C_PERIOD) THREADS=$(THREADS) REPAIR_IN_PLACE=$(REPAIR_IN_PLACE) \
		C1_SETUP_MARGIN=$(C1_SETUP_MARGIN) C1_REPAIR_ROUNDS=$(C1_REPAIR_ROUNDS))

$(C1_RESULTS)/6_1_fill.odb: $(STAMPS)/route_c1
	cp $(C_ECO_RESULTS)/6_final.sdc $(C1_RESULTS)/5_route.sdc
	STEP=route BASE_RESULTS=$(C_ECO_RESULTS) ECO_RESULTS=$(C1_RESULTS) PROJECT_DIR=$(CURDIR) SRAM_LIB=$(SRAM_LIB) \
		CLK_PERIOD=$(C_PERIOD) DONT_USE_CELLS="$(DONT_USE)" FILL_CELLS="$(FILL_CELLS)" REPAIR_IN_PLACE="$(REPAIR_IN_PLACE)" \
		SETUP_MARGIN=$(C1_SETUP_MARGIN) REPAIR_ROUNDS=$(C1_REPAIR_ROUNDS) \
		$(LAYOUT_RUN) flow/eco_c1.tcl > $(BUILD)/eco_c1_route.log
	grep "^eco " $(BUILD)/eco_c1_route.log

gds-c1: $(C1_RESULTS)/6_final.gds doc/layout_stepping_c1.png

# the cells that the ECO removed stand under the except list of C1's sign-off configuration
.PHONY: check-frozen-c1 check-frozen-test

check-frozen-c1: $(C1_RESULTS)/6_final.gds
	python3 flow/frozen_except.py --check --logic $(C1_RESULTS)/eco_c1_logic.txt --config signoff/kedge_pte_c1.toml

# the comparison passes on a list that names every removed cell, and fails on one that leaves
# a cell out and on a report that lists none
check-frozen-test:
	python3 flow/frozen_except.py --check --logic tests/cases/frozen_logic.txt --config tests/cases/frozen_good.toml
	! python3 flow/frozen_except.py --check --logic tests/cases/frozen_logic.txt --config tests/cases/frozen_bad.toml
	! python3 flow/frozen_except.py --check --logic /dev/null --config tests/cases/frozen_good.toml

$(C1_RESULTS)/6_final.gds: $(C1_RESULTS)/6_1_fill.odb
	$(FLOW_C) FLOW_VARIANT=stepping_c1 do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(C1_RESULTS)/6_final.odb: $(C1_RESULTS)/6_final.gds ;

doc/layout_stepping_c1.png: $(C1_RESULTS)/6_final.gds flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(C1_RESULTS)/6_final.def SRAM_LEF=$(SRAM_LEF) IMAGE=$@ WIDTH=1000 \
		openroad -exit flow/image.tcl > $(BUILD)/layout_image_c1.log

# stepping C1's bench runs on its RTL copy, and a copy whose step test ends a pass late, which the
# runs must reject
.PHONY: bench-c1 bench-c1-test

bench-c1: $(C1_RTL_FILES)
	DESIGN=$(C1_DESIGN) PERIOD_NS=$(C_PERIOD) BUILD_DIR=build/tb_c1 THREADS=4 tests/run_bench.sh

C1_BAD_DIR := build/stepping_c1_bad

bench-c1-test:
	rm -rf $(C1_BAD_DIR)
	mkdir -p $(C1_BAD_DIR)
	cp -r rtl $(C1_BAD_DIR)/rtl
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(C1_BAD_DIR) < $(C_PATCH)
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(C1_BAD_DIR) < tests/cases/stepping_c1_min_iter_late.patch
	sed 's|build/stepping_c1/rtl/|$(C1_BAD_DIR)/rtl/|' $(C1_DESIGN) > $(C1_BAD_DIR)/design.json
	if DESIGN=$(C1_BAD_DIR)/design.json PERIOD_NS=$(C_PERIOD) BUILD_DIR=build/tb_c1_bad THREADS=4 \
			tests/run_bench.sh min_iter > $(C1_BAD_DIR)/bench.txt; then \
		echo "stepping C1's bench passed a step test one pass late"; exit 1; fi
	grep -q "^test=min_iter,stepping_c1 *FAIL" $(C1_BAD_DIR)/bench.txt

# stepping C1 keeps stepping C's placement and adds its own cells, all held to the same targets on
# the routed layout
.PHONY: check-floorplan-c1

check-floorplan-c1: $(C1_RESULTS)/6_final.gds
	python3 flow/check_floorplan.py --routed --def $(C1_RESULTS)/6_final.def --config flow/config.mk

# worst setup and hold paths through the new logic at ss and ff, with the wires that stepping C1's
# sign-off run extracted, the change at its first global route, and the finished change (the last
# repair round) and stepping C's final layout each routed globally anew, for congestion and slack
.PHONY: route-reports-c1

route-reports-c1: $(C1_RESULTS)/6_final.gds
	mkdir -p build/reports
	for view in slow/ss_100C_1v60 fast/ff_n40C_1v95; do \
		corner=$${view%/*}; library=$${view#*/}; \
		RESULTS=$(C1_RESULTS) PROJECT_DIR=$(CURDIR) SRAM_LIB=$(SRAM_LIB) CORNER=$$corner CLK_PERIOD=$(C_PERIOD) \
			SDC=$(CURDIR)/constraints/kedge_pte_func.sdc SPEF=build/signoff/kedge_pte_c1/parasitics/$$library.spef \
			REPORT=build/reports/eco_c1_paths_$$corner.txt $(LAYOUT_SCRIPT) flow/eco_c1_paths.tcl \
			> build/reports/eco_c1_paths_$$corner.log || exit 1; \
	done
	RESULTS=$(C1_RESULTS) PROJECT_DIR=$(CURDIR) SRAM_LIB=$(SRAM_LIB) CLK_PERIOD=$(C_PERIOD) REPORT=build/reports/eco_c1_grt.txt \
		$(LAYOUT_SCRIPT) flow/eco_c1_grt.tcl > build/reports/eco_c1_grt.log
	for layout in c1 c; do \
		if [ $$layout = c ]; then database="DATABASE=$(C_ECO_RESULTS)/6_final.odb"; else database=; fi; \
		env $$database RESULTS=$(C1_RESULTS) PROJECT_DIR=$(CURDIR) SRAM_LIB=$(SRAM_LIB) CLK_PERIOD=$(C_PERIOD) \
			THREADS=$(THREADS) CONGESTION=build/reports/grt_final_$${layout}_congestion.rpt \
			REPORT=build/reports/grt_final_$$layout.txt $(LAYOUT_RUN) flow/eco_c1_grt_final.tcl \
			> build/reports/grt_final_$$layout.log || exit 1; \
		head -4 build/reports/grt_final_$$layout.txt; grep "^worst" build/reports/grt_final_$$layout.txt; \
	done

# a trial of the spare cells judged at its first global route, before the detailed route: the
# route step stops there, and setup, hold and the clock arrivals are read at each corner
.PHONY: judge-c1

judge-c1: $(C1_RESULTS)/1_logic.odb
	cp $(C_ECO_RESULTS)/6_final.sdc $(C1_RESULTS)/5_route.sdc
	STEP=route STOP_AFTER_GLOBAL_ROUTE=1 BASE_RESULTS=$(C_ECO_RESULTS) ECO_RESULTS=$(C1_RESULTS) PROJECT_DIR=$(CURDIR) \
		SRAM_LIB=$(SRAM_LIB) CLK_PERIOD=$(C_PERIOD) DONT_USE_CELLS="$(DONT_USE)" FILL_CELLS="$(FILL_CELLS)" \
		REPAIR_IN_PLACE="$(REPAIR_IN_PLACE)" SETUP_MARGIN=$(C1_SETUP_MARGIN) REPAIR_ROUNDS=$(C1_REPAIR_ROUNDS) \
		$(LAYOUT_RUN) flow/eco_c1.tcl > $(BUILD)/eco_c1_judge_route.log
	mkdir -p $(REPORTS)
	for corner in slow fast; do \
		DATABASE=$(C1_RESULTS)/3_grt_first.odb CORNER=$$corner PROJECT_DIR=$(CURDIR) SRAM_LIB=$(SRAM_LIB) CLK_PERIOD=$(C_PERIOD) \
			REPORT=$(REPORTS)/judge_c1_$$corner.txt $(LAYOUT_SCRIPT) flow/eco_c1_judge.tcl > $(REPORTS)/judge_c1_$$corner.log || exit 1; \
		cat $(REPORTS)/judge_c1_$$corner.txt; \
	done
	grep -i "overflow" $(BUILD)/eco_c1_judge_route.log | tail -3

# the physical design document's table of the spare flip-flops, from the logic and route stages
.PHONY: spare-table

spare-table: $(C1_RESULTS)/6_final.gds
	python3 flow/spare_table.py $(C1_RESULTS)/eco_c1_logic.txt $(C1_RESULTS)/eco_c1_spare_clocks.txt doc/spare_flops.rst
