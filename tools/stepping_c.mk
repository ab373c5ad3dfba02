# Stepping C: the same synthesis and layout flow as the base, on the patched RTL copy, with the
# period of clk at 11.0 ns given to the flow's constraints through the environment. It is kept
# apart from tools.mk, whose checksum is an input of the base's stages.

SYNTHESIZE_C = SYNTH_DIR=$(C_SYNTH) SRAM_LIB=$(SRAM_LIB) SRAM_LEF=$(SRAM_LEF) CLK_PERIOD=$(C_PERIOD) \
	NUM_CORES=$(THREADS) COLUMNS=$(COLUMNS) FLOW_SDC=constraints/kedge_pte_flow.sdc \
	DONT_USE_CELLS="$(DONT_USE)" RTL_FILES="$(C_RTL_FILES)" \
	gatesyn tools/synth.tcl > $(C_SYNTH)/synth.log 2>&1

FLOW_C = CLK_PERIOD=$(C_PERIOD) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config_c.mk FLOW_VARIANT=stepping_c WORK_HOME=$(CURDIR)/$(BUILD) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) CTS_ARGS="$(CTS_ARGS)" \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(C_SYNTH)/kedge_pte.v \
	PROJECT_DIR=$(CURDIR) RTL_FILES="$(addprefix $(CURDIR)/,$(C_RTL_FILES))"

# proof of the patched RTL copy against the frozen RTL, register by register
PROVE_RTL = tools/equiv_rtl.sh
