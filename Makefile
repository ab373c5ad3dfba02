COLUMNS := $(shell sed -n 's/^ *parameter *COLUMNS *= *\([0-9][0-9]*\).*/\1/p' rtl/kedge_pte.v | head -n 1)
THREADS ?= 8
BUILD ?= build/flow

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
VIEWS := $(BUILD)/views
SRAM_LIB := $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LEF := $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
DONT_USE := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
RESULTS := $(BUILD)/results/sky130hd/kedge_pte/base
# the base's final layout, after its in-place timing ECO
BASE_FINAL := $(BUILD)/results/sky130hd/kedge_pte/base_eco
BASE_PERIOD := 12.5
REPORTS := $(BUILD)/reports
SIGNOFF_SDC := constraints/kedge_pte_flow.sdc constraints/kedge_pte_func.sdc constraints/kedge_pte_shift.sdc
STAMPS := $(BUILD)/stamps

include tools/tools.mk

.PHONY: all views synth floorplan place cts grt route finish gds eco handoff layout place-reports cts-reports route-reports \
	flow-ci check-floorplan check-floorplan-test signoff signoff-slack scan-report own-checks FORCE

all: gds eco gds-c gds-c1 gds-c2

# A stage reruns when the content of its inputs changes, not their dates. Its stamp holds their
# checksums and the settings that matter, and is rewritten only when these differ, so a fresh
# checkout with new dates reruns nothing that it need not.
define checksum
	@mkdir -p $(STAMPS)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

FORCE:

# run-time SRAM views
views: $(SRAM_LIB) $(SRAM_LEF)

$(STAMPS)/views: flow/views.sh FORCE
	$(call checksum,views)

$(SRAM_LIB) $(SRAM_LEF) &: $(STAMPS)/views
	flow/views.sh $(VIEWS)

# synthesis
synth: $(BUILD)/synth/kedge_pte.v

$(STAMPS)/synth: $(RTL_FILES) design.json constraints/kedge_pte_flow.sdc tools/synth.tcl tools/tools.mk $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call checksum,COLUMNS=$(COLUMNS) DONT_USE=$(DONT_USE))

$(BUILD)/synth/kedge_pte.v: $(STAMPS)/synth
	mkdir -p $(BUILD)/synth
	$(SYNTHESIZE)

# floorplan: pins, scan replacement, macros, regions, taps and grid
floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan: $(BUILD)/synth/kedge_pte.v flow/config.mk tools/tools.mk constraints/kedge_pte_flow.sdc \
		flow/pins.tcl flow/scan_replace.tcl flow/macros.tcl flow/floorplan.tcl flow/taps.tcl flow/pdn.tcl FORCE
	$(call checksum,floorplan)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(FLOW) do-yosys-canonicalize do-yosys do-1_synth do-floorplan

# placement, with the scan chains stitched after global placement
place: $(RESULTS)/3_place.odb $(BUILD)/placed.def

$(STAMPS)/place: $(RESULTS)/2_floorplan.odb flow/pins_base.tcl flow/pins_base.txt flow/scan_stitch.tcl flow/place.tcl \
		flow/macro_buffers.tcl flow/regions.tcl FORCE
	$(call checksum,place)

$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(FLOW) do-place

$(BUILD)/placed.def: $(RESULTS)/3_place.odb
	RESULTS=$(RESULTS) PLACED_DEF=$@ $(LAYOUT_SCRIPT) flow/write_placed.tcl

# clock trees, reset and scan-enable trees, and the repair after them
cts: $(RESULTS)/4_cts.odb

$(STAMPS)/cts: $(RESULTS)/3_place.odb flow/signal_trees.tcl flow/cts_repair.tcl flow/regions.tcl FORCE
	$(call checksum,cts)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(FLOW) do-cts

# global route and antenna repair
grt: $(RESULTS)/5_1_grt.odb

