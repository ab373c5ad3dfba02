set out $::env(ECO_RESULTS)
set round $::env(ROUND)
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# setup is repaired at the slow corner and hold at both
define_corners slow fast
read_liberty -corner slow $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $::env(SRAM_LIB)
read_db $::env(START_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met1-met4
set_dont_use $::env(DONT_USE_CELLS)

proc extract_both {label} {
    global rules out round
    foreach {corner extremum} {slow max fast min} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules.$extremum.calibre
        write_spef $out/${round}_${label}_$corner.spef
        read_spef -corner $corner $out/${round}_${label}_$corner.spef
    }
}
extract_both before

set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/kedge_pte_func.sdc
set_propagated_clock [all_clocks]

# worst slack, total negative slack and failing endpoints, with the worst paths in a file
proc eco_report {label} {
    global out round
    set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
    set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
    set failing [sta::endpoint_violation_count max]
    set hold_failing [sta::endpoint_violation_count min]
    puts "eco_c $round $label: setup [format %.3f $setup] ns, tns [format %.3f $tns] ns, $failing failing,\
        hold [format %.3f $hold] ns, $hold_failing failing,\
        slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
    set report $out/${round}_$label.rpt
    sta::with_output_to_variable ends {report_checks -path_delay max -group_path_count 80 -format end}
    sta::with_output_to_variable paths {report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3}
    sta::with_output_to_variable holds {report_checks -path_delay min -group_path_count 20 -format end}
    set file [open $report w]
    puts $file "$label, clk [get_property [get_clocks clk] period] ns, slow setup, fast and slow hold"
    puts $file $ends$paths$holds
    close $file
}
eco_report before

# cells and clock nets as routed
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [$net getName] [llength [$net getITerms]]
    }
}

remove_fillers
global_route -start_incremental

# the stock repair, sizes and buffers only, or sizing by path criticality; either way routed
# cells stay put, no logic is rebuilt and the tree is left alone
set moves [list -skip_last_gasp {*}$::env(REPAIR_IN_PLACE)]
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    repair_design
}
switch $::env(ECO_C_METHOD) {
    stock {
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$moves
    }
    weighted {
        source $::env(PROJECT_DIR)/flow/sizing.tcl
        weighted_sizing $::env(SETUP_MARGIN) $::env(SIZING_PASSES) $::env(SIZING_BUDGET) $::env(SIZING_DISPLACED)
        # then buffers that take side loads off the paths still under the target
        if {$::env(BUFFERING)} {
            repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence buffer,swap -repair_tns 0 {*}$moves
        }
    }
    default {
        error "eco_c: unknown method $::env(ECO_C_METHOD)"
    }
}
eco_report sized
# hold is mended only where it misses
repair_timing -hold -hold_margin 0 {*}$::env(HOLD_MISSED_ONLY) {*}$moves
eco_report repaired

# the clock tree is frozen: its nets must keep their sinks
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] eq "CLOCK" && ![dict exists $clock_nets $name]} {
        error "eco_c: new clock net $name"
    }
}
dict for {name count} $clock_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] != $count} {
        error "eco_c: clock net $name changed"
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} continue
        set was [dict get $before [$inst getName]]
        if {[lindex $was 0] ne [[$inst getMaster] getName]} {
            error "eco_c: clock cell [$inst getName] resized"
        }
    }
}

# long nets on the worst paths get double spacing, which takes most of their coupling off
set spaced {}
if {$::env(SPACED_LENGTH) > 0} {
    if {[$block findNonDefaultRule late_spaced] eq "NULL"} {
        create_ndr -name late_spaced -spacing {met2:met4 *2}
    }
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::env(SETUP_MARGIN)]
    set units [$block getDbUnitsPerMicron]
    foreach end $ends {
        foreach point [$end points] {
            set pin [$point pin]
            if {[get_property $pin direction] ne "output"} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            set dbnet [$block findNet [get_full_name $net]]
            if {$dbnet eq "NULL" || [$dbnet getSigType] ne "SIGNAL" || [dict exists $spaced [$dbnet getName]]} continue
            set xs {}
            set ys {}
            foreach iterm [$dbnet getITerms] {
                set box [$iterm getBBox]
                lappend xs [$box xMin]
                lappend ys [$box yMin]
            }
            foreach bterm [$dbnet getBTerms] {
                set box [$bterm getBBox]
                lappend xs [$box xMin]
                lappend ys [$box yMin]
            }
            set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
            if {$length >= $::env(SPACED_LENGTH)} {
                assign_ndr -ndr late_spaced -net [$dbnet getName]
                dict set spaced [$dbnet getName] $dbnet
            }
        }
    }
}
puts "eco_c $round: [dict size $spaced] nets on late paths get double spacing"

# routed cells stay where they are, and only new and resized ones are legalized
set touched {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        lappend touched $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
        lappend touched $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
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
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        incr moved
        if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            lappend touched $inst
        }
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
dict for {name net} $spaced {
    dict set rerouted $name $net
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_c $round: $added added, $resized resized, $moved moved, [dict size $rerouted] nets to route again"
global_route -end_incremental

detailed_route -output_drc $out/${round}_route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_both after
eco_report after

write_db $::env(OUT_DB)
