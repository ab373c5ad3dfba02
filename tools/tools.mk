PNR_EXE := $(shell command -v laypnr)

# synthesis
SYNTHESIZE = SYNTH_DIR=$(BUILD)/synth SRAM_LIB=$(SRAM_LIB) SRAM_LEF=$(SRAM_LEF) \
	NUM_CORES=$(THREADS) COLUMNS=$(COLUMNS) FLOW_SDC=constraints/kedge_pte_flow.sdc \
	DONT_USE_CELLS="$(DONT_USE)" RTL_FILES="$(RTL_FILES)" \
	gatesyn tools/synth.tcl > $(BUILD)/synth/synth.log 2>&1

# laypnr's tree builder spends skew on setup unless it is bounded, and port registers must
# stay within 2% of the period of the mean arrival at sign-off
CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0.2

# layout, the stock flow with laypnr and the gatesyn netlist
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) CTS_ARGS="$(CTS_ARGS)" \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(BUILD)/synth/kedge_pte.v \
	PROJECT_DIR=$(CURDIR) RTL_FILES="$(addprefix $(CURDIR)/,$(RTL_FILES))"

# a Tcl script in the layout tool on a saved database
LAYOUT_SCRIPT = $(PNR_EXE) -exit

# a Tcl script that changes the layout, at a fixed thread count so that it repeats exactly
LAYOUT_RUN = $(PNR_EXE) -threads $(THREADS) -exit

# options of laypnr's own for repair on a routed database: sizes and buffers only, with routed
# cells left where they stand, no logic rebuilt and no register copied; hold padding only at
# endpoints that miss
REPAIR_IN_PLACE = -skip_remap -skip_cell_moves -skip_placing_again -copy_registers off
HOLD_MISSED_ONLY = -hold_missed_only
