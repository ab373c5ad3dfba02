# flat netlists for the functional ECO, both written by the same writer so that names compare:
# the routed database of the revision that the ECO starts from, and the synthesized netlist of the
# new RTL linked the same way
if {$::env(SOURCE) eq "database"} {
    read_db $::env(DATABASE)
} else {
    set platform $::env(FLOW_HOME)/platforms/sky130hd
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_lef $::env(SRAM_LEF)
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty $::env(SRAM_LIB)
    read_verilog $::env(NETLIST)
    link_design kedge_pte
}
write_verilog $::env(OUTPUT)
