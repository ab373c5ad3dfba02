set block [ord::get_db_block]
set db [ord::get_db]

# the clock port behind a pin, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
    return ""
}

proc location {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# bands of 40 um from south to north, each crossed in turn
proc serpentine {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [location $inst] x y
        set band [expr {int($y / 40.0)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# scan flip-flops by domain, with falling-edge ones first in their chain
set core {}
set host {}
set falling {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
        lappend falling $inst
    }
    switch [clock_source $clock_pin] {
        clk {lappend core $inst}
        hclk {lappend host $inst}
        default {error "scan: [$inst getName] is clocked by neither clk nor hclk"}
    }
}

# chains 0 to 6 take the core domain in seven strips of equal count, west to east
set chains {}
set core [lmap entry [lsort -real -index 0 [lmap inst $core {list [lindex [location $inst] 0] $inst}]] {lindex $entry 1}]
set size [expr {([llength $core] + 6) / 7}]
for {set chain 0} {$chain < 7} {incr chain} {
    lappend chains [serpentine [lrange $core [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]]
}
lappend chains [serpentine $host]

proc first_stage {inst} {
    return [string match *sync.stage1* [$inst getName]]
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    return [expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL"}]
}

# remove the tie cell, and any buffers after it, that held a scan output low
proc drop_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        $iterm disconnect
        set outputs 0
        set inputs {}
        foreach other [$inst getITerms] {
            if {![signal_net $other]} continue
            if {[$other isOutputSignal]} {
                incr outputs
            } else {
                lappend inputs [$other getNet]
            }
        }
        if {$outputs == 0} {
            odb::dbInst_destroy $inst
            foreach upstream $inputs {
                if {[llength [$upstream getITerms]] == 1} {
                    drop_driver $upstream
                }
            }
        }
    }
}

for {set chain 0} {$chain < 8} {incr chain} {
    set early {}
    set late {}
    foreach inst [lindex $chains $chain] {
        if {$inst in $falling} {
            lappend early $inst
        } else {
            lappend late $inst
        }
    }
    set flops [concat $early $late]

    # a chain that ended on a synchronizer's first stage would give that stage a second reader
    if {[first_stage [lindex $flops end]]} {
        set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
    }

    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$port_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port_in connect $net
    }
    foreach inst $flops {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName].scan_q"]
            $q connect $net
        }
    }

    # the output was tied low until now, and a buffer beside the last flip-flop drives it
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    drop_driver $out_net
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED

    puts "scan: chain $chain has [llength $flops] flip-flops"
}

# the new buffers join the supplies
global_connect
