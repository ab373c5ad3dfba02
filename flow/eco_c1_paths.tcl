# worst setup and hold paths through stepping C1's new logic: into the registers whose next state
# the ECO changed or added, and through its copied gates
set ::env(STAGE) 6_final
source $::env(PROJECT_DIR)/flow/load_stage.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
}

set block [ord::get_db_block]
set ends {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_cdc\.(rdata_q\\\[[0-7]\\\]|error_q)\$|^u_seq\.(code\\\[[0-3]\\\]|phase\\\[1\\\])\$|^u_regs\.min_iter_[qw]} $name]} {
        lappend ends [get_pins "$name/D"]
    }
}
set gates [get_cells eco_c1_*]
if {[llength $ends] != 30 || [llength $gates] == 0} {
    error "eco paths: [llength $ends] register inputs of the change found, 30 expected, and [llength $gates] gates"
}

set out [open $::env(REPORT) w]
puts $out "# stepping C1's new logic at the $corner corner, clk [get_property [get_clocks clk] period] ns, [file tail $sdc]"
close $out
foreach check {max min} {
    sta::with_output_to_variable text {
        report_checks -path_delay $check -to $ends -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
        report_checks -path_delay $check -to $ends -digits 3
        report_checks -path_delay $check -through $gates -group_path_count 1 -format end -digits 3
    }
    set out [open $::env(REPORT) a]
    puts $out $text
    close $out
}
