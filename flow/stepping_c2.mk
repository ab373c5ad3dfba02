# Stepping C2: stepping C1 with status bit HELD, made in the metal layers alone on stepping C1's
# final routed database. The RTL copy is the frozen RTL with the patches of stepping C, C1 and C2.
C2_DIR := build/stepping_c2
C2_PATCH := eco/stepping_c2/held.patch
C2_DESIGN := eco/stepping_c2/design.json
C2_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(C2_DESIGN)"))["files"]))')
C2_SYNTH := $(BUILD)/synth_c2

include tools/stepping_c2.mk

.PHONY: rtl-c2 synth-c2

rtl-c2: $(C2_RTL_FILES)

$(STAMPS)/rtl_c2: $(RTL_FILES) $(C_PATCH) $(C1_PATCH) $(C2_PATCH) FORCE
	$(call checksum,rtl_c2)

$(C2_RTL_FILES) &: $(STAMPS)/rtl_c2
	rm -rf $(C2_DIR)/rtl
	mkdir -p $(C2_DIR)
	cp -r rtl $(C2_DIR)/rtl
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(C2_DIR) < $(C_PATCH)
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(C2_DIR) < $(C1_PATCH)
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(C2_DIR) < $(C2_PATCH)

synth-c2: $(C2_SYNTH)/kedge_pte.v

$(STAMPS)/synth_c2: $(C2_RTL_FILES) constraints/kedge_pte_flow.sdc tools/synth.tcl tools/stepping_c2.mk $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call checksum,COLUMNS=$(COLUMNS) DONT_USE=$(DONT_USE) CLK_PERIOD=$(C_PERIOD))

$(C2_SYNTH)/kedge_pte.v: $(STAMPS)/synth_c2
	mkdir -p $(C2_SYNTH)
	$(SYNTHESIZE_C2)

# stepping C2's bench runs on its RTL copy
.PHONY: bench-c2

bench-c2: $(C2_RTL_FILES)
	DESIGN=$(C2_DESIGN) PERIOD_NS=$(C_PERIOD) BUILD_DIR=build/tb_c2 THREADS=4 tests/run_bench.sh

# the metal-only ECO on stepping C1's final routed database: spare cells rewired in a step that
# connects them, then the touched nets routed again with every cell and the fill in place
C2_ECO := $(BUILD)/eco_c2
C2_RESULTS := $(BUILD)/results/sky130hd/kedge_pte/stepping_c2

.PHONY: connect-c2 route-c2 gds-c2 judge-c2 check-eco-c2

connect-c2: $(C2_RESULTS)/1_connect.odb

# the nets of stepping C1 that the flag reads, found by their function in its routed netlist
$(STAMPS)/terms_c2: $(C1_RESULTS)/6_final.odb flow/eco_netlists.tcl flow/eco_c2_terms.py flow/eco_patch.py FORCE
	$(call checksum,terms_c2)

$(C2_ECO)/terms.tcl: $(STAMPS)/terms_c2
	mkdir -p $(C2_ECO)
	SOURCE=database DATABASE=$(C1_RESULTS)/6_final.odb OUTPUT=$(C2_ECO)/c1.v $(LAYOUT_SCRIPT) flow/eco_netlists.tcl \
		> $(C2_ECO)/c1.log
	python3 flow/eco_c2_terms.py --netlist $(C2_ECO)/c1.v --lib $(KIT_LIB) --lib $(SRAM_LIB) --tcl $@ \
		| tee $(C2_ECO)/terms.txt

$(STAMPS)/connect_c2: $(C1_RESULTS)/6_final.odb $(C2_ECO)/terms.tcl flow/eco_c2.tcl FORCE
	$(call checksum,connect_c2)

$(C2_RESULTS)/1_connect.odb: $(STAMPS)/connect_c2
	mkdir -p $(C2_RESULTS)
	STEP=connect DATABASE=$(C1_RESULTS)/6_final.odb ECO_RESULTS=$(C2_RESULTS) TERMS=$(C2_ECO)/terms.tcl \
		$(LAYOUT_SCRIPT) flow/eco_c2.tcl > $(BUILD)/eco_c2_connect.log
	grep "^eco " $(BUILD)/eco_c2_connect.log

# the connected netlist against the synthesized one, register by register over random patterns;
# the dead copy u_pose_out.held[196] is the one register that the synthesized netlist lacks
check-eco-c2: $(C2_RESULTS)/1_connect.odb $(C2_SYNTH)/kedge_pte.v
	mkdir -p $(C2_ECO)
	SOURCE=database DATABASE=$(C2_RESULTS)/1_connect.odb OUTPUT=$(C2_ECO)/connected.v $(LAYOUT_SCRIPT) flow/eco_netlists.tcl \
		> $(C2_ECO)/connected.log
	SOURCE=netlist NETLIST=$(C2_SYNTH)/kedge_pte.v SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) OUTPUT=$(C2_ECO)/new.v \
		$(LAYOUT_SCRIPT) flow/eco_netlists.tcl > $(C2_ECO)/new.log
	python3 flow/eco_patch.py --check --old $(C2_ECO)/connected.v --new $(C2_ECO)/new.v --lib $(KIT_LIB) --lib $(SRAM_LIB) \
		$(addprefix --register ,$(shell cat $(C2_RESULTS)/eco_c2_registers.txt)) > $(C2_ECO)/check.txt; test $$? -eq 1
	cat $(C2_ECO)/check.txt
	grep -qx "eco_patch: check of .*: 0 registers differ, 0 missing, 1 extra" $(C2_ECO)/check.txt
	grep -qx 'eco_patch: differs u_pose_out.held\[196\]' $(C2_ECO)/check.txt

