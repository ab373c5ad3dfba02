# the port delays count from the mean arrival of the tree, which exists only now
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/kedge_pte_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# long wires of the reset and scan-enable trees first, then setup and hold
repair_design_helper
repair_timing_helper

# hold buffers are the smallest cells, and some drive long nets to SRAM data pins
repair_design_helper

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
