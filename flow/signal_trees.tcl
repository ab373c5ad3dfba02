source $::env(PROJECT_DIR)/flow/regions.tcl
global signal_tree_cells
set block [ord::get_db_block]
set db [ord::get_db]

# loads of a net behind buffers and inverters, each with the parity of the inverters passed
proc tree_loads {net parity} {
    global signal_tree_cells
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "A" && [regexp {__(?:clk)?(buf|inv)_[0-9]+$} $master -> kind]} {
            set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
            set next [$output getNet]
            if {$next ne "NULL" && [llength [$next getBTerms]] == 0} {
                lappend signal_tree_cells $inst
                lappend loads {*}[tree_loads $next [expr {$kind eq "inv" ? !$parity : $parity}]]
                continue
            }
        }
        lappend loads [list $iterm $parity]
    }
    return $loads
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups of at most size items, split across the longer side at a whole number of groups
proc clusters {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
    set half [expr {$size * int(ceil([llength $sorted] / (2.0 * $size)))}]
    return [concat [clusters [lrange $sorted 0 $half-1] $size] [clusters [lrange $sorted $half end] $size]]
}

# buffer levels from the loads up, each cell at the centre of the group it drives
proc build_tree {root items prefix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set level 0
    set fanout 24
    while {[llength $items] > $fanout} {
        set master [$db findMaster [expr {$level == 0 ? "sky130_fd_sc_hd__buf_4" : "sky130_fd_sc_hd__buf_8"}]]
        set next {}
        set index 0
        foreach group [clusters $items $fanout] {
            set name "${prefix}_$level\_$index"
            # a cell and a net may not share a name in the written netlist
            set buffer [odb::dbInst_create $block $master "${name}_buffer"]
            set net [odb::dbNet_create $block $name]
            [$buffer findITerm X] connect $net
            set x 0
            set y 0
            foreach item $group {
                [lindex $item 2] connect $net
                incr x [lindex $item 0]
                incr y [lindex $item 1]
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list $x $y [$buffer findITerm A]]
            incr index
        }
        puts "signal trees: $prefix level $level has $index buffers"
        set items $next
        set fanout 8
        incr level
    }
    foreach item $items {
        [lindex $item 2] connect $root
    }
}

# take the old buffers off a net and build a balanced tree in their place
proc rebuild_tree {root prefix} {
    global signal_tree_cells
    set block [ord::get_db_block]
    set signal_tree_cells {}
    set loads [tree_loads $root 0]
    set straight {}
    set inverted {}
    foreach load $loads {
        lassign $load iterm parity
        set item [concat [centre [$iterm getInst]] [list $iterm]]
        $iterm disconnect
        if {$parity} {
            lappend inverted $item
        } else {
            lappend straight $item
        }
    }
    foreach inst $signal_tree_cells {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
                lappend nets $net
            }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            odb::dbNet_destroy $net
        }
    }
    puts "signal trees: [$root getName] had [llength $signal_tree_cells] buffers and inverters over [llength $loads] loads"

    build_tree $root $straight $prefix
    if {[llength $inverted] > 0} {
        # loads that took the net through an odd number of inverters keep one inverter of their own
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_4] "${prefix}_inverter"]
        set net [odb::dbNet_create $block "${prefix}_inverted"]
        [$inverter findITerm A] connect $root
        [$inverter findITerm Y] connect $net
        lassign [centre [[lindex $inverted 0 2] getInst]] x y
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        build_tree $net $inverted "${prefix}_inverted"
    }
}

# core reset after the synchronizer and its scan bypass, found through the second stage
set stage2 [lindex [lmap inst [$block getInsts] {
    if {[string match {u_core_reset.stage2*} [$inst getName]]} {set inst} else continue
}] 0]
if {$stage2 eq ""} {
    error "signal trees: no register u_core_reset.stage2"
}
set select {}
foreach load [tree_loads [[$stage2 findITerm Q] getNet] 0] {
    set inst [[lindex $load 0] getInst]
    if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
    set output [lindex [lmap iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {set iterm} else continue
    }] 0]
    lappend select [list [llength [tree_loads [$output getNet] 0]] [$output getNet]]
}
if {[llength $select] == 0} {
    error "signal trees: the core reset bypass behind u_core_reset.stage2 was not found"
}
set core_reset [lindex [lsort -integer -decreasing -index 0 $select] 0 1]

rebuild_tree $core_reset core_reset_tree
rebuild_tree [[$block findBTerm rst_n] getNet] rst_n_tree
rebuild_tree [[$block findBTerm hresetn] getNet] hresetn_tree
rebuild_tree [[$block findBTerm scan_en] getNet] scan_en_tree
global_connect

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
