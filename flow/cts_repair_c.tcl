source $::env(PROJECT_DIR)/flow/regions.tcl
# conb_1 abutting some cells breaks npc.2, so tie cells keep a site clear on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# the port delays count from the mean arrival of the tree, which exists only now
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/kedge_pte_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# long wires of the reset and scan-enable trees first
repair_design_helper

# Timing repair had rebuilt the core reset tree around its recovery paths: at 11.0 ns it removed
# upper levels and chained leaf buffers behind leaf buffers, 45 cells from the bypass multiplexer
# to the bank ports (p28). The tree that flow/signal_trees.tcl built, with the repeaters that
# repair_design has just put on its long wires, is therefore held while setup and hold are
# repaired, and released afterwards.
proc ::buffer_cone {net} {
    set cells {}
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {__(clk)?(buf|inv|bufbuf|bufinv)_[0-9]+$} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            lappend cells $inst
            lassign [::buffer_cone [$output getNet]] more_cells more_nets
            lappend cells {*}$more_cells
            lappend nets {*}$more_nets
        }
    }
    return [list $cells $nets]
}

# the tree hangs on the scan bypass multiplexer behind the synchronizer's second stage
set block [ord::get_db_block]
set stage2 [lindex [lmap inst [$block getInsts] {
    if {[string match {u_core_reset.stage2*} [$inst getName]]} {set inst} else continue
}] 0]
lassign [::buffer_cone [[$stage2 findITerm Q] getNet]] cells nets
set roots {}
foreach net $nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
        if {[regexp {__(clk)?(buf|inv|bufbuf|bufinv)_[0-9]+$} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend roots [$output getNet]
            }
        }
    }
}
if {[llength $roots] != 1} {
    error "cts repair: [llength $roots] gates behind u_core_reset.stage2, one bypass multiplexer expected"
}
lassign [::buffer_cone [lindex $roots 0]] held_cells held_nets
set sinks 0
foreach net $held_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL"} {
            incr sinks
        }
    }
}
foreach inst $held_cells { $inst setDoNotTouch 1 }
foreach net $held_nets { $net setDoNotTouch 1 }
puts "cts repair: [llength $held_cells] cells and [llength $held_nets] nets of the core reset tree held, over $sinks register pins"

repair_timing_helper

foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

# hold buffers are the smallest cells, and some drive long nets to SRAM data pins
repair_design_helper

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