$(STAMPS)/grt: $(RESULTS)/4_cts.odb flow/route_layers.tcl flow/antennas.tcl flow/regions.tcl FORCE
	$(call checksum,grt)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt
	$(FLOW) do-5_1_grt

# detailed route and filler cells
route: $(RESULTS)/5_route.odb

$(STAMPS)/route: $(RESULTS)/5_1_grt.odb FORCE
	$(call checksum,route)

$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final database, DEF and netlist
finish: $(RESULTS)/6_final.def

$(STAMPS)/finish: $(RESULTS)/5_route.odb FORCE
	$(call checksum,finish)

$(RESULTS)/6_final.def: $(STAMPS)/finish
	$(FLOW) do-finish

# GDS, with the SRAM's own layout merged in, and a picture of the routed block
gds: $(BASE_FINAL)/6_final.gds doc/layout.png

$(STAMPS)/gds: $(RESULTS)/6_final.def FORCE
	$(call checksum,gds)

$(RESULTS)/6_final.gds: $(STAMPS)/gds
	$(FLOW) do-gds

# the in-place timing ECO of stepping B once at the base's own period: the repair after the tree
# can be taken back whole when full timing disagrees with its estimate (the base on the mended
# RTL kept -0.35 ns), so the routed base is repaired by sizes and buffers with every routed cell
# left where it stands, as stepping C is
$(STAMPS)/eco_base: $(RESULTS)/6_final.odb flow/eco.tcl flow/regions.tcl constraints/kedge_pte_func.sdc FORCE
	$(call checksum,eco_base BASE_PERIOD=$(BASE_PERIOD) THREADS=$(THREADS) REPAIR_IN_PLACE=$(REPAIR_IN_PLACE))

$(BASE_FINAL)/6_1_fill.odb: $(STAMPS)/eco_base $(RESULTS)/6_final.gds
	mkdir -p $(BASE_FINAL)
	cp $(RESULTS)/6_final.sdc $(BASE_FINAL)/5_route.sdc
	BASE_RESULTS=$(RESULTS) ECO_RESULTS=$(BASE_FINAL) PROJECT_DIR=$(CURDIR) SRAM_LIB=$(SRAM_LIB) \
		CLK_PERIOD=$(BASE_PERIOD) DONT_USE_CELLS="$(DONT_USE)" FILL_CELLS="$(FILL_CELLS)" REPAIR_IN_PLACE="$(REPAIR_IN_PLACE)" \
		$(LAYOUT_RUN) flow/eco.tcl > $(BUILD)/eco_base.log
	grep "^eco " $(BUILD)/eco_base.log

$(BASE_FINAL)/6_final.gds: $(BASE_FINAL)/6_1_fill.odb
	$(FLOW) FLOW_VARIANT=base_eco do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(BASE_FINAL)/6_final.odb: $(BASE_FINAL)/6_final.gds ;
$(BASE_FINAL)/6_final.def: $(BASE_FINAL)/6_final.gds ;

doc/layout.png: $(BASE_FINAL)/6_final.gds flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BASE_FINAL)/6_final.def SRAM_LEF=$(SRAM_LEF) IMAGE=$@ WIDTH=1000 \
		openroad -exit flow/image.tcl > $(BUILD)/layout_image.log

# timing ECO on the routed database at 12.0 ns: sizes and buffers only, routed cells kept in place
ECO_RESULTS := $(BUILD)/results/sky130hd/kedge_pte/eco
ECO_PERIOD := 12.0
FILL_CELLS := sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

eco: $(ECO_RESULTS)/6_final.gds

$(STAMPS)/eco: $(BASE_FINAL)/6_final.odb flow/eco.tcl flow/regions.tcl constraints/kedge_pte_func.sdc FORCE
	$(call checksum,eco ECO_PERIOD=$(ECO_PERIOD) THREADS=$(THREADS) REPAIR_IN_PLACE=$(REPAIR_IN_PLACE))

