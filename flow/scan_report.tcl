source $::env(PROJECT_DIR)/flow/load_stage.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# scan data loads of a net, through the buffers and inverters that repair put on it
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $inst
        } elseif {[string match *buf* $master] || [string match *dly* $master] || [string match *inv* $master]} {
            # repair at 11.0 ns also drives scan data through pairs of inverters
            set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend found {*}[scan_loads [$output getNet]]
            }
        }
    }
    return $found
}

# whether a net reaches a port, through buffers and inverters
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *buf* $master] || [string match *dly* $master] || [string match *inv* $master]} {
            set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
            if {$output ne "NULL" && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
                return 1
            }
        }
    }
    return 0
}

set out [open $::env(REPORT) w]
puts $out "scan chains of $stage at the $corner corner, [file tail $sdc]"
puts $out [format "%-6s %7s %10s %10s %10s %9s %9s  %s" chain length head_um tail_um arrival_ns slack_ns required tail]
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} break
        set inst [lindex $loads 0]
        if {[lsearch -exact $flops $inst] >= 0} {
            error "scan report: chain $chain loops at [$inst getName]"
        }
        lappend flops $inst
        set net [[$inst findITerm Q] getNet]
    }
    if {[llength $flops] == 0} {
        error "scan report: chain $chain has no flip-flop"
    }
    if {[llength $loads] > 1 || ![reaches_port $net "scan_out\[$chain\]"]} {
        error "scan report: chain $chain stops at [[lindex $flops end] getName] short of scan_out\[$chain\]"
    }
    lassign [center [[$block findBTerm "scan_in\[$chain\]"] getBBox]] in_x in_y
    lassign [center [[$block findBTerm "scan_out\[$chain\]"] getBBox]] out_x out_y
    lassign [center [[lindex $flops 0] getBBox]] head_x head_y
    lassign [center [[lindex $flops end] getBBox]] tail_x tail_y

    set path [find_timing_paths -to [get_ports "scan_out\[$chain\]"] -path_delay max -group_path_count 1]
    if {[llength $path] == 0} {
        error "scan report: no timed path to scan_out\[$chain\]"
    }
    set arrival [get_property [lindex $path 0] arrival]
    set slack [get_property [lindex $path 0] slack]
    set required [get_property [lindex $path 0] required]
    puts $out [format "%-6d %7d %10.0f %10.0f %10.3f %9.3f %9.3f  %s" $chain [llength $flops] \
        [expr {abs($head_x - $in_x) + abs($head_y - $in_y)}] [expr {abs($tail_x - $out_x) + abs($tail_y - $out_y)}] \
        $arrival $slack $required [[lindex $flops end] getName]]
}
puts $out ""
close $out
foreach chain {0 1 2 3 4 5 6 7} {
    report_checks -to [get_ports "scan_out\[$chain\]"] -path_delay max -format full_clock_expanded -digits 3 >> $::env(REPORT)
}
