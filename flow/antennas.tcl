# hold buffers added by the stage's timing repair can drive long nets that no later step mends
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental

# the margin leaves room for the wires that detailed routing adds on the way to each pin
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
