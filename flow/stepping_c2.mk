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
