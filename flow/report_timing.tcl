source $::env(PROJECT_DIR)/flow/load_stage.tcl

set period $::env(CLK_PERIOD)
set out [open $::env(REPORT) w]
puts $out "$stage timing at the $corner corner, clk $period ns, [file tail $sdc], 5% OCV"
foreach {check side} {setup max hold min} {
    sta::with_output_to_variable wns {report_worst_slack -$side -digits 3}
    sta::with_output_to_variable tns {report_tns -$side -digits 3}
    puts $out "$check: [string trim $wns], [string trim $tns]"
}

# worst endpoint of each unit, by the first level of the register names
set worst {}
foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    set unit [lindex [split $name ./] 0]
    if {![regexp {^u_} $unit]} {
        set unit ports
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack > 1e20} continue
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack $name]
    }
}
puts $out "\nworst setup slack by endpoint unit"
foreach {unit entry} [lsort -stride 2 -real -index {1 0} $worst] {
    puts $out [format "%-16s %8.3f  %s" $unit [lindex $entry 0] [lindex $entry 1]]
}
close $out

report_checks -path_delay max -group_path_count 10 -format end >> $::env(REPORT)
report_checks -path_delay max -fields {fanout cap slew} -digits 3 >> $::env(REPORT)
