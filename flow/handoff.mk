# views for integration, a set for each revision from its own final database: GDS, LEF abstract,
# Liberty and SPEF a corner, netlist, and standalone constraints a mode and corner
HANDOFF := build/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
BASE_PERIOD := 12.5
HANDOFF_SOURCES := flow/handoff.mk flow/handoff.tcl flow/handoff_sdc.tcl flow/handoff_check.tcl flow/handoff_manifest.py \
	constraints/kedge_pte_views.sdc constraints/kedge_pte_func.sdc constraints/kedge_pte_shift.sdc

.PHONY: handoff handoff-base handoff-b handoff-c handoff-c1 handoff-c2 handoff-check-test

handoff: handoff-base handoff-b handoff-c handoff-c1 handoff-c2

# one set: $(1) name, $(2) results folder, $(3) period of clk, $(4) sign-off configuration, $(5) title;
# the database is hashed before and checked after, since a layout rebuilt meanwhile would mix the views
define handoff_set
	rm -rf $(HANDOFF)/$(1) $(HANDOFF_LOGS)/$(1)
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_LOGS)/$(1)
	sha256sum $(2)/6_final.odb $(2)/6_final.gds $(2)/6_final.v > $(HANDOFF_LOGS)/$(1)/sources.sha256
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/kedge_pte.gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/kedge_pte.v
	for view in slow/ss_100C_1v60 fast/ff_n40C_1v95; do \
		corner=$${view%/*}; library=$${view#*/}; \
		CORNER=$$corner RESULTS=$(2) CLK_PERIOD=$(3) HANDOFF_DIR=$(HANDOFF)/$(1) PROJECT_DIR=$(CURDIR) SRAM_LIB=$(SRAM_LIB) \
			$(LAYOUT_RUN) flow/handoff.tcl > $(HANDOFF_LOGS)/$(1)/views_$$library.log || exit 1; \
		for mode in func shift; do \
			CORNER=$$corner MODE=$$mode RESULTS=$(2) CLK_PERIOD=$(3) HANDOFF_DIR=$(HANDOFF)/$(1) PROJECT_DIR=$(CURDIR) \
				SRAM_LIB=$(SRAM_LIB) $(LAYOUT_RUN) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)/sdc_$${mode}_$$library.log || exit 1; \
			ORIGINAL=1 CORNER=$$corner CLK_PERIOD=$(3) SDC=constraints/kedge_pte_$$mode.sdc NETLIST=$(HANDOFF)/$(1)/kedge_pte.v \
				SPEF=$(HANDOFF)/$(1)/kedge_pte_$$library.spef TABLE=$(HANDOFF_LOGS)/$(1)/ports_$${mode}_$$library.txt \
				SRAM_LIB=$(SRAM_LIB) $(LAYOUT_RUN) flow/handoff_check.tcl > $(HANDOFF_LOGS)/$(1)/ports_$${mode}_$$library.log || exit 1; \
			CORNER=$$corner SDC=$(HANDOFF)/$(1)/kedge_pte_$${mode}_$$library.sdc NETLIST=$(HANDOFF)/$(1)/kedge_pte.v \
				SPEF=$(HANDOFF)/$(1)/kedge_pte_$$library.spef TABLE=$(HANDOFF_LOGS)/$(1)/ports_$${mode}_$$library.txt \
				SRAM_LIB=$(SRAM_LIB) $(LAYOUT_RUN) flow/handoff_check.tcl > $(HANDOFF_LOGS)/$(1)/check_$${mode}_$$library.log; \
			status=$$?; grep "^handoff check" $(HANDOFF_LOGS)/$(1)/check_$${mode}_$$library.log; \
			test $$status -eq 0 || exit 1; \
		done; \
	done
	sha256sum --check --quiet $(HANDOFF_LOGS)/$(1)/sources.sha256
	python3 flow/handoff_manifest.py --views $(HANDOFF)/$(1) --logs $(HANDOFF_LOGS)/$(1) --title "$(5)" \
		--config $(4) --database $(2)/6_final.odb
endef

handoff-base: $(BASE_FINAL)/6_final.gds $(HANDOFF_SOURCES)
	$(call handoff_set,kedge_pte,$(BASE_FINAL),$(BASE_PERIOD),signoff/kedge_pte.toml,Kedge-PTE hand-off views at 80 MHz)

handoff-b: $(ECO_RESULTS)/6_final.gds $(HANDOFF_SOURCES)
	$(call handoff_set,kedge_pte_b,$(ECO_RESULTS),$(ECO_PERIOD),signoff/kedge_pte_b.toml,Kedge-PTE stepping B hand-off views at 83.3 MHz)

handoff-c: $(C_ECO_RESULTS)/6_final.gds $(HANDOFF_SOURCES)
	$(call handoff_set,kedge_pte_c,$(C_ECO_RESULTS),$(C_PERIOD),signoff/kedge_pte_c.toml,Kedge-PTE stepping C hand-off views at 90.9 MHz)

handoff-c1: $(C1_RESULTS)/6_final.gds $(HANDOFF_SOURCES)
	$(call handoff_set,kedge_pte_c1,$(C1_RESULTS),$(C_PERIOD),signoff/kedge_pte_c1.toml,Kedge-PTE stepping C1 hand-off views at 90.9 MHz)

handoff-c2: $(C2_RESULTS)/6_final.gds $(HANDOFF_SOURCES)
	$(call handoff_set,kedge_pte_c2,$(C2_RESULTS),$(C_PERIOD),signoff/kedge_pte_c2.toml,Kedge-PTE stepping C2 hand-off views at 90.9 MHz)

# on the base set of make handoff, the check must reject constraints that lose a budget, and the
# project's own, which source the sign-off procedures
handoff-check-test:
	python3 tests/cases/make_handoff_bad_sdc.py $(HANDOFF)/kedge_pte/kedge_pte_func_ss_100C_1v60.sdc \
		$(HANDOFF_LOGS)/missing_budget.sdc
	for sdc in $(HANDOFF_LOGS)/missing_budget.sdc constraints/kedge_pte_func.sdc; do \
		if CORNER=slow SDC=$$sdc NETLIST=$(HANDOFF)/kedge_pte/kedge_pte.v SPEF=$(HANDOFF)/kedge_pte/kedge_pte_ss_100C_1v60.spef \
			TABLE=$(HANDOFF_LOGS)/kedge_pte/ports_func_ss_100C_1v60.txt SRAM_LIB=$(SRAM_LIB) \
			$(LAYOUT_RUN) flow/handoff_check.tcl > $(HANDOFF_LOGS)/bad_$$(basename $$sdc .sdc).log; then \
			echo "the hand-off check passed $$sdc"; exit 1; \
		fi; \
	done
	grep -q "edge_valid setup slack INF with CRPR off" $(HANDOFF_LOGS)/bad_missing_budget.log
	grep -q "the constraints source another file" $(HANDOFF_LOGS)/bad_kedge_pte_func.log
