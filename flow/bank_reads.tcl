if {![info exists ::env(SDC)]} {
    set ::env(SDC) $::env(PROJECT_DIR)/constraints/kedge_pte_func.sdc
}
set ::env(STAGE) 6_final
source $::env(PROJECT_DIR)/flow/load_stage.tcl

set wires "extracted wires"
if {[info exists ::env(SPEF)]} {
    set wires "wires of $::env(SPEF)"
    read_spef $::env(SPEF)
}

# the worst setup path through a set of pins, as a row of the table, or nothing when there is none
proc worst_path {direction pins} {
    sta::with_output_to_variable json {report_checks $direction $pins -path_delay max -group_path_count 1 -format json}
    set row {}
    foreach key {source_clock_edge target_clock_edge startpoint endpoint slack} {
        if {![regexp "\"$key\": \"?(\[^\",\n\]+)\"?" $json -> value]} {
            return {}
        }
        lappend row $value
    }
    lassign $row launch capture start end slack
    set cycle [expr {$launch eq $capture ? "full" : "half"}]
    return [list $launch $capture $cycle [format %.3f [expr {$slack * 1e9}]] $start $end]
}

set period [format %.3f [get_property [get_clocks clk] period]]
set out [open $::env(REPORT) w]
puts $out "# bank reads of [file tail $::env(RESULTS)]/$stage at the $corner corner, clk $period ns, [file tail $sdc], $wires"
puts $out [format "%-4s %-7s %-6s %-7s %-5s %9s  %-40s %s" bank group launch capture cycle slack_ns startpoint endpoint]

set missing {}
for {set bank 0} {$bank < 8} {incr bank} {
    set macro u_bank$bank.u_macro
    set groups [list \
        dout0 -from [get_pins $macro/dout0\[*\]] \
        inputs -to [get_pins [list $macro/csb0 $macro/web0 $macro/wmask0\[*\] $macro/addr0\[*\] $macro/din0\[*\]]]]
    foreach {group direction pins} $groups {
        set row {}
        if {[llength $pins] > 0} {
            set row [worst_path $direction $pins]
        }
        if {$row eq {}} {
            lappend missing "$macro $group"
            continue
        }
        lassign $row launch capture cycle slack start end
        puts $out [format "%-4s %-7s %-6s %-7s %-5s %9s  %-40s %s" $bank $group $launch $capture $cycle $slack $start $end]
    }
}

foreach entry $missing {
    puts $out "# no timed path: $entry"
}
close $out

if {$missing ne {}} {
    puts "bank_reads: no timed path for [join $missing {, }]"
    exit 1
}
