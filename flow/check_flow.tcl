set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(RESULTS)/3_place.odb
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set misses {}

# every object that the constraints name must exist, so a query of the file itself that finds
# nothing is a miss, while queries made inside the timer's own commands are left alone
foreach query {get_cells get_pins get_ports get_nets get_lib_cells} {
    rename $query found_$query
    proc $query {args} [string map [list QUERY $query] {
        set objects [found_QUERY {*}$args]
        if {[llength $objects] == 0 && [info level] == 1 && "-quiet" ni $args} {
            lappend ::misses "[file tail $::env(SDC)]: QUERY [lindex $args end] matches nothing"
        }
        return $objects
    }]
}
source $::env(SDC)
foreach query {get_cells get_pins get_ports get_nets get_lib_cells} {
    rename $query {}
    rename found_$query $query
}
estimate_parasitics -placement

# unconstrained endpoints
sta::with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
foreach line [split $text \n] {
    if {[string trim $line] ne ""} {
        lappend misses "[file tail $::env(SDC)]: [string trim $line]"
    }
}

# macros placed, inside the core, clear of each other and of the keep-out
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set margin [expr {320 * [$block getDbUnitsPerMicron]}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend misses "macro $name is not fixed in place"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend misses "macro $name lies outside the core"
    }
    if {[$box xMax] > [$die xMax] - $margin && [$box yMax] > [$die yMax] - $margin} {
        lappend misses "macro $name lies in the keep-out"
    }
    foreach {other other_box} $macros {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend misses "macro $name overlaps $other"
        }
    }
    lappend macros $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# every supply pin on VDD or VSS
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            lappend misses "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result]} {
        lappend misses "grid $net: $result"
    }
}

if {[catch {check_placement} result]} {
    lappend misses "placement: $result"
}

foreach miss [lsort -unique $misses] {
    puts "MISS: $miss"
}
puts "flow check [file tail $::env(SDC)]: [expr {[llength $misses] ? "FAIL, [llength [lsort -unique $misses]] misses" : "PASS"}]"
exit [expr {[llength $misses] > 0}]
