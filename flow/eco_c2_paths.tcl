# worst setup and hold paths through stepping C2's change: into the registers that it connects
# (the two spare flip-flops and u_seq.last_status_q[4]), out of them to u_cdc.rdata_q[4] and
# pose_data[4], and through the spare gates it uses
set ::env(STAGE) 6_final
source $::env(PROJECT_DIR)/flow/load_stage.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
}

set used {}
set file [open $::env(RESULTS)/eco_c2_spares.txt]
foreach line [split [string trim [read $file]] \n] {
    lappend used [lindex $line 0]
}
close $file
set flops {}
set gates {}
foreach name $used {
    if {[string match *_flop $name]} {
        lappend flops $name
    } else {
        lappend gates $name
    }
}
lappend flops {u_seq.last_status_q[4]$_DFFE_PP0P_}
set ends {}
foreach name $flops {
    lappend ends [get_pins "$name/D"]
}
if {[llength $ends] != 3 || [llength $gates] < 13} {
    error "eco paths: [llength $ends] registers and [llength $gates] gates of the change found, 3 and at least 13 expected"
}

set out [open $::env(REPORT) w]
puts $out "# stepping C2's change at the $corner corner, clk [get_property [get_clocks clk] period] ns, [file tail $sdc]"
close $out
foreach check {max min} {
    sta::with_output_to_variable text {
        report_checks -path_delay $check -to $ends -group_path_count 3 -endpoint_path_count 1 -format end -digits 3
        report_checks -path_delay $check -to $ends -digits 3
        report_checks -path_delay $check -through [get_cells $gates] -group_path_count 1 -format end -digits 3
        report_checks -path_delay $check -to [get_pins {u_cdc.rdata_q[4]$_DFFE_PP_/D}] -format end -digits 3
        report_checks -path_delay $check -to [get_ports {pose_data[4]}] -digits 3
    }
    set out [open $::env(REPORT) a]
    puts $out $text
    close $out
}
