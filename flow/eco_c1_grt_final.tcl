# stepping C1's finished change judged at global route: the database of the last repair round,
# saved after its incremental global route and before its detailed route, with every signal wire
# taken off and the whole netlist routed globally anew with the layout's own layer settings.
# Reports the congestion around the new cells and the slack at ss with the global routes'
# parasitics, to set against the routed figures. The database on disk is not changed.
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
# DATABASE may name stepping C's final database instead, as the measure of what was there before
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$::env(RESULTS)/3_grt_repair.odb"}]
read_db $database
remove_fillers
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_thread_count $::env(THREADS)
set unwired 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr unwired
}
puts "grt final: wires of $unwired nets taken off" 
set_routing_layers -signal met1-met4 -clock met1-met4
source $::env(PROJECT_DIR)/flow/route_layers.tcl
global_route -congestion_report_file $::env(CONGESTION) -verbose

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the cells of stepping C, listed by the change's first step; every other cell is new
set c_cells {}
set file [open $::env(RESULTS)/eco_c1_cells.txt]
foreach name [split [string trim [read $file]] \n] {
    dict set c_cells $name 1
}
close $file
set new_boxes {}
set new_nets {}
foreach inst [$block getInsts] {
    if {[dict exists $c_cells [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match *fill* $master] || [string match *decap* $master] || [string match *tapvpwr* $master]} continue
    set box [$inst getBBox]
    lappend new_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set new_nets [$net getName] 1
        }
    }
}
if {[llength $new_boxes] == 0 && ![info exists ::env(DATABASE)]} {
    error "grt final: no new cell found"
}

# each violation of the congestion report is four lines: type, sources, usage, box; a line of
# another form stops the script
set reach 20.0
set file [open $::env(CONGESTION)]
set text [string trim [read $file]]
close $file
set lines [expr {$text eq "" ? {} : [split $text \n]}]
if {[llength $lines] % 4 != 0} {
    error "grt final: the congestion report has [llength $lines] lines, not four a violation"
}
set gcells 0
set with_new_net 0
set near_new_cell 0
set listed {}
for {set i 0} {$i < [llength $lines]} {incr i 4} {
    set type [lindex $lines $i]
    set srcs [string trim [lindex $lines [expr {$i + 1}]]]
    set usage [string trim [lindex $lines [expr {$i + 2}]]]
    set bbox [string trim [lindex $lines [expr {$i + 3}]]]
    if {![regexp {^violation type: (Horizontal|Vertical) congestion$} $type]
        || ![regexp {^srcs:} $srcs]
        || ![regexp {^comment: capacity:([0-9]+) usage:([0-9]+) congestion:([0-9]+)$} $usage -> capacity used over]
        || ![regexp {^bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $bbox -> x0 y0 x1 y1]} {
        error "grt final: line [expr {$i + 1}] of the congestion report has an unknown form: $type"
    }
    incr gcells
    set nets {}
    foreach src [lrange [split $srcs] 1 end] {
        if {[regsub {^net:} $src {} name]} {
            set name [string map {\\ {}} $name]
            if {[dict exists $new_nets $name]} {
                lappend nets $name
            }
        }
    }
    set near 0
    foreach box $new_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx1 >= $x0 - $reach && $bx0 <= $x1 + $reach && $by1 >= $y0 - $reach && $by0 <= $y1 + $reach} {
            set near 1
            break
        }
    }
    if {[llength $nets] > 0} {
        incr with_new_net
    }
    if {$near} {
        incr near_new_cell
    }
    if {($near || [llength $nets] > 0) && [llength $listed] < 10} {
        lappend listed "  ($x0, $y0) - ($x1, $y1): usage $used of $capacity, new nets: [llength $nets] [lrange $nets 0 2]"
    }
}

estimate_parasitics -global_routing
if {![info exists ::env(CLK_PERIOD)]} {
    error "grt final: CLK_PERIOD is not set"
}
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/kedge_pte_func.sdc
set_propagated_clock [all_clocks]

set out [open $::env(REPORT) w]
puts $out "# [file tail $database], routed globally anew with the layout's layer settings, ss, global-route parasitics, clk at $::env(CLK_PERIOD) ns"
puts $out "nets routed globally anew: $unwired; new cells: [llength $new_boxes], their nets: [dict size $new_nets]"
puts $out "overflowing gcell edges: $gcells, with a net of a new cell: $with_new_net, within $reach um of a new cell: $near_new_cell"
foreach line $listed {
    puts $out $line
}
puts $out "worst setup slack [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns,\
    total negative slack [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns,\
    worst hold slack at ss [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns,\
    slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
close $out
set gates [get_cells -quiet eco_c1_*]
sta::with_output_to_variable text {
    if {[llength $gates] > 0} {
        report_checks -path_delay max -through $gates -group_path_count 5 -format end -digits 3
        report_checks -path_delay max -through $gates -digits 3 -fields {slew cap fanout}
    }
    report_checks -path_delay max -group_path_count 5 -format end -digits 3
}
set out [open $::env(REPORT) a]
puts $out $text
close $out
