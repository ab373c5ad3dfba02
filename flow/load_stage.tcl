set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$::env(PROJECT_DIR)/constraints/kedge_pte_flow.sdc"}]

# one corner a session, as at sign-off
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $lib_dir/sky130_fd_sc_hd__[dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner].lib
read_liberty $::env(SRAM_LIB)
read_db $::env(RESULTS)/$stage.odb
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# wires as the stage knows them, with the kit's extraction rules once routed
switch -glob $stage {
    3_* - 4_* {
        estimate_parasitics -placement
    }
    5_1_* {
        estimate_parasitics -global_routing
    }
    default {
        set rules [dict get {slow max fast min} $corner]
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
        # the timer sees the extracted wires only once they are written out and read back
        set extracted [file join [file dirname $::env(REPORT)] [file rootname [file tail $::env(REPORT)]].spef]
        write_spef $extracted
        read_spef $extracted
        file delete $extracted
    }
}

# behind the tree the port delays count from its mean arrival
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}
source $sdc
if {$stage ne "3_place"} {
    set_propagated_clock [all_clocks]
}
