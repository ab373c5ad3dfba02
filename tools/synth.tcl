set out_dir $::env(SYNTH_DIR)
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform $::env(FLOW_HOME)/platforms/sky130hd

# libraries and views
read_liberty $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib $::env(SRAM_LIB)
read_lef $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef $::env(SRAM_LEF)
set_thread_count $::env(NUM_CORES)

# every flip-flop is swapped for its scan twin after the floorplan, so only plain flip-flops
# that have one are used, and clock gates come only from pte_clock_gate
set_dont_use [concat $::env(DONT_USE_CELLS) {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlclkp* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
}]

# design
read_rtl -top kedge_pte -parameter COLUMNS=$::env(COLUMNS) {*}$::env(RTL_FILES)
set_design_rules -same_polarity -keep_macros
set_reset_inputs {rst_n hresetn}
set_register_policy keep
set_keep_registers

# the units placed in the bank channel keep their hierarchy, so that the floorplan can give each
# a region by instance name, which their logic cells would otherwise not carry
set_keep_hierarchy {pte_dt pte_bank_port pte_bank_xbar pte_gather}

# constraints
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)
set_dont_touch [get_cells {u_cg_*.u_icg}]

synthesize -effort high -stages $out_dir/stages

# reports and netlist
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/kedge_pte.v
