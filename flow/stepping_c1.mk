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