$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/eco
	mkdir -p $(ECO_RESULTS)
	cp $(BASE_FINAL)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	BASE_RESULTS=$(BASE_FINAL) ECO_RESULTS=$(ECO_RESULTS) PROJECT_DIR=$(CURDIR) SRAM_LIB=$(SRAM_LIB) \
		CLK_PERIOD=$(ECO_PERIOD) DONT_USE_CELLS="$(DONT_USE)" FILL_CELLS="$(FILL_CELLS)" REPAIR_IN_PLACE="$(REPAIR_IN_PLACE)" \
		$(LAYOUT_RUN) flow/eco.tcl > $(BUILD)/eco.log
	grep "^eco " $(BUILD)/eco.log

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(FLOW) FLOW_VARIANT=eco do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# the final databases come with the DEF and the GDS, and the next ECO starts from them
$(RESULTS)/6_final.odb: $(RESULTS)/6_final.def ;
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.gds ;

# stepping C: an all-layer revision at 11.0 ns on a copy of the frozen RTL with the patch of
# eco/stepping_c applied, synthesized, placed, clocked and routed anew in its own results folder
# with the base's floorplan, macros, pins and grid
C_PERIOD := 11.0
C_DIR := build/stepping_c
C_PATCH := eco/stepping_c/pte_accum.patch
C_DESIGN := eco/stepping_c/design.json
C_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(C_DESIGN)"))["files"]))')
C_SYNTH := $(BUILD)/synth_c
C_RESULTS := $(BUILD)/results/sky130hd/kedge_pte/stepping_c
C_ECO_RESULTS := $(BUILD)/results/sky130hd/kedge_pte/stepping_c_eco
C_REPORTS := $(BUILD)/reports_stepping_c

include tools/stepping_c.mk

.PHONY: check-floorplan-c rtl-c synth-c floorplan-c place-c cts-c grt-c route-c finish-c gds-c place-reports-c cts-reports-c \
	route-reports-c equiv-rtl-c equiv-rtl-c-test

rtl-c: $(C_RTL_FILES)

$(STAMPS)/rtl_c: $(RTL_FILES) $(C_PATCH) FORCE
	$(call checksum,rtl_c)

$(C_RTL_FILES) &: $(STAMPS)/rtl_c
	rm -rf $(C_DIR)/rtl
	mkdir -p $(C_DIR)
	cp -r rtl $(C_DIR)/rtl
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(C_DIR) < $(C_PATCH)

synth-c: $(C_SYNTH)/kedge_pte.v

$(STAMPS)/synth_c: $(C_RTL_FILES) constraints/kedge_pte_flow.sdc tools/synth.tcl tools/stepping_c.mk $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call checksum,COLUMNS=$(COLUMNS) DONT_USE=$(DONT_USE) CLK_PERIOD=$(C_PERIOD))

$(C_SYNTH)/kedge_pte.v: $(STAMPS)/synth_c
	mkdir -p $(C_SYNTH)
	$(SYNTHESIZE_C)

