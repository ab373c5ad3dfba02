# sizing by path criticality on a routed database: a multiplier for each endpoint under the target
# grows with its miss at every pass, each cell on the worst path of such an endpoint carries the sum
# of their multipliers, and the weighted cells, taken in order of arrival, get the size of their
# family that leaves the most setup slack around them without breaking hold there

proc ::size_families {} {
    set families {}
    foreach cell [get_lib_cells sky130_fd_sc_hd__ss_100C_1v60/*] {
        set name [get_name $cell]
        if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_[0-9]+$} $name -> base]} continue
        set barred 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred} {
            dict lappend families $base $name
        }
    }
    return $families
}

# free room to the right of each placed cell, since a resized cell must keep its place
proc ::row_room {} {
    set block [ord::get_db_block]
    set rows {}
    set heights {}
    set pitch [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach row [$block getRows] {
        lappend heights [lindex [$row getOrigin] 1]
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            foreach y $heights {
                if {$y >= [$box yMin] - $pitch && $y < [$box yMax]} {
                    dict lappend rows $y [list [$box xMin] [$box xMax] [$inst getName]]
                }
            }
        } else {
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
        }
    }
    set right [[$block getCoreArea] xMax]
    set room {}
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        set count [llength $cells]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $cells $i] x0 x1 name
            set next [expr {$i + 1 < $count ? [lindex $cells [expr {$i + 1}] 0] : $right}]
            dict set room $name [expr {$next - $x1}]
        }
    }
    return $room
}

proc ::master_width {name} {
    [[ord::get_db] findMaster $name] getWidth
}

proc ::local_slack {inst} {
    set worst 1e30
    set hold 1e30
    foreach pin [get_pins -of_objects $inst] {
        set direction [get_property $pin direction]
        if {$direction eq "output"} {
            set slack [get_property $pin slack_max]
            if {$slack ne "INF" && $slack < $worst} {
                set worst $slack
            }
            set early [get_property $pin slack_min]
            if {$early ne "INF" && $early < $hold} {
                set hold $early
            }
        } elseif {$direction eq "input"} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set slack [get_property $driver slack_max]
                if {$slack ne "INF" && $slack < $worst} {
                    set worst $slack
                }
            }
        }
    }
    list $worst $hold
}

proc ::weighted_sizing {target passes budget {displaced 0}} {
    set families [size_families]
    set room [row_room]
    set multipliers {}
    set changed {}
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $target -sort_by_slack]
        if {![llength $ends]} break

        # subgradient step on the multipliers, summed onto the cells of each worst path
        set weights {}
        foreach end $ends {
            set endpoint [get_full_name [$end pin]]
            set miss [expr {$target - [$end slack] * 1e9}]
            set lambda [expr {([dict exists $multipliers $endpoint] ? [dict get $multipliers $endpoint] : 0.0) + $miss}]
            dict set multipliers $endpoint $lambda
            foreach point [$end points] {
                set pin [$point pin]
                if {[get_property $pin direction] ne "output"} continue
                set inst [$pin instance]
                if {$inst eq "NULL" || [get_full_name $inst] eq ""} continue
                set name [get_full_name $inst]
                set weight [expr {[dict exists $weights $name] ? [dict get $weights $name] : 0.0}]
                dict set weights $name [expr {$weight + $lambda}]
            }
        }

        # registers, clock cells and ties keep their size
        set order {}
        dict for {name weight} $weights {
            set inst [get_cells $name]
            set master [get_property $inst ref_name]
            if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_[0-9]+$} $master -> base]} continue
            if {[regexp {^sky130_fd_sc_hd__(sdf|df|dl|clk|conb|sdlclkp)} $master]} continue
            if {![dict exists $families $base] || [llength [dict get $families $base]] < 2} continue
            set arrival 0
            foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
                foreach property {arrival_max_rise arrival_max_fall} {
                    set value [get_property $pin $property]
                    if {$value ne "" && $value ne "INF" && $value > $arrival} {
                        set arrival $value
                    }
                }
            }
            lappend order [list $arrival $name $weight]
        }

        set sized 0
        foreach entry [lsort -real -index 0 $order] {
            if {[dict size $changed] >= $budget} break
            lassign $entry arrival name weight
            set inst [get_cells $name]
            set master [get_property $inst ref_name]
            regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_[0-9]+$} $master -> base
            # a cell that must move to grow is allowed only within the given count
            set fits [expr {[master_width $master] + [dict get $room $name]}]
            if {$displaced > 0} {
                set fits 1e12
            }
            lassign [local_slack $inst] best hold
            set floor [expr {min(0.0, $hold)}]
            set choice $master
            foreach candidate [dict get $families $base] {
                if {$candidate eq $master || [master_width $candidate] > $fits} continue
                replace_cell $inst $candidate
                lassign [local_slack $inst] slack early
                if {$slack > $best + 0.001 && $early >= $floor} {
                    set best $slack
                    set choice $candidate
                }
            }
            if {$choice ne [get_property $inst ref_name]} {
                replace_cell $inst $choice
            }
            if {$choice ne $master} {
                if {[master_width $choice] > [master_width $master] + [dict get $room $name]} {
                    incr displaced -1
                }
                dict set room $name [expr {max(0, [master_width $master] + [dict get $room $name] - [master_width $choice])}]
                dict set changed $name $choice
                incr sized
            }
        }
        puts "sizing pass $pass: [llength $ends] endpoints under $target ns, [dict size $weights] weighted cells,\
            $sized resized, setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns,\
            tns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns"
    }
    return [dict size $changed]
}
