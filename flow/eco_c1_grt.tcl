# stepping C1's change judged at global route, before the first detailed route: slack with the
# global routes' parasitics, overall and through the new logic, at ss
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(RESULTS)/3_grt_first.odb
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/kedge_pte_func.sdc
set_propagated_clock [all_clocks]

set out [open $::env(REPORT) w]
puts $out "# stepping C1 after its first incremental global route, before detailed routing and repair, ss, global-route parasitics"
puts $out "worst setup slack [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, slew misses [sta::max_slew_violation_count]"
close $out
sta::with_output_to_variable text {
    report_checks -path_delay max -through [get_cells eco_c1_*] -group_path_count 5 -format end -digits 3
    report_checks -path_delay max -through [get_cells eco_c1_*] -digits 3 -fields {slew cap fanout}
}
set out [open $::env(REPORT) a]
puts $out $text
close $out
