set base $::env(BASE_RESULTS)
set out $::env(ECO_RESULTS)
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# both corners in one session, setup repaired at the slow one and hold at the fast one
define_corners slow fast
read_liberty -corner slow $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $::env(SRAM_LIB)
read_db $base/6_final.odb
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met1-met4
set_dont_use $::env(DONT_USE_CELLS)

# routed wires with the kit's extraction rules
foreach {corner extremum} {slow max fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules.$extremum.calibre
    write_spef $out/eco_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $out/eco_$corner.spef
}

# the functional mode's constraints, since the flow's leave test_mode free and so time the reset
# bypass of scan at the functional period
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/kedge_pte_func.sdc
set_propagated_clock [all_clocks]

proc eco_report {label} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
    puts "eco $label: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns,\
        slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
}
eco_report before

# cells as routed, to find afterwards what the repair added, resized or moved
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
# sizes and buffers only, with routed cells left where they stand and no logic rebuilt
repair_design -slew_margin 10 -cap_margin 10
set moves $::env(REPAIR_IN_PLACE)
repair_timing -setup -setup_margin 0.05 {*}$moves
repair_timing -hold -hold_margin 0.05 {*}$moves

# routed cells stay where they are, and only new and resized ones are legalized
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend touched $inst
    }
}
source $::env(PROJECT_DIR)/flow/regions.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# every net on a new, resized or moved cell is routed again
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        lappend touched $inst
    }
}
set rerouted {}
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $touched] cells added, resized or moved, [dict size $rerouted] nets to route again"
global_route -end_incremental

detailed_route -output_drc $out/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the repaired design with its new wires
foreach {corner extremum} {slow max fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules.$extremum.calibre
    write_spef $out/eco_$corner.spef
    read_spef -corner $corner $out/eco_$corner.spef
}
eco_report after

write_db $out/6_1_fill.odb