floorplan-c: $(C_RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan_c: $(C_SYNTH)/kedge_pte.v flow/config.mk flow/config_c.mk tools/stepping_c.mk constraints/kedge_pte_flow.sdc \
		flow/pins.tcl flow/scan_replace.tcl flow/macros.tcl flow/floorplan.tcl flow/taps.tcl flow/pdn.tcl FORCE
	$(call checksum,floorplan_c THREADS=$(THREADS))

$(C_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan_c
	$(FLOW_C) do-yosys-canonicalize do-yosys do-1_synth do-floorplan

place-c: $(C_RESULTS)/3_place.odb $(BUILD)/placed_c.def

# the base's pins, which stepping C keeps
$(BUILD)/base_pins.txt: $(RESULTS)/3_place.odb flow/pins_export.tcl
	BASE_PLACED=$(RESULTS)/3_place.odb PINS=$@ $(LAYOUT_SCRIPT) flow/pins_export.tcl

$(STAMPS)/place_c: $(C_RESULTS)/2_floorplan.odb $(BUILD)/base_pins.txt flow/pins_c.tcl flow/scan_stitch.tcl flow/place.tcl \
		flow/macro_buffers.tcl flow/regions.tcl FORCE
	$(call checksum,place_c)

$(C_RESULTS)/3_place.odb: $(STAMPS)/place_c
	$(FLOW_C) do-place

$(BUILD)/placed_c.def: $(C_RESULTS)/3_place.odb
	RESULTS=$(C_RESULTS) PLACED_DEF=$@ $(LAYOUT_SCRIPT) flow/write_placed.tcl

cts-c: $(C_RESULTS)/4_cts.odb

$(STAMPS)/cts_c: $(C_RESULTS)/3_place.odb flow/config_c.mk flow/signal_trees.tcl flow/cts_repair_c.tcl flow/regions.tcl FORCE
	$(call checksum,cts_c)

$(C_RESULTS)/4_cts.odb: $(STAMPS)/cts_c
	$(FLOW_C) do-cts

grt-c: $(C_RESULTS)/5_1_grt.odb

$(STAMPS)/grt_c: $(C_RESULTS)/4_cts.odb flow/route_layers.tcl flow/antennas.tcl flow/regions.tcl FORCE
	$(call checksum,grt_c)

$(C_RESULTS)/5_1_grt.odb: $(STAMPS)/grt_c
	$(FLOW_C) do-5_1_grt

route-c: $(C_RESULTS)/5_route.odb

$(STAMPS)/route_c: $(C_RESULTS)/5_1_grt.odb FORCE
	$(call checksum,route_c)

$(C_RESULTS)/5_route.odb: $(STAMPS)/route_c
	$(FLOW_C) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

finish-c: $(C_RESULTS)/6_final.def

$(STAMPS)/finish_c: $(C_RESULTS)/5_route.odb FORCE
	$(call checksum,finish_c)

$(C_RESULTS)/6_final.def: $(STAMPS)/finish_c
	$(FLOW_C) do-finish

gds-c: $(C_ECO_RESULTS)/6_final.gds doc/layout_stepping_c.png

$(STAMPS)/gds_c: $(C_RESULTS)/6_final.def FORCE
	$(call checksum,gds_c)

$(C_RESULTS)/6_final.gds: $(STAMPS)/gds_c
	$(FLOW_C) do-gds

$(C_RESULTS)/6_final.odb: $(C_RESULTS)/6_final.def ;

# the last misses at sign-off, mended on the routed database by the in-place timing ECO of
# stepping B at 11.0 ns: sizes and buffers, routed cells left where they stand

$(STAMPS)/eco_c: $(C_RESULTS)/6_final.odb flow/eco.tcl flow/regions.tcl constraints/kedge_pte_func.sdc FORCE
	$(call checksum,eco_c C_PERIOD=$(C_PERIOD) THREADS=$(THREADS) REPAIR_IN_PLACE=$(REPAIR_IN_PLACE))

$(C_ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/eco_c
	mkdir -p $(C_ECO_RESULTS)
	cp $(C_RESULTS)/6_final.sdc $(C_ECO_RESULTS)/5_route.sdc
	BASE_RESULTS=$(C_RESULTS) ECO_RESULTS=$(C_ECO_RESULTS) PROJECT_DIR=$(CURDIR) SRAM_LIB=$(SRAM_LIB) \
		CLK_PERIOD=$(C_PERIOD) DONT_USE_CELLS="$(DONT_USE)" FILL_CELLS="$(FILL_CELLS)" REPAIR_IN_PLACE="$(REPAIR_IN_PLACE)" \
		$(LAYOUT_RUN) flow/eco.tcl > $(BUILD)/eco_c.log
	grep "^eco " $(BUILD)/eco_c.log

$(C_ECO_RESULTS)/6_final.gds: $(C_ECO_RESULTS)/6_1_fill.odb
	$(FLOW_C) FLOW_VARIANT=stepping_c_eco do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(C_ECO_RESULTS)/6_final.odb: $(C_ECO_RESULTS)/6_final.gds ;

doc/layout_stepping_c.png: $(C_ECO_RESULTS)/6_final.gds flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(C_ECO_RESULTS)/6_final.def SRAM_LEF=$(SRAM_LEF) IMAGE=$@ WIDTH=1000 \
		openroad -exit flow/image.tcl > $(BUILD)/layout_image_c.log

# timing of stepping C at its period after placement, after the tree and after routing, with its
# clock tree at both corners, the congestion of global routing, and the accumulator's high-word
# paths of the routed base and stepping C, both timed at 11.0 ns
define timing_c
	RESULTS=$(2) PROJECT_DIR=$(CURDIR) SRAM_LIB=$(SRAM_LIB) CLK_PERIOD=$(C_PERIOD) STAGE=$(1) \
		REPORT=$(C_REPORTS)/timing_$(1).txt $(LAYOUT_SCRIPT) flow/report_timing.tcl > $(C_REPORTS)/timing_$(1).log
endef

define clocks_c
	for corner in slow fast; do \
		RESULTS=$(2) PROJECT_DIR=$(CURDIR) SRAM_LIB=$(SRAM_LIB) STAGE=$(1) CORNER=$$corner CLK_PERIOD=$(C_PERIOD) \
		REPORT=$(C_REPORTS)/clocks_$(1)_$$corner.txt $(LAYOUT_SCRIPT) flow/clock_report.tcl > $(C_REPORTS)/clocks_$(1)_$$corner.log || exit 1; \
	done
endef

place-reports-c: place-c
	mkdir -p $(C_REPORTS)
	$(call timing_c,3_place,$(C_RESULTS))
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/placed_c.def SRAM_LEF=$(SRAM_LEF) IMAGE=$(C_REPORTS)/placed.png \
		openroad -exit flow/image.tcl > $(C_REPORTS)/image.log

cts-reports-c: cts-c
	mkdir -p $(C_REPORTS)
	$(call clocks_c,4_cts,$(C_RESULTS))
	$(call timing_c,4_cts,$(C_RESULTS))

route-reports-c: gds-c
	mkdir -p $(C_REPORTS)
	$(call clocks_c,6_final,$(C_ECO_RESULTS))
	$(call timing_c,6_final,$(C_ECO_RESULTS))
	for db in base_eco stepping_c_eco; do \
		RESULTS=$(BUILD)/results/sky130hd/kedge_pte/$$db PROJECT_DIR=$(CURDIR) SRAM_LIB=$(SRAM_LIB) CLK_PERIOD=$(C_PERIOD) STAGE=6_final \
		SDC=$(CURDIR)/constraints/kedge_pte_func.sdc REPORT=$(C_REPORTS)/accumulator_$${db}_6_final.txt \
		$(LAYOUT_SCRIPT) flow/accumulator_paths.tcl > $(C_REPORTS)/accumulator_$$db.log || exit 1; \
	done
	-RESULTS=$(C_RESULTS) REPORT=$(C_REPORTS)/congestion.rpt $(LAYOUT_SCRIPT) flow/congestion.tcl > $(C_REPORTS)/congestion.log

# the patched RTL against the frozen RTL, register by register, and a patch with one wrong sum bit
# that the proof must reject
equiv-rtl-c: $(C_RTL_FILES) $(SRAM_LIB)
	SRAM_LIB=$(SRAM_LIB) THREADS=4 $(PROVE_RTL) design.json $(C_DESIGN) $(BUILD)/equiv_rtl_c

C_BAD_DIR := build/stepping_c_bad

equiv-rtl-c-test: $(SRAM_LIB)
	rm -rf $(C_BAD_DIR)
	mkdir -p $(C_BAD_DIR)
	cp -r rtl $(C_BAD_DIR)/rtl
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(C_BAD_DIR) < tests/cases/stepping_c_wrong_sum_bit.patch
	sed 's|build/stepping_c/rtl/|$(C_BAD_DIR)/rtl/|' $(C_DESIGN) > $(C_BAD_DIR)/design.json
	if SRAM_LIB=$(SRAM_LIB) THREADS=4 $(PROVE_RTL) design.json $(C_BAD_DIR)/design.json $(BUILD)/equiv_rtl_c_bad \
			> $(BUILD)/equiv_rtl_c_bad.txt; then \
		echo "the proof passed a patch with a wrong sum bit"; exit 1; fi
	grep -q "RTL EQUIVALENCE FAIL: the patched RTL differs from the frozen RTL" $(BUILD)/equiv_rtl_c_bad.txt

layout: gds route-reports

# placed timing at both periods, global-route congestion, an IR estimate and a picture
place-reports: place
	for period in 12.5 12.0; do \
		RESULTS=$(RESULTS) PROJECT_DIR=$(CURDIR) SRAM_LIB=$(SRAM_LIB) CLK_PERIOD=$$period STAGE=3_place \
		REPORT=$(BUILD)/timing_$$period.txt $(LAYOUT_SCRIPT) flow/report_timing.tcl > $(BUILD)/timing_$$period.log || exit 1; \
	done
	-RESULTS=$(RESULTS) REPORT=$(BUILD)/congestion.rpt $(LAYOUT_SCRIPT) flow/congestion.tcl > $(BUILD)/congestion.log
	python3 flow/power_sources.py --def $(BUILD)/placed.def --vsrc $(BUILD)
	RESULTS=$(RESULTS) PROJECT_DIR=$(CURDIR) SRAM_LIB=$(SRAM_LIB) CLK_PERIOD=12.0 VSRC_DIR=$(BUILD) \
		$(LAYOUT_SCRIPT) flow/ir_estimate.tcl > $(BUILD)/ir_estimate.log
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/placed.def SRAM_LEF=$(SRAM_LEF) IMAGE=$(BUILD)/placed.png \
		openroad -exit flow/image.tcl > $(BUILD)/image.log

# clock trees at both corners, and timing after the tree at both periods
cts-reports: cts
	mkdir -p $(REPORTS)
	for corner in slow fast; do \
		RESULTS=$(RESULTS) PROJECT_DIR=$(CURDIR) SRAM_LIB=$(SRAM_LIB) STAGE=4_cts CORNER=$$corner \
		REPORT=$(REPORTS)/clocks_4_cts_$$corner.txt $(LAYOUT_SCRIPT) flow/clock_report.tcl > $(REPORTS)/clocks_4_cts_$$corner.log || exit 1; \
	done
	for period in 12.5 12.0; do \
		RESULTS=$(RESULTS) PROJECT_DIR=$(CURDIR) SRAM_LIB=$(SRAM_LIB) CLK_PERIOD=$$period STAGE=4_cts \
		REPORT=$(REPORTS)/timing_4_cts_$$period.txt $(LAYOUT_SCRIPT) flow/report_timing.tcl > $(REPORTS)/timing_4_cts_$$period.log || exit 1; \
	done

# the same on the routed database, with extracted wires
route-reports: gds
	mkdir -p $(REPORTS)
	for corner in slow fast; do \
		RESULTS=$(BASE_FINAL) PROJECT_DIR=$(CURDIR) SRAM_LIB=$(SRAM_LIB) STAGE=6_final CORNER=$$corner \
		REPORT=$(REPORTS)/clocks_6_final_$$corner.txt $(LAYOUT_SCRIPT) flow/clock_report.tcl > $(REPORTS)/clocks_6_final_$$corner.log || exit 1; \
	done
	for period in 12.5 12.0; do \
		RESULTS=$(BASE_FINAL) PROJECT_DIR=$(CURDIR) SRAM_LIB=$(SRAM_LIB) CLK_PERIOD=$$period STAGE=6_final \
		REPORT=$(REPORTS)/timing_6_final_$$period.txt $(LAYOUT_SCRIPT) flow/report_timing.tcl > $(REPORTS)/timing_6_final_$$period.log || exit 1; \
	done

# sign-off of the five revisions, one after the other since two runs side by side exhaust memory:
# the base at 12.5 ns, stepping B at 12.0 ns, steppings C, C1 and C2 at 11.0 ns, each under its own
# configuration, then the project's own checks on the routed layouts
signoff: gds eco gds-c gds-c1 gds-c2
	signoff run signoff/kedge_pte.toml -j $(THREADS) --out build/signoff/kedge_pte
	signoff run signoff/kedge_pte_b.toml -j $(THREADS) --out build/signoff/kedge_pte_b
	signoff run signoff/kedge_pte_c.toml -j $(THREADS) --out build/signoff/kedge_pte_c
	signoff run signoff/kedge_pte_c1.toml -j $(THREADS) --out build/signoff/kedge_pte_c1
	signoff run signoff/kedge_pte_c2.toml -j $(THREADS) --out build/signoff/kedge_pte_c2
	$(MAKE) --no-print-directory own-checks

signoff-slack: gds eco gds-c gds-c1 gds-c2
	signoff run signoff/kedge_pte.toml -j $(THREADS) --only slack,electrical --out build/signoff/kedge_pte_slack
	signoff run signoff/kedge_pte_b.toml -j $(THREADS) --only slack,electrical --out build/signoff/kedge_pte_b_slack
	signoff run signoff/kedge_pte_c.toml -j $(THREADS) --only slack,electrical --out build/signoff/kedge_pte_c_slack
	signoff run signoff/kedge_pte_c1.toml -j $(THREADS) --only slack,electrical --out build/signoff/kedge_pte_c1_slack
	signoff run signoff/kedge_pte_c2.toml -j $(THREADS) --only slack,electrical --out build/signoff/kedge_pte_c2_slack

# the project's own checks on the routed layouts of the five revisions: placement targets, scan
# shift through every chain, the scan-out paths, the macros and met4 straps that steppings B, C, C1
# and C2 keep, the half-period bank reads, the spare cells of steppings C1 and C2, stepping C2's
# connected netlist and mask layers, the proof of the routed stepping-B netlist against the RTL, and
# that of stepping C's patched RTL against the frozen RTL
own-checks: gds eco gds-c gds-c1 gds-c2
	$(MAKE) --no-print-directory check-floorplan check-floorplan-c check-floorplan-c1 check-floorplan-c2
	DATABASE=$(BASE_FINAL)/6_final.odb $(MAKE) --no-print-directory check-scan CHECKS=build/checks/kedge_pte
	DATABASE=$(ECO_RESULTS)/6_final.odb $(MAKE) --no-print-directory check-scan CHECKS=build/checks/kedge_pte_b
	DATABASE=$(C_ECO_RESULTS)/6_final.odb $(MAKE) --no-print-directory check-scan CHECKS=build/checks/kedge_pte_c
	DATABASE=$(C1_RESULTS)/6_final.odb $(MAKE) --no-print-directory check-scan CHECKS=build/checks/kedge_pte_c1
	DATABASE=$(C2_RESULTS)/6_final.odb $(MAKE) --no-print-directory check-scan CHECKS=build/checks/kedge_pte_c2
	$(MAKE) --no-print-directory scan-report check-layouts bank-reads check-frozen-c1 check-spares check-spares-c2 check-eco-c2 \
		check-masks-c2 equiv-final equiv-rtl-c

# each chain's length, the distance of its ends from its scan pins and its scan-out path in both
# modes, for the base at 12.5 ns, stepping B at 12.0 ns, and steppings C and C1 at 11.0 ns
scan-report: gds eco gds-c gds-c1 gds-c2
	mkdir -p $(REPORTS)
	for mode in func shift; do \
		RESULTS=$(BASE_FINAL) PROJECT_DIR=$(CURDIR) SRAM_LIB=$(SRAM_LIB) STAGE=6_final CLK_PERIOD=12.5 \
		SDC=$(CURDIR)/constraints/kedge_pte_$$mode.sdc REPORT=$(REPORTS)/scan_base_$$mode.txt \
		$(LAYOUT_SCRIPT) flow/scan_report.tcl > $(REPORTS)/scan_base_$$mode.log || exit 1; \
		RESULTS=$(ECO_RESULTS) PROJECT_DIR=$(CURDIR) SRAM_LIB=$(SRAM_LIB) STAGE=6_final CLK_PERIOD=$(ECO_PERIOD) \
		SDC=$(CURDIR)/constraints/kedge_pte_$$mode.sdc REPORT=$(REPORTS)/scan_b_$$mode.txt \
		$(LAYOUT_SCRIPT) flow/scan_report.tcl > $(REPORTS)/scan_b_$$mode.log || exit 1; \
		RESULTS=$(C_ECO_RESULTS) PROJECT_DIR=$(CURDIR) SRAM_LIB=$(SRAM_LIB) STAGE=6_final CLK_PERIOD=$(C_PERIOD) \
		SDC=$(CURDIR)/constraints/kedge_pte_$$mode.sdc REPORT=$(REPORTS)/scan_c_$$mode.txt \
		$(LAYOUT_SCRIPT) flow/scan_report.tcl > $(REPORTS)/scan_c_$$mode.log || exit 1; \
		RESULTS=$(C1_RESULTS) PROJECT_DIR=$(CURDIR) SRAM_LIB=$(SRAM_LIB) STAGE=6_final CLK_PERIOD=$(C_PERIOD) \
		SDC=$(CURDIR)/constraints/kedge_pte_$$mode.sdc REPORT=$(REPORTS)/scan_c1_$$mode.txt \
		$(LAYOUT_SCRIPT) flow/scan_report.tcl > $(REPORTS)/scan_c1_$$mode.log || exit 1; \
		RESULTS=$(C2_RESULTS) PROJECT_DIR=$(CURDIR) SRAM_LIB=$(SRAM_LIB) STAGE=6_final CLK_PERIOD=$(C_PERIOD) \
		SDC=$(CURDIR)/constraints/kedge_pte_$$mode.sdc REPORT=$(REPORTS)/scan_c2_$$mode.txt \
		$(LAYOUT_SCRIPT) flow/scan_report.tcl > $(REPORTS)/scan_c2_$$mode.log || exit 1; \
	done

# for CI, placement held to its constraints, legal macros, connected supplies and the floorplan targets
flow-ci: place
	for sdc in $(SIGNOFF_SDC); do \
		RESULTS=$(RESULTS) SDC=$$sdc SRAM_LIB=$(SRAM_LIB) $(LAYOUT_SCRIPT) flow/check_flow.tcl || exit 1; \
	done
	python3 flow/check_floorplan.py --def $(BUILD)/placed.def --config flow/config.mk

check-floorplan: $(BUILD)/placed.def
	python3 flow/check_floorplan.py --def $(BUILD)/placed.def --config flow/config.mk

# stepping C's placement, held to the same targets
check-floorplan-c: $(BUILD)/placed_c.def
	python3 flow/check_floorplan.py --def $(BUILD)/placed_c.def --config flow/config.mk

# the floorplan check must reject a floorplan that breaks its targets
check-floorplan-test:
	mkdir -p $(BUILD)
	if python3 flow/check_floorplan.py --def tests/cases/floorplan_bad.def --config flow/config.mk > $(BUILD)/floorplan_bad.txt; then \
		echo "the floorplan check passed a bad floorplan"; exit 1; \
	fi
	grep -q "u_bank3.u_macro lies in the keep-out" $(BUILD)/floorplan_bad.txt
	grep -q "pin edge_valid .* is not west" $(BUILD)/floorplan_bad.txt

include flow/stepping_c1.mk
include flow/stepping_c2.mk
include flow/bench_c2.mk
include flow/spares.mk
include flow/proofs.mk
include flow/unit_tests.mk
include flow/checks.mk
include flow/handoff.mk
include ci.mk
