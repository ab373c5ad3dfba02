source $::env(PROJECT_DIR)/flow/load_stage.tcl

# the high-half sums of the accumulator: from any register into a slot's high word
set high_words {}
foreach cell [get_cells *] {
    if {[string match {u_accum.accumulator*used.high*} [get_full_name $cell]]} {
        lappend high_words $cell
    }
}
if {[llength $high_words] == 0} {
    error "accumulator paths: no high-word register of u_accum was found"
}
set high_d [get_pins -of_objects $high_words -filter "direction == input && name == D"]

set out [open $::env(REPORT) w]
puts $out "accumulator high words of $stage at the $corner corner, clk $::env(CLK_PERIOD) ns, [file tail $sdc]"
puts $out "[llength $high_words] high-word registers"

# the ten worst paths into the high words, with the late clock arrival at the launching register
# and the early one at the capturing register
set paths [find_timing_paths -to $high_d -path_delay max -group_path_count 10 -endpoint_path_count 1]
puts $out [format "%-40s %-48s %8s %8s %8s %8s" start end arrival launch capture slack]
foreach path $paths {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set launch_pin [sta::find_pin "[get_full_name [$start_pin instance]]/CLK"]
    set capture_pin [sta::find_pin "[get_full_name [$end_pin instance]]/CLK"]
    puts $out [format "%-40s %-48s %8.3f %8.3f %8.3f %8.3f" [get_full_name [$start_pin instance]] \
        [get_full_name [$end_pin instance]] [get_property $path arrival] [get_property $launch_pin arrival_max_rise] \
        [get_property $capture_pin arrival_min_rise] [get_property $path slack]]
}
close $out

report_checks -to $high_d -path_delay max -format full_clock -fields {fanout cap slew} -digits 3 >> $::env(REPORT)
