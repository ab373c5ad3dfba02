source $::env(PROJECT_DIR)/flow/regions.tcl
# met3 and met4 carry no cell pins and keep a small reserve. met1 and met2 keep a quarter and
# a fifth for pin access, which the logic band needs and the bank channel and its gaps, at a
# quarter of their area in cells, can spare for the buses that run through them.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
