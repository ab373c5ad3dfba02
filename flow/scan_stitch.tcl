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

# bands of 40 um crossed in turn, from the south or from the north
proc serpentine {flops northward} {
    set keyed {}
    foreach inst $flops {
        lassign [location $inst] x y
        set band [expr {int($y / 40.0)}]
        lappend keyed [list [expr {$northward ? $band : -$band}] [expr {$band % 2 ? -$x : $x}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# up the west half of a strip and down its east half, so that the chain leaves the south
# edge and comes back to it
proc loop {flops} {
    set sorted [lmap entry [lsort -real -index 0 [lmap inst $flops {list [lindex [location $inst] 0] $inst}]] {lindex $entry 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] 1] [serpentine [lrange $sorted $half end] 0]]
}

proc first_stage {inst} {
    return [string match *sync.stage1* [$inst getName]]
}

proc pin_location {name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc nearest {flops x y taken} {
    set best ""
    set best_distance 1e12
    foreach inst $flops {
        if {[dict exists $taken $inst]} continue
        lassign [location $inst] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# scan flip-flops by domain
set core {}
set host {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        error "scan: [$inst getName] is a falling-edge flip-flop, which the chain order does not provide for"
    }
    switch [clock_source $clock_pin] {
        clk {lappend core $inst}
        hclk {lappend host $inst}
        default {error "scan: [$inst getName] is clocked by neither clk nor hclk"}
    }
}

# each chain begins and ends at the flip-flops nearest its own scan pins, so that its
# scan-out path stays short; a tail is never a synchronizer's first stage, which would
# then get a second reader
set taken [dict create]
set heads {}
set tails {}
for {set chain 0} {$chain < 8} {incr chain} {
    set domain [expr {$chain < 7 ? $core : $host}]
    set head [nearest $domain {*}[pin_location "scan_in\[$chain\]"] $taken]
    dict set taken $head 1
    set candidates [lmap inst $domain {if {[first_stage $inst]} continue; set inst}]
    set tail [nearest $candidates {*}[pin_location "scan_out\[$chain\]"] $taken]
    dict set taken $tail 1
    lappend heads $head
    lappend tails $tail
}

# between them, chains 0 to 6 take the core domain in seven strips of equal count, west to east
set rest [lmap inst $core {if {[dict exists $taken $inst]} continue; set inst}]
set rest [lmap entry [lsort -real -index 0 [lmap inst $rest {list [lindex [location $inst] 0] $inst}]] {lindex $entry 1}]
set size [expr {([llength $rest] + 6) / 7}]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
    lappend chains [concat [lindex $heads $chain] [loop [lrange $rest [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]] [lindex $tails $chain]]
}
set rest [lmap inst $host {if {[dict exists $taken $inst]} continue; set inst}]
lappend chains [concat [lindex $heads 7] [loop $rest] [lindex $tails 7]]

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
    set flops [lindex $chains $chain]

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

    lassign [pin_location "scan_in\[$chain\]"] in_x in_y
    lassign [pin_location "scan_out\[$chain\]"] out_x out_y
    lassign [location [lindex $flops 0]] head_x head_y
    lassign [location [lindex $flops end]] tail_x tail_y
    puts [format "scan: chain %d has %d flip-flops, the first %.0f um from scan_in, the last %.0f um from scan_out" \
        $chain [llength $flops] [expr {abs($head_x - $in_x) + abs($head_y - $in_y)}] [expr {abs($tail_x - $out_x) + abs($tail_y - $out_y)}]]
}

# the new buffers join the supplies
global_connect
