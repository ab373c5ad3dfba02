export DESIGN_NAME = kedge_pte
export DESIGN_NICKNAME = kedge_pte
export PLATFORM = sky130hd

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/kedge_pte_flow.sdc

# SRAM views, run-time copies made by flow/views.sh
export SRAM_VIEWS = $(WORK_HOME)/views
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

# corners
export KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# floorplan
export DIE_AREA = 0 0 3531.42 2529.60
export CORE_AREA = 10.12 10.88 3521.30 2518.72
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
# the stock 40 um halo would keep the bank ports far from the dout0 pins
export MACRO_PLACE_HALO = 2 2
export TAPCELL_TCL = $(PROJECT_DIR)/flow/taps.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# placement
# at 0.55 the logic band packed so tightly that routing overflowed and one path ran to 16 ns
export PLACE_DENSITY = 0.35
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# the frozen pins, and the host crossing registers above the scan pins, before global placement
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/pins_base.tcl
export FROZEN_PINS = $(PROJECT_DIR)/flow/pins_base.txt
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/macro_buffers.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place.tcl

# repair margins, with setup margin left for the raise to 12.0 ns
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.15
export TNS_END_PERCENT = 100
# routed SRAM dout0 nets reached 64 fF against the 27.6 fF limit, and long nets 1.2 ns of slew,
# where repair had judged them by placement estimates
export CAP_MARGIN = 50
export SLEW_MARGIN = 30

# clock trees, then the timing repair that the tree's latency decides
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/signal_trees.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_repair.tcl

# global route, with antenna repair kept apart so that it can keep a margin
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_layers.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/antennas.tcl

# detailed route and finish
export SKIP_ANTENNA_REPAIR_POST_DRT = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
# the drop is judged at sign-off from the workload and the edge feeds, not from every strap
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
