source $::env(PROJECT_DIR)/flow/regions.tcl
# conb_1 abutting some cells breaks npc.2, so tie cells keep a site clear on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
