COLUMNS ?= 7
THREADS ?= 8
BUILD := build/flow

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
VIEWS := $(BUILD)/views
SRAM_LIB := $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LEF := $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
DONT_USE := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
RESULTS := $(BUILD)/results/sky130hd/kedge_pte/base
SIGNOFF_SDC := constraints/kedge_pte_flow.sdc constraints/kedge_pte_func.sdc constraints/kedge_pte_shift.sdc

include tools/tools.mk

.PHONY: all views synth floorplan place place-reports flow-ci check-floorplan check-floorplan-test

all: place

# run-time SRAM views
views: $(SRAM_LIB) $(SRAM_LEF)

$(SRAM_LIB) $(SRAM_LEF) &: flow/views.sh
	flow/views.sh $(VIEWS)

# synthesis
synth: $(BUILD)/synth/kedge_pte.v

$(BUILD)/synth/kedge_pte.v: $(RTL_FILES) design.json constraints/kedge_pte_flow.sdc tools/synth.tcl $(SRAM_LIB) $(SRAM_LEF)
	mkdir -p $(BUILD)/synth
	$(SYNTHESIZE)

# floorplan and placement
floorplan: synth
	$(FLOW) floorplan

place: synth
	$(FLOW) place
	RESULTS=$(RESULTS) PLACED_DEF=$(BUILD)/placed.def $(LAYOUT_SCRIPT) flow/write_placed.tcl

# placed timing at both periods, global-route congestion, an IR estimate and a picture
place-reports:
	for period in 12.5 12.0; do \
		RESULTS=$(RESULTS) PROJECT_DIR=$(CURDIR) SRAM_LIB=$(SRAM_LIB) CLK_PERIOD=$$period \
		REPORT=$(BUILD)/timing_$$period.txt $(LAYOUT_SCRIPT) flow/report_timing.tcl > $(BUILD)/timing_$$period.log || exit 1; \
	done
	-RESULTS=$(RESULTS) REPORT=$(BUILD)/congestion.rpt $(LAYOUT_SCRIPT) flow/congestion.tcl > $(BUILD)/congestion.log
	python3 flow/power_sources.py --def $(BUILD)/placed.def --vsrc $(BUILD)
	RESULTS=$(RESULTS) PROJECT_DIR=$(CURDIR) SRAM_LIB=$(SRAM_LIB) CLK_PERIOD=12.0 VSRC_DIR=$(BUILD) \
		$(LAYOUT_SCRIPT) flow/ir_estimate.tcl > $(BUILD)/ir_estimate.log
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/placed.def SRAM_LEF=$(SRAM_LEF) IMAGE=$(BUILD)/placed.png \
		openroad -exit flow/image.tcl > $(BUILD)/image.log

# for CI, placement held to its constraints, legal macros, connected supplies and the floorplan targets
flow-ci: place
	for sdc in $(SIGNOFF_SDC); do \
		RESULTS=$(RESULTS) SDC=$$sdc SRAM_LIB=$(SRAM_LIB) $(LAYOUT_SCRIPT) flow/check_flow.tcl || exit 1; \
	done
	python3 flow/check_floorplan.py --def $(BUILD)/placed.def --config flow/config.mk

check-floorplan:
	python3 flow/check_floorplan.py --def $(BUILD)/placed.def --config flow/config.mk

# the floorplan check must reject a floorplan that breaks its targets
check-floorplan-test:
	mkdir -p $(BUILD)
	if python3 flow/check_floorplan.py --def tests/cases/floorplan_bad.def --config flow/config.mk > $(BUILD)/floorplan_bad.txt; then \
		echo "the floorplan check passed a bad floorplan"; exit 1; \
	fi
	grep -q "u_bank3.u_macro lies in the keep-out" $(BUILD)/floorplan_bad.txt
	grep -q "pin edge_valid .* is not west" $(BUILD)/floorplan_bad.txt
