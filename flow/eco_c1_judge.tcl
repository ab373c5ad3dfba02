# a trial of stepping C1's spare cells judged at its first global route: setup at ss, hold at ff,
# each with the global routes' parasitics in a session of its own, and the spread of the clock
# arrivals at the clk registers with and without the spare flip-flops
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner $::env(CORNER)
set library [expr {$corner eq "slow" ? "ss_100C_1v60" : "ff_n40C_1v95"}]
read_liberty $lib_dir/sky130_fd_sc_hd__$library.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(DATABASE)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/kedge_pte_func.sdc
set_propagated_clock [all_clocks]

set extremum [expr {$corner eq "slow" ? "max" : "min"}]
set block [ord::get_db_block]
set arrivals {}
set todo [list [$block findNet clk]]
while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set type [[$inst getMaster] getName]
        set output ""
        if {[$inst findITerm GATE] ne "NULL"} {
            set output [$inst findITerm GCLK]
        } elseif {[regexp {__(clk)?(buf|inv)(lp)?_[0-9]+$} $type -> clock kind]} {
            set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
        } elseif {[regexp {__(sdf|df)[a-z]*_[0-9]+$} $type]} {
            set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_${extremum}_rise]
            if {$arrival eq "" || $arrival eq "INF"} continue
            dict lappend arrivals [expr {[string match spare_* [$inst getName]] ? "spare" : "core"}] $arrival
        }
        if {$output ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
        }
    }
}
set core [lsort -real [dict get $arrivals core]]
set all [lsort -real [concat $core [expr {[dict exists $arrivals spare] ? [dict get $arrivals spare] : {}}]]]
set out [open $::env(REPORT) w]
puts $out "corner $corner, global-route parasitics"
puts $out "worst setup slack [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
puts $out "worst hold slack [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
puts $out "clk arrivals at [llength $core] core registers [format %.3f [lindex $core 0]] to [format %.3f [lindex $core end]] ns"
puts $out "clk arrivals with [expr {[llength $all] - [llength $core]}] spare flip-flops [format %.3f [lindex $all 0]] to [format %.3f [lindex $all end]] ns"
puts $out "slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
close $out
