# Stepping C1: stepping C's synthesis settings on the RTL copy with both patches. The netlist is
# the reference of the functional ECO on stepping C's routed database. Kept apart from tools.mk and
# stepping_c.mk, whose checksums are inputs of the other revisions' stages.

SYNTHESIZE_C1 = SYNTH_DIR=$(C1_SYNTH) SRAM_LIB=$(SRAM_LIB) SRAM_LEF=$(SRAM_LEF) CLK_PERIOD=$(C_PERIOD) \
	NUM_CORES=$(THREADS) COLUMNS=$(COLUMNS) FLOW_SDC=constraints/kedge_pte_flow.sdc \
	DONT_USE_CELLS="$(DONT_USE)" RTL_FILES="$(C1_RTL_FILES)" \
	gatesyn tools/synth.tcl > $(C1_SYNTH)/synth.log 2>&1
