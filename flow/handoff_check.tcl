set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set library [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $::env(CORNER)]
set sdc $::env(SDC)
set table $::env(TABLE)

read_liberty $lib_dir/sky130_fd_sc_hd__$library.lib
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design kedge_pte

# setup and hold slack of every port, with and without CRPR
proc port_slacks {} {
    set slacks {}
    foreach crpr {1 0} {
        sta::set_crpr_enabled $crpr
        foreach port [concat [all_inputs] [all_outputs]] {
            dict lappend slacks [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]
        }
    }
    sta::set_crpr_enabled 1
    return $slacks
}

# unconstrained ports read INF or a huge number
proc bounded {slack} {
    expr {[string is double -strict $slack] && abs($slack) < 1e20}
}

# reference run: the project's constraints, whose port delays sign-off's procedures place once the wires are read
if {[info exists ::env(ORIGINAL)]} {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    source $sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
    set output [open $table w]
    dict for {port values} [port_slacks] {
        puts $output "$port $values"
    }
    close $output
    exit 0
}

# standalone constraints must carry every value themselves
unset -nocomplain ::env(CLK_PERIOD)
set input [open $sdc]
set text [read $input]
close $input
set failures {}
if {[regexp -line {^\s*source\s} $text]} {
    lappend failures "the constraints source another file"
}
foreach word {::env at_mean_arrival mean_clock_arrival -reference_pin} {
    if {[string first $word $text] >= 0} {
        lappend failures "the constraints use $word"
    }
}

if {[catch {sta::with_output_to_variable messages {source $sdc}} error]} {
    lappend failures "reading the constraints stopped: $error"
    set messages ""
}
foreach line [split $messages \n] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
        lappend failures "reading the constraints: $line"
    }
}

# the netlist leaves out the antenna diodes, which the parasitics still name
sta::with_output_to_variable messages {read_spef $::env(SPEF)}
set diodes {}
foreach line [split $messages \n] {
    if {[regexp {has no (?:pin|node) (\S+):DIODE\.?$} $line -> instance]} {
        dict set diodes $instance 1
    } elseif {[regexp {^\[(WARNING|ERROR)} $line]} {
        lappend failures "reading the parasitics: $line"
    }
}

set reference {}
set input [open $table]
foreach line [split [read $input] \n] {
    if {[llength $line] == 5} {
        dict set reference [lindex $line 0] [lrange $line 1 end]
    }
}
close $input

# the reference pin earns an output path a CRPR credit for the part of the tree that its launch
# register shares with the reference register, which no capture register outside the block shares,
# so the slacks must match without CRPR and may only be lower with it
set tolerance 0.0005
set exact 0.0
set credit 0.0
set compared 0
set slacks [port_slacks]
dict for {port values} $slacks {
    if {![dict exists $reference $port]} {
        lappend failures "$port is not in the reference run"
        continue
    }
    foreach check {setup hold setup hold} crpr {on on off off} value $values expected [dict get $reference $port] {
        set bounded [bounded $value]
        if {$bounded != [bounded $expected]} {
            lappend failures "$port $check slack $value with CRPR $crpr, against $expected with the project's constraints"
            continue
        }
        if {!$bounded} continue
        set difference [expr {$expected - $value}]
        if {$crpr eq "off"} {
            incr compared
            set exact [expr {max($exact, abs($difference))}]
            set bad [expr {abs($difference) > $tolerance}]
        } else {
            set credit [expr {max($credit, $difference)}]
            set bad [expr {$difference < -$tolerance}]
        }
        if {$bad} {
            lappend failures "$port $check slack $value with CRPR $crpr, against $expected with the project's constraints"
        }
    }
}
if {[dict size $reference] != [dict size $slacks]} {
    lappend failures "the reference run has [dict size $reference] ports, the netlist [dict size $slacks]"
}
if {$compared == 0} {
    lappend failures "no port has a bounded slack"
}

set name [file tail $sdc]
if {[llength $failures] > 0} {
    foreach failure [lrange $failures 0 19] {
        puts "handoff check: $name: $failure"
    }
    puts "handoff check: $name FAILED with [llength $failures] faults"
    exit 1
}
set worst_setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set worst_hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "handoff check: %s matches %d port slacks to %.4f ns without CRPR, largest CRPR credit %.3f ns, worst setup %.3f ns, hold %.3f ns, %d diodes in the parasitics only" \
    $name $compared $exact $credit $worst_setup $worst_hold [dict size $diodes]]
