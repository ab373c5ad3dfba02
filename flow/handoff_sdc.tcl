set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(HANDOFF_DIR)
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set library [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
set spef $out/kedge_pte_$library.spef

read_liberty $lib_dir/sky130_fd_sc_hd__$library.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(RESULTS)/6_final.odb
read_spef $spef

# the mode's constraints behind the built tree, as sign-off reads them
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/kedge_pte_$mode.sdc
set_propagated_clock [all_clocks]

# a load set after the parasitics counts only once they are read again
read_spef $spef

set resolved $out/kedge_pte_${mode}_$library.resolved.sdc
write_sdc -no_timestamp $resolved

# a port delay with a reference pin counts from the clock arrival at that register, so the
# arrival goes into the number: inputs add it, outputs take it off, and each side takes the
# arrival that the timer pairs with it (late for input max and output min, early otherwise)
set input [open $resolved]
set lines [split [read $input] \n]
close $input
file delete $resolved

set body {}
set references {}
set pattern {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
foreach line $lines {
    if {[string match "#*" $line]} continue
    if {![regexp $pattern $line -> command direction delay flags pin_name objects]} {
        if {[regexp -- {-reference_pin} $line]} {
            puts "handoff: cannot resolve the reference pin in: $line"
            exit 1
        }
        lappend body $line
        continue
    }
    set pin [get_pins $pin_name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        puts "handoff: no clock arrival at $pin_name"
        exit 1
    }
    dict set references $pin_name [list $early $late]

    set sides [lmap side [regexp -all -inline {(?:^| )-(?:min|max)(?= |$)} $flags] {string trim $side}]
    if {[llength $sides] == 0} {
        set sides {-min -max}
    }
    regsub -all {(?:^| )-(?:min|max)(?= |$)} $flags "" flags
    foreach side $sides {
        set arrival [expr {($direction eq "input") == ($side eq "-max") ? $late : $early}]
        set value [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
        lappend body [format "%s %.4f %s %s %s" $command $value [string trim $flags] $side $objects]
    }
}

set output [open $out/kedge_pte_${mode}_$library.sdc w]
set periods [lmap clock [all_clocks] {format "%s %g ns" [get_name $clock] [get_property $clock period]}]
puts $output "# kedge_pte $mode mode at $library, [join $periods {, }]"
puts $output "# port delays count from the clock edge at the clock port and hold the clock arrival at the"
puts $output "# register nearest the mean arrival of its tree at this corner, early and late in ns"
dict for {pin_name times} $references {
    puts $output [format "#   %s %.4f %.4f" $pin_name {*}$times]
}
puts $output "# the reasons for the exceptions and case analysis are in the project's constraints/kedge_pte_$mode.sdc"
puts $output [join $body \n]
close $output
puts "handoff: $mode constraints at $library written with [dict size $references] reference pins resolved"
