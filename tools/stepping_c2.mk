# Stepping C2: stepping C's synthesis settings on the RTL copy with all three patches. The netlist
# is the reference of the metal-only ECO on stepping C1's routed database. Kept apart from the
# other revisions' includes, whose checksums are inputs of their stages.

SYNTHESIZE_C2 = SYNTH_DIR=$(C2_SYNTH) SRAM_LIB=$(SRAM_LIB) SRAM_LEF=$(SRAM_LEF) CLK_PERIOD=$(C_PERIOD) \
	NUM_CORES=$(THREADS) COLUMNS=$(COLUMNS) FLOW_SDC=constraints/kedge_pte_flow.sdc \
	DONT_USE_CELLS="$(DONT_USE)" RTL_FILES="$(C2_RTL_FILES)" \
	gatesyn tools/synth.tcl > $(C2_SYNTH)/synth.log 2>&1
