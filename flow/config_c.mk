# Stepping C: the base's floorplan, grid and flow settings, at 11.0 ns. The period reaches the
# flow's constraints through CLK_PERIOD, which the Makefile sets for every stage.
include $(PROJECT_DIR)/flow/config.mk

# the base kept 0.3 ns of setup margin for the raise to 12.0 ns; stepping C is timed at its own
# period, and the margin only covers the difference between placed and extracted wires
export SETUP_SLACK_MARGIN = 0.15

# timing repair after the tree holds the core reset tree (the scan-enable tree is repaired as before)
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_repair_c.tcl

# every pin as the base has it, and the host crossing registers above the scan pins, before
# global placement
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/pins_c.tcl
export BASE_PINS = $(WORK_HOME)/base_pins.txt