route-c2: $(C2_RESULTS)/6_1_fill.odb

$(STAMPS)/route_c2: $(C2_RESULTS)/1_connect.odb flow/eco_c2.tcl FORCE
	$(call checksum,route_c2 THREADS=$(THREADS) FILL_CELLS=$(FILL_CELLS))

$(C2_RESULTS)/6_1_fill.odb: $(STAMPS)/route_c2
	cp $(C1_RESULTS)/6_final.sdc $(C2_RESULTS)/5_route.sdc
	STEP=route ECO_RESULTS=$(C2_RESULTS) THREADS=$(THREADS) PROJECT_DIR=$(CURDIR) SRAM_LIB=$(SRAM_LIB) \
		FILL_CELLS="$(FILL_CELLS)" $(LAYOUT_RUN) flow/eco_c2.tcl > $(BUILD)/eco_c2_route.log
	grep "^eco " $(BUILD)/eco_c2_route.log

# the synthesized C2 netlist is the sign-off's reference of the change (files.synth), though no
# step of the layout reads it
gds-c2: $(C2_RESULTS)/6_final.gds doc/layout_stepping_c2.png $(C2_SYNTH)/kedge_pte.v

$(C2_RESULTS)/6_final.gds: $(C2_RESULTS)/6_1_fill.odb
	$(FLOW_C) FLOW_VARIANT=stepping_c2 do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(C2_RESULTS)/6_final.odb: $(C2_RESULTS)/6_final.gds ;

doc/layout_stepping_c2.png: $(C2_RESULTS)/6_final.gds flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(C2_RESULTS)/6_final.def SRAM_LEF=$(SRAM_LEF) IMAGE=$@ WIDTH=1000 \
		openroad -exit flow/image.tcl > $(BUILD)/layout_image_c2.log

# the mask layers that stepping C2 changes against stepping C1: the metal stack alone, and a
# change of a poly shape in a small case must fail
.PHONY: check-masks-c2 check-masks-test

check-masks-c2: $(C2_RESULTS)/6_final.gds
	mkdir -p $(REPORTS)
	$(PYTHON_EXE) flow/compare_masks.py --metal-only --top kedge_pte $(C1_RESULTS)/6_final.gds $(C2_RESULTS)/6_final.gds \
		> $(REPORTS)/masks_c2.txt; status=$$?; grep -v "^same" $(REPORTS)/masks_c2.txt; exit $$status

check-masks-test:
	mkdir -p $(BUILD)/masks_test
	$(PYTHON_EXE) tests/cases/make_masks_cases.py $(BUILD)/masks_test
	$(PYTHON_EXE) flow/compare_masks.py --metal-only $(BUILD)/masks_test/start.gds $(BUILD)/masks_test/metal.gds \
		> $(BUILD)/masks_test/metal.txt
	if $(PYTHON_EXE) flow/compare_masks.py --metal-only $(BUILD)/masks_test/start.gds $(BUILD)/masks_test/poly.gds \
		> $(BUILD)/masks_test/poly.txt; then echo "the mask comparison passed a changed poly shape"; exit 1; fi
	grep -qx "MASKS FAIL: layers below the metal stack changed: poly" $(BUILD)/masks_test/poly.txt

# stepping C2 keeps stepping C1's cells, held to the same targets on the routed layout
.PHONY: check-floorplan-c2

check-floorplan-c2: $(C2_RESULTS)/6_final.gds
	python3 flow/check_floorplan.py --routed --def $(C2_RESULTS)/6_final.def --config flow/config.mk

# worst setup and hold paths through stepping C2's change at ss and ff, with the wires that its
# sign-off run extracted
.PHONY: route-reports-c2

route-reports-c2: $(C2_RESULTS)/6_final.gds
	mkdir -p $(REPORTS)
	for view in slow/ss_100C_1v60 fast/ff_n40C_1v95; do \
		corner=$${view%/*}; library=$${view#*/}; \
		RESULTS=$(C2_RESULTS) PROJECT_DIR=$(CURDIR) SRAM_LIB=$(SRAM_LIB) CORNER=$$corner CLK_PERIOD=$(C_PERIOD) \
			SDC=$(CURDIR)/constraints/kedge_pte_func.sdc SPEF=build/signoff/kedge_pte_c2/parasitics/$$library.spef \
			REPORT=$(REPORTS)/eco_c2_paths_$$corner.txt $(LAYOUT_SCRIPT) flow/eco_c2_paths.tcl \
			> $(REPORTS)/eco_c2_paths_$$corner.log || exit 1; \
	done
