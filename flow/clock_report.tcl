source $::env(PROJECT_DIR)/flow/load_stage.tcl

set out [open $::env(REPORT) w]
puts $out "clock trees of $stage at the $corner corner, [file tail $sdc]"
set missing {}

# midway between the early and late arrival of the rising clock edge, in ns
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $low $mean $high [expr {$high - $low}]]
}

# data ports with a budget in the functional mode
set port_inputs [get_ports {edge_valid edge_first edge_flags[*] pose_ready hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set port_outputs [get_ports {edge_ready pose_valid pose_last pose_data[*] hreadyout hrdata[*] hresp}]
set port_registers {}
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -flat] [get_fanin -to $port_outputs -startpoints_only -flat]] {
    if {[$pin instance] ne "NULL" && [get_full_name [$pin instance]] ne ""} {
        dict set port_registers [get_full_name [$pin instance]] 1
    }
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set cells {}
    set macros {}
    set ports {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set value [latency $pin]
        if {$value eq ""} continue
        set inst [$pin instance]
        if {[string match sky130_sram_* [get_property $inst ref_name]]} {
            lappend macros $value
        } else {
            lappend cells $value
            if {[dict exists $port_registers [get_full_name $inst]]} {
                lappend ports [list $value [get_full_name $inst]]
            }
        }
    }

    # insertion delay and skew at the registers and at the macros
    if {[llength $cells] == 0} {
        lappend missing "insertion delay of $name"
        continue
    }
    lassign [spread $cells] low mean high skew
    puts $out [format "\n%s: %d registers, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $name [llength $cells] $low $high $mean $skew]
    if {[llength $macros] > 0} {
        lassign [spread $macros] macro_low macro_mean macro_high
        puts $out [format "%s: %d macro clock pins, insertion %.3f to %.3f ns, %+.3f ns from the register mean" \
            $name [llength $macros] $macro_low $macro_high [expr {$macro_mean - $mean}]]
    }

    # registers on port paths against the mean that the port delays count from
    if {[llength $ports] == 0} {
        if {$name ne "clk" && $name ne "hclk"} continue
        lappend missing "port registers of $name"
        continue
    }
    set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $ports {
        list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1] [lindex $entry 0]
    }]] 0]
    set bound [expr {max(0.02 * $period, 0.300)}]
    puts $out [format "%s: %d port registers, farthest %.3f ns from the mean (%s at %.3f ns), bound %.3f ns: %s" \
        $name [llength $ports] [lindex $worst 0] [lindex $worst 1] [lindex $worst 2] $bound \
        [expr {[lindex $worst 0] <= $bound ? "within" : "OVER"}]]

    # the pose output registers, whose branch the tree must not delay past the mean
    set pose [lmap entry $ports {
        if {[string match u_pose_out.* [lindex $entry 1]]} {lindex $entry 0} else continue
    }]
    if {[llength $pose] > 0} {
        lassign [spread $pose] pose_low pose_mean pose_high
        puts $out [format "%s: %d pose output registers, insertion %.3f to %.3f ns, latest %+.3f ns from the register mean" \
            $name [llength $pose] $pose_low $pose_high [expr {$pose_high - $mean}]]
    } elseif {$name eq "clk"} {
        lappend missing "pose output registers of clk"
    }

    # skew as the timer counts it between launch and capture
    sta::with_output_to_variable text {report_clock_skew -setup -clock $name -digits 3}
    if {![regexp {setup skew} $text]} {
        lappend missing "timer skew of $name"
        continue
    }
    puts $out [string trim $text]
}

close $out
foreach section $missing {
    puts "clock report: no $section"
}
exit [expr {[llength $missing] > 0}]
