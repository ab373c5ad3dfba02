set base $::env(BASE_RESULTS)
set out $::env(ECO_RESULTS)
set step $::env(STEP)
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc eco_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the database"
    }
    return $net
}

proc eco_find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no cell $name in the libraries"
    }
    return $master
}

# where a net is driven from: its driving cell, or its port
proc eco_driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [eco_center [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    error "eco: net [$net getName] has no driver"
}

proc eco_sinks {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    $iterm connect $net
}

proc eco_touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

if {$step eq "logic"} {
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty $::env(SRAM_LIB)
    read_db $base/6_final.odb
    source $::env(PATCH)
    set block [ord::get_db_block]
    set ::touched {}

    # the clock tree as routed, at ss with its extracted wires: every register leaf net of clk on
    # each branch, ungated or behind one of the tree's clock gates, with its registers and their
    # arrivals. A net that feeds a clock gate is no leaf.
    read_spef $base/eco_slow.spef
    set ::clock_tree_built 1
    source $::env(PROJECT_DIR)/constraints/kedge_pte_func.sdc
    set_propagated_clock [all_clocks]
    set ::gate_feeds {}
    set ::leaf_sinks {}
    set ::leaf_branch {}
    set ::leaf_used {}
    set ::register_branch {}
    set todo [list [list [$block findNet clk] 0 ungated]]
    while {[llength $todo] > 0} {
        lassign [lindex $todo 0] net inverted branch
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set type [[$inst getMaster] getName]
            if {[$inst findITerm GATE] ne "NULL"} {
                dict set ::gate_feeds [$net getName] 1
                set output [$inst findITerm GCLK]
                if {$pin eq "CLK" && $output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend todo [list [$output getNet] $inverted [$inst getName]]
                }
                continue
            }
            if {$pin eq "CLK" && [regexp {__(sdf|df)[a-z]*_[0-9]+$} $type] && !$inverted} {
                set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
                if {$arrival eq "" || $arrival eq "INF"} continue
                dict lappend ::leaf_sinks [$net getName] [list [eco_center $inst] $arrival]
                dict set ::leaf_branch [$net getName] $branch
                dict set ::register_branch [$inst getName] $branch
                continue
            }
            if {![regexp {__(clk)?(buf|inv)(lp)?_[0-9]+$} $type -> clock kind]} continue
            set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend todo [list [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}] $branch]
            }
        }
    }
    foreach name [dict keys $::gate_feeds] {
        dict unset ::leaf_sinks $name
    }
    set ::latest_arrival 0.0
    dict for {net sinks} $::leaf_sinks {
        foreach sink $sinks {
            set ::latest_arrival [expr {max($::latest_arrival, [lindex $sink 1])}]
        }
    }
    puts "eco clock: [dict size $::leaf_sinks] register leaf nets of clk"

    # fill goes back after routing, and every cell of stepping C keeps its place
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }

    # positions of the new cells and registers: each at the mean of what it connects to, with
    # the old nets and registers held where they are, so that a new path runs straight from its
    # sources to its register
    set fixed {}
    set links {}
    proc eco_ref_node {ref} {
        if {[dict exists $ref cell]} {
            return [dict get $ref cell]
        }
        if {[dict exists $ref register]} {
            return [dict get $ref register]
        }
        return ""
    }
    proc eco_ref_points {ref} {
        set points {}
        foreach key {old old_inverted} {
            if {[dict exists $ref $key]} {
                foreach name [dict get $ref $key] {
                    lappend points [eco_driver_point [eco_find_net $name]]
                }
            }
        }
        return $points
    }
    proc eco_add_link {node ref} {
        set other [eco_ref_node $ref]
        if {$other ne ""} {
            dict lappend ::links $node $other
            dict lappend ::links $other $node
        } else {
            foreach point [eco_ref_points $ref] {
                dict lappend ::fixed $node $point
            }
        }
    }
    set ::q_keys {}
    foreach register $eco_registers {
        dict set ::q_keys [dict get $register key] 1
    }
    foreach cell $eco_cells {
        dict for {pin ref} [dict get $cell inputs] {
            eco_add_link [dict get $cell name] $ref
        }
    }
    foreach register $eco_registers {
        eco_add_link [dict get $register key] [dict get $register data]
    }
    foreach change $eco_connects {
        set register [$block findInst [dict get $change register]]
        dict lappend fixed [eco_ref_node [dict get $change data]] [eco_center $register]
    }

    set nodes [lsort -unique [concat [dict keys $fixed] [dict keys $links]]]
    set die [$block getDieArea]
    set position {}
    foreach node $nodes {
        dict set position $node [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
    }
    for {set round 0} {$round < 50} {incr round} {
        foreach node $nodes {
            set points {}
            if {[dict exists $fixed $node]} {
                set points [dict get $fixed $node]
            }
            if {[dict exists $links $node]} {
                foreach other [dict get $links $node] {
                    lappend points [dict get $position $other]
                }
            }
            if {[llength $points] == 0} continue
            set x 0
            set y 0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set position $node [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
    }

    # nets of the change: an old net nearest to its reader where the netlists give a choice
    set made {}
    proc eco_resolve {ref reader} {
        global made position block
        if {[dict exists $ref cell]} {
            return [eco_find_net "[dict get $ref cell]_net"]
        }
        if {[dict exists $ref register]} {
            return [eco_find_net [dict get $::q_nets [dict get $ref register]]]
        }
        if {[dict exists $ref constant]} {
            set name "eco_c1_tie_[dict size $made]"
            set tie [odb::dbInst_create $block [eco_find_master sky130_fd_sc_hd__conb_1] $name]
            set net [odb::dbNet_create $block "${name}_net"]
            eco_connect $tie [expr {[dict get $ref constant] ? "HI" : "LO"}] $net
            $tie setLocation {*}[dict get $position $reader]
            $tie setPlacementStatus PLACED
            dict set made $name $tie
            return $net
        }
        set key [expr {[dict exists $ref old] ? "old" : "old_inverted"}]
        set best ""
        foreach name [dict get $ref $key] {
            set net [eco_find_net $name]
            set gap [eco_distance [eco_driver_point $net] [dict get $position $reader]]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $net]
            }
        }
        set net [lindex $best 1]
        eco_touch $net
        if {$key eq "old"} {
            return $net
        }
        set name "eco_c1_inv_[dict size $made]"
        set inverter [odb::dbInst_create $block [eco_find_master sky130_fd_sc_hd__inv_2] $name]
        set inverted [odb::dbNet_create $block "${name}_net"]
        eco_connect $inverter A $net
        eco_connect $inverter Y $inverted
        $inverter setLocation {*}[dict get $position $reader]
        $inverter setPlacementStatus PLACED
        dict set made $name $inverter
        return $inverted
    }

    # new registers, as scan flip-flops of the type of their nearest neighbour with the same reset
    set ::q_nets {}
    set escaped {}
    foreach register $eco_registers {
        # names as the netlist reader stores them, with the bit select escaped
        dict set register q_net [string map {[ \\[ ] \\]} [dict get $register q_net]]
        dict set register name [string map {[ \\[ ] \\]} [dict get $register name]]
        lappend escaped $register
        dict set ::q_nets [dict get $register key] [dict get $register q_net]
        odb::dbNet_create $block [dict get $register q_net]
    }
    set eco_registers $escaped
    set scan_types {}
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getName]
        if {[regexp {__sdf([rs])tp_[0-9]+$} $type -> kind]} {
            dict lappend scan_types $kind [list [eco_center $inst] $type]
        }
    }
    foreach cell $eco_cells {
        set name [dict get $cell name]
        set inst [odb::dbInst_create $block [eco_find_master [dict get $cell master]] $name]
        set net [odb::dbNet_create $block "${name}_net"]
        eco_connect $inst [dict get $cell output] $net
        $inst setLocation {*}[dict get $position [dict get $cell name]]
        $inst setPlacementStatus PLACED
        dict set made $name $inst
    }
    set new_registers {}
    foreach register $eco_registers {
        set key [dict get $register key]
        set kind [expr {[dict get $register reset_pin] eq "SET_B" ? "s" : "r"}]
        set best ""
        foreach candidate [dict get $scan_types $kind] {
            set gap [eco_distance [lindex $candidate 0] [dict get $position $key]]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap [lindex $candidate 1]]
            }
        }
        set inst [odb::dbInst_create $block [eco_find_master [lindex $best 1]] [dict get $register name]]
        eco_connect $inst Q [eco_find_net [dict get $register q_net]]
        $inst setLocation {*}[dict get $position $key]
        $inst setPlacementStatus PLACED
        dict set made [dict get $register name] $inst
        dict set new_registers [dict get $register name] $register
    }
    foreach cell $eco_cells {
        set inst [$block findInst [dict get $cell name]]
        dict for {pin ref} [dict get $cell inputs] {
            eco_connect $inst $pin [eco_resolve $ref [dict get $cell name]]
        }
    }
    foreach register $eco_registers {
        set inst [$block findInst [dict get $register name]]
        eco_connect $inst D [eco_resolve [dict get $register data] [dict get $register key]]
    }

    # the changed registers take their new next state, and what drove the old one goes if it has
    # no other reader
    set loose {}
    foreach change $eco_connects {
        set register [$block findInst [dict get $change register]]
        if {$register eq "NULL"} {
            error "eco: no register [dict get $change register]"
        }
        set data [$register findITerm D]
        lappend loose [[$data getNet] getName]
        eco_touch [$data getNet]
        $data disconnect
        $data connect [eco_resolve [dict get $change data] [eco_ref_node [dict get $change data]]]
    }
    set removed {}
    while {[llength $loose] > 0} {
        set net [$block findNet [lindex $loose 0]]
        set loose [lrange $loose 1 end]
        if {$net eq "NULL" || [eco_sinks $net] > 0} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock] || [dict exists $made [$driver getName]]} continue
        if {[$driver findITerm CLK] ne "NULL" || [$driver findITerm GATE] ne "NULL" || [$driver isDoNotTouch]} continue
        set unloaded 1
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco_sinks [$iterm getNet]] > 0} {
                set unloaded 0
            }
        }
        if {!$unloaded} continue
        set inputs {}
        set outputs {}
        foreach iterm [$driver getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                lappend inputs $pin_net
            } else {
                lappend outputs $pin_net
            }
        }
        lappend removed [list [$driver getName] [[$driver getMaster] getName]]
        odb::dbInst_destroy $driver
        foreach pin_net $outputs {
            dict unset ::touched [$pin_net getName]
            if {[llength [$pin_net getITerms]] == 0 && [llength [$pin_net getBTerms]] == 0} {
                odb::dbNet_destroy $pin_net
            }
        }
        foreach pin_net $inputs {
            eco_touch $pin_net
            lappend loose [$pin_net getName]
        }
    }

    # a new flip-flop goes into the nearest core chain ahead of a scan flip-flop on an ungated clk
    # leaf, whose clock and scan-enable nets it shares, so that the new link has no skew
    set ungated {}
    foreach name $eco_ungated_clock {
        dict set ungated $name 1
    }
    # the port that a clock net comes from, through buffers, inverters and clock gates
    set ::clock_roots {}
    proc eco_clock_root {net} {
        set name [$net getName]
        if {[dict exists $::clock_roots $name]} {
            return [dict get $::clock_roots $name]
        }
        set root ""
        foreach bterm [$net getBTerms] {
            set root [$bterm getName]
        }
        if {$root eq ""} {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                foreach pin {A CLK} {
                    set input [$inst findITerm $pin]
                    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                        set root [eco_clock_root [$input getNet]]
                        break
                    }
                }
            }
        }
        dict set ::clock_roots $name $root
        return $root
    }

    set successors {}
    foreach inst [$block getInsts] {
        set scan_data [$inst findITerm SCD]
        set clock [$inst findITerm CLK]
        if {$scan_data eq "NULL" || $clock eq "NULL" || [dict exists $made [$inst getName]]} continue
        if {[$clock getNet] eq "NULL" || [eco_clock_root [$clock getNet]] ne "clk"} continue
        set free [dict exists $ungated [[$clock getNet] getName]]
        # the host crossing and the reset synchronizer keep their chain ends as they are
        if {[string match u_cdc.* [$inst getName]] || [string match u_core_reset.* [$inst getName]]} continue
        set link [$scan_data getNet]
        if {$link eq "NULL"} continue
        set from ""
        foreach iterm [$link getITerms] {
            if {[$iterm isOutputSignal]} {
                set from [$iterm getInst]
            }
        }
        if {$from eq "" || ![regexp {__(sdf[rsx]tp|buf|dlygate|clkdlybuf|dlymetal)} [[$from getMaster] getName]]} continue
        if {[string match u_cdc.* [$from getName]] || [string match u_core_reset.* [$from getName]]} continue
        if {[$from findITerm CLK] ne "NULL" && [eco_clock_root [[$from findITerm CLK] getNet]] ne "clk"} continue
        lappend successors [list [eco_center $inst] $inst $free]
    }
    set taken {}
    proc eco_stitch {inst point ungated_only} {
        global successors taken
        set best ""
        foreach successor $successors {
            lassign $successor place next free
            if {[dict exists $taken [$next getName]] || ($ungated_only && !$free)} continue
            set gap [eco_distance $place $point]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $next]
            }
        }
        if {$best eq ""} {
            error "eco: no scan link left for [$inst getName]"
        }
        set next [lindex $best 1]
        dict set taken [$next getName] 1
        set scan_data [$next findITerm SCD]
        set link [$scan_data getNet]
        eco_touch $link
        $scan_data disconnect
        $scan_data connect [[$inst findITerm Q] getNet]
        eco_connect $inst SCD $link
        eco_connect $inst SCE [[$next findITerm SCE] getNet]
        eco_touch [[$next findITerm SCE] getNet]
        if {$ungated_only} {
            eco_connect $inst CLK [[$next findITerm CLK] getNet]
            eco_touch [[$next findITerm CLK] getNet]
        }
        return [$next getName]
    }
    proc eco_nearest_net {names point} {
        set best ""
        foreach name $names {
            set net [eco_find_net $name]
            set gap [eco_distance [eco_driver_point $net] $point]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $net]
            }
        }
        eco_touch [lindex $best 1]
        return [lindex $best 1]
    }
    set links_made {}
    dict for {name register} $new_registers {
        set inst [$block findInst $name]
        set point [eco_center $inst]
        set required {}
        foreach clock [dict get $register clock] {
            dict set required $clock 1
        }
        lappend links_made [list $name [eco_stitch $inst $point 1]]
        if {![dict exists $required [[[$inst findITerm CLK] getNet] getName]]} {
            error "eco: $name took a clock leaf off the branch that its RTL gives it"
        }
        eco_connect $inst [dict get $register reset_pin] [eco_nearest_net [dict get $register reset] $point]
    }

    # A spare flip-flop takes the register leaf net of clk nearest its cluster, on whatever branch,
    # and the cluster moves toward that leaf's nearest register by SPARE_SHIFT at most, so that the
    # grid's spacing holds. The clusters of the late-change units take an ungated leaf, since a
    # spare behind a clock gate stands only for a register whose load implies the gate's enable.
    # each further spare on a leaf weighs as SPARE_SHARE_UM of distance, so that leaves are shared
    # only where registers are sparse, and a leaf within SPARE_LATE_NS of the latest register
    # arrival weighs 1 um for each ps it lies inside that band, since a spare's wire there would
    # lengthen the tree's latest leaf
    proc eco_spare_leaf {point branch {centre ""}} {
        set best ""
        set reach [um $::env(SPARE_GROUP_REACH)]
        set penalty [um $::env(SPARE_SHARE_UM)]
        set late [expr {$::latest_arrival - $::env(SPARE_LATE_NS)}]
        dict for {net sinks} $::leaf_sinks {
            if {$branch ne "" && [dict get $::leaf_branch $net] ne $branch} continue
            set uses [expr {[dict exists $::leaf_used $net] ? [dict get $::leaf_used $net] : 0}]
            foreach sink $sinks {
                lassign $sink place arrival
                if {$centre ne "" && [eco_distance $place $centre] > $reach} continue
                set gap [eco_distance $place $point]
                set cost [expr {$gap + $uses * $penalty + max(0.0, $arrival - $late) * [um 1000]}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $net $place $arrival]
                }
            }
        }
        if {$best eq "" && $centre ne ""} {
            return [eco_spare_leaf $centre $branch]
        }
        dict incr ::leaf_used [lindex $best 1]
        return [lrange $best 1 end]
    }
    # a grid cluster moves by SPARE_SHIFT at most, and a cluster that serves a register group goes
    # beside the register of the group's branch nearest to it among those within SPARE_GROUP_REACH
    # of the group's centre
    proc eco_spare_place {point centre branch} {
        if {$centre eq ""} {
            lassign [eco_spare_leaf $point ""] net place arrival
            # where registers are sparse the cluster goes on until its clock wire is
            # SPARE_CLOCK_WIRE long, since a longer one breaks the leaf's clock-pin slew
            set gap [eco_distance $place $point]
            set limit [expr {max([um $::env(SPARE_SHIFT)], $gap - [um $::env(SPARE_CLOCK_WIRE)])}]
            set from $point
        } else {
            lassign [eco_spare_leaf $point $branch $centre] net place arrival
            set limit [um $::env(SPARE_GROUP_REACH)]
            set from $centre
        }
        set gap [eco_distance $place $from]
        set fraction [expr {$gap > $limit ? double($limit) / $gap : 1.0}]
        while 1 {
            set x [expr {round([lindex $from 0] + $fraction * ([lindex $place 0] - [lindex $from 0]))}]
            set y [expr {round([lindex $from 1] + $fraction * ([lindex $place 1] - [lindex $from 1]))}]
            # a grid cluster keeps a grid neighbour within SPARE_NEIGHBOUR of where it goes
            if {$centre ne "" || $fraction <= 0.0} break
            set nearest ""
            foreach other $::grid_points {
                if {$other eq $point} continue
                set gap_other [eco_distance $other [list $x $y]]
                if {$nearest eq "" || $gap_other < $nearest} {
                    set nearest $gap_other
                }
            }
            if {$nearest eq "" || $nearest <= [um $::env(SPARE_NEIGHBOUR)]} break
            set fraction [expr {max(0.0, $fraction - 0.1)}]
        }
        return [list $x $y $net $arrival]
    }

    # spare clusters on a grid over the logic region, clear of the macros and the keep-out
    set core [$block getCoreArea]
    set pitch [um $::env(SPARE_PITCH)]
    set keep_clear {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keep_clear [list [expr {[$box xMin] - [um 15]}] [expr {[$box yMin] - [um 15]}] \
                [expr {[$box xMax] + [um 15]}] [expr {[$box yMax] + [um 15]}]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend keep_clear [list [expr {[$box xMin] - [um 15]}] [expr {[$box yMin] - [um 15]}] \
            [expr {[$box xMax] + [um 15]}] [expr {[$box yMax] + [um 15]}]]
    }
    set regions {}
    foreach region [$block getRegions] {
        if {[$region getRegionType] ne "EXCLUSIVE"} continue
        foreach box [$region getBoundaries] {
            lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
        }
    }
    set mix {
        inv_a sky130_fd_sc_hd__inv_2 {A}
        inv_b sky130_fd_sc_hd__inv_2 {A}
        nand2 sky130_fd_sc_hd__nand2_1 {A B}
        nor2 sky130_fd_sc_hd__nor2_1 {A B}
        ao21 sky130_fd_sc_hd__a21o_1 {A1 A2 B1}
        mux2 sky130_fd_sc_hd__mux2_1 {A0 A1 S}
        buf sky130_fd_sc_hd__buf_2 {A}
    }
    set x_count [expr {int(ceil(double([$core dx]) / $pitch))}]
    set y_count [expr {int(ceil(double([$core dy]) / $pitch))}]
    set x_step [expr {[$core dx] / $x_count}]
    set y_step [expr {[$core dy] / $y_count}]
    set sites {}
    set ::grid_points {}
    for {set row 0} {$row < $y_count} {incr row} {
        for {set column 0} {$column < $x_count} {incr column} {
            set x [expr {[$core xMin] + $x_step / 2 + $column * $x_step}]
            set y [expr {[$core yMin] + $y_step / 2 + $row * $y_step}]
            set clear 1
            foreach box $keep_clear {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set clear 0
                }
            }
            if {$clear} {
                lappend sites [list "spare_${row}_${column}" [list $x $y] "" ""]
                lappend ::grid_points [list $x $y]
            }
        }
    }

    # register groups of the units where late changes land most often: their flip-flops binned
    # on a grid of SPARE_GROUP_BIN from the die's origin, each bin of SPARE_GROUP_COUNT or more. The
    # nearest grid cluster within SPARE_GROUP_MOVE beyond the reach serves a group. It goes beside
    # the register of the group's branch nearest the group's centre, and that branch is the ungated
    # one wherever the group holds an ungated register, since only an ungated spare may stand for
    # any register. A grid cluster moved that far still has its other neighbours at the pitch. A
    # group whose nearest grid cluster already serves another, or stands further, gets a cluster of
    # its own in the rows after the grid's.
    set bin [um $::env(SPARE_GROUP_BIN)]
    set reach [um $::env(SPARE_GROUP_REACH)]
    set move [um $::env(SPARE_GROUP_MOVE)]
    set served {}
    set group_sites {}
    foreach unit $::env(SPARE_GROUP_UNITS) {
        set bins {}
        foreach inst [$block getInsts] {
            if {![string match "$unit.*" [$inst getName]]} continue
            if {![regexp {__(sdf|df)[a-z]*_[0-9]+$} [[$inst getMaster] getName]]} continue
            lassign [$inst getLocation] x y
            set branch [expr {[dict exists $::register_branch [$inst getName]] ? [dict get $::register_branch [$inst getName]] : ""}]
            dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] [list $x $y $branch]
        }
        dict for {key points} $bins {
            if {[llength $points] < $::env(SPARE_GROUP_COUNT)} continue
            set x 0
            set y 0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            set cx [expr {$x / [llength $points]}]
            set cy [expr {$y / [llength $points]}]
            # the ungated branch where the group holds an ungated register, else its most common
            set counts {}
            foreach point $points {
                dict incr counts [lindex $point 2]
            }
            dict unset counts ""
            set branch [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
            if {[dict exists $counts ungated]} {
                set branch ungated
            }
            set best ""
            set index 0
            foreach site $sites {
                lassign [lindex $site 1] x y
                set gap [expr {hypot($x - $cx, $y - $cy)}]
                if {$best eq "" || $gap < [lindex $best 0]} {
                    set best [list $gap $index]
                }
                incr index
            }
            lassign $best gap index
            set prefix [lindex $sites $index 0]
            if {$gap <= $reach + $move && ![dict exists $served $index]} {
                lset sites $index 2 [list $cx $cy]
                lset sites $index 3 $branch
                dict set served $index 1
                puts "eco spares: $unit group at bin $key ([llength $points] registers) served by $prefix on the $branch branch, [format %.1f [expr {$gap / 1000.0}]] um from its centre"
            } else {
                set prefix "spare_[expr {$y_count + [llength $group_sites] / $x_count}]_[expr {[llength $group_sites] % $x_count}]"
                lappend group_sites [list $prefix [list $cx $cy] [list $cx $cy] $branch]
                puts "eco spares: $unit group at bin $key ([llength $points] registers) gets $prefix on the $branch branch"
            }
        }
    }

    set clusters 0
    set spares {}
    set ::spare_clocks {}
    # the clusters that serve a group pick their leaves first
    set ordered {}
    foreach site [concat $sites $group_sites] {
        if {[lindex $site 2] ne ""} {
            lappend ordered $site
        }
    }
    foreach site $sites {
        if {[lindex $site 2] eq ""} {
            lappend ordered $site
        }
    }
    foreach site $ordered {
        lassign $site prefix point centre branch
        lassign [eco_spare_place $point $centre $branch] x y leaf arrival
        set group ""
        foreach region $regions {
            lassign $region x0 y0 x1 y1 region_group
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set group $region_group
            }
        }
        set cells {}
        set tie [odb::dbInst_create $block [eco_find_master sky130_fd_sc_hd__conb_1] "${prefix}_tie"]
        set low [odb::dbNet_create $block "${prefix}_low"]
        eco_connect $tie LO $low
        lappend cells $tie
        foreach {label type pins} $mix {
            set inst [odb::dbInst_create $block [eco_find_master $type] "${prefix}_$label"]
            foreach pin $pins {
                eco_connect $inst $pin $low
            }
            lappend cells $inst
        }
        set flop [odb::dbInst_create $block [eco_find_master sky130_fd_sc_hd__sdfrtp_1] "${prefix}_flop"]
        eco_connect $flop D $low
        eco_connect $flop Q [odb::dbNet_create $block "${prefix}_q"]
        lappend cells $flop
        foreach inst $cells {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {$group ne ""} {
                $group addInst $inst
            }
            dict set made [$inst getName] $inst
            lappend spares $inst
        }
        lappend links_made [list [$flop getName] [eco_stitch $flop [list $x $y] 0]]
        set net [eco_find_net $leaf]
        eco_connect $flop CLK $net
        eco_touch $net
        lappend ::spare_clocks [format "%s %s %s %.3f" [$flop getName] $leaf [dict get $::leaf_branch $leaf] $arrival]
        eco_connect $flop RESET_B [eco_nearest_net $eco_core_reset [list $x $y]]
        incr clusters
    }

    # legalize the new cells only, with every cell of stepping C locked where it stands
    source $::env(PROJECT_DIR)/flow/regions.tcl
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    foreach inst [$block getInsts] {
        if {![dict exists $made [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach inst $spares {
        $inst setDoNotTouch 1
    }
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
            incr moved
        }
    }
    foreach inst [dict values $made] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                eco_touch $net
            }
        }
    }

    set report [open $out/eco_c1_logic.txt w]
    puts $report "cells added: [dict size $made] ([expr {[dict size $made] - [llength $spares]}] of the change,\
        [llength $spares] spare in $clusters clusters)"
    puts $report "cells removed: [llength $removed]"
    puts $report "cells moved: $moved"
    puts $report "nets touched: [dict size $::touched]"
    foreach cell $removed {
        puts $report "removed: [join $cell { }]"
    }
    foreach link $links_made {
        puts $report "scan link: [join $link { ahead of }]"
    }
    foreach line $::spare_clocks {
        puts $report "spare clock: $line"
    }
    close $report
    set names [open $out/eco_c1_cells.txt w]
    puts $names [join [dict keys $before] \n]
    close $names
    set names [open $out/eco_c1_touched.txt w]
    puts $names [join [dict keys $::touched] \n]
    close $names
    puts "eco logic: [dict size $made] cells added, [llength $removed] removed, $moved moved,\
        [dict size $::touched] nets touched, $clusters spare clusters"
    if {$moved > 0} {
        error "eco: $moved cells of stepping C moved"
    }
    write_db $out/1_logic.odb
    exit
}

if {$step ne "route"} {
    error "eco: STEP must be logic or route"
}

# repair on the touched nets alone, then the changed nets routed again
define_corners slow fast
read_liberty -corner slow $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $::env(SRAM_LIB)
read_db $out/1_logic.odb
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met1-met4
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_DIR)/flow/regions.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set ::touched {}
set names [open $out/eco_c1_touched.txt]
foreach name [split [string trim [read $names]] \n] {
    dict set ::touched $name 1
}
close $names
set ::c_cells {}
set names [open $out/eco_c1_cells.txt]
foreach name [split [string trim [read $names]] \n] {
    dict set ::c_cells $name 1
}
close $names

# the flow's constraints leave scan_en free, so that the new scan links are timed and repaired too
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/kedge_pte_flow.sdc
set_propagated_clock [all_clocks]

proc eco_report {label} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
    puts "eco $label: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns,\
        slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
}

# nets whose pins miss the slew or capacitance limit on the extracted wires
proc eco_violators {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators
    }
    set names {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            set found [get_pins -quiet $pin]
            if {$found ne ""} {
                dict set names [[sta::sta_to_db_net [get_nets -of_objects $found]] getName] 1
            }
        }
    }
    return [dict keys $names]
}

proc eco_extract {} {
    global rules out
    foreach {corner extremum} {slow max fast min} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules.$extremum.calibre
        write_spef $out/eco_$corner.spef
        read_spef -corner $corner $out/eco_$corner.spef
    }
}

proc eco_reroute {label} {
    global block out
    global_route -start_incremental
    set rerouted 0
    dict for {name flag} $::touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    global_route -end_incremental
    puts "eco $label: $rerouted nets routed again"
    write_db $out/3_grt_$label.odb
    # a trial is judged at its first global route, before any detailed route
    if {$label eq "first" && [info exists ::env(STOP_AFTER_GLOBAL_ROUTE)]} {
        exit
    }
    detailed_route -output_drc $out/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}

# the new and changed nets routed as they stand, and timed with their extracted wires
eco_reroute first
eco_extract
eco_report "first route"
write_db $out/4_route_first.odb
if {[info exists ::env(STOP_AFTER_FIRST_ROUTE)]} {
    exit
}

# repair of the touched nets alone, in rounds on the extracted wires of the last route: every
# other net and every cell of stepping C is held
set repaired_nets $::touched
for {set repair_round 1} {$repair_round <= $::env(REPAIR_ROUNDS)} {incr repair_round} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    # a neighbour that the router moved round the change and left past its limit is repaired and
    # routed again like a touched net
    set neighbours 0
    foreach name [eco_violators] {
        if {![dict exists $::touched $name]} {
            dict set ::touched $name 1
            incr neighbours
        }
    }
    puts "eco repair round $repair_round: $neighbours neighbouring nets past their limits join the repair"
    set held_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $::touched [$net getName]] || [$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend held_nets $net
    }
    # cells of stepping C are neither resized nor moved: repair buffers the touched nets and sizes
    # the cells of the change
    set held_cells {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || ![dict exists $::c_cells [$inst getName]]} continue
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
    set moves $::env(REPAIR_IN_PLACE)
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$moves
    repair_timing -hold -hold_margin 0.05 {*}$moves
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    foreach inst $held_cells {
        $inst setDoNotTouch 0
    }

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::c_cells $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
            incr moved
        }
    }
    puts "eco repair: [llength $changed] cells added or resized, $moved moved"
    if {$moved > 0} {
        error "eco: repair moved $moved cells"
    }
    write_db $out/2_repair.odb
    set ::touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set ::touched [$net getName] 1
            }
        }
    }
    # a repair that is taken back leaves the nets it tried without wires
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            dict set ::touched [$net getName] 1
        }
    }
    if {[dict size $::touched] > 0} {
        eco_reroute repair
    }

    eco_extract
    eco_report "repair round $repair_round"
    set repaired_nets [dict merge $repaired_nets $::touched]
    set ::touched $repaired_nets
    # a further round only chases the setup margin, and its reroute can push neighbours past
    # their limits again, so a round that leaves no miss is the last
    if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 &&
        [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
        break
    }
}

# diodes go in next to the cells they protect, which stay where they are
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    set present {}
    foreach inst [$block getInsts] {
        dict set present [$inst getName] 1
    }
    repair_antennas -ratio_margin 10
    foreach inst [$block getInsts] {
        if {[dict exists $present [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_route -output_drc $out/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_extract
eco_report "routed"

# each spare flip-flop's leaf and clock arrival at ss, with the extracted wires
set report [open $out/eco_c1_spare_clocks.txt w]
foreach inst [$block getInsts] {
    if {![regexp {^spare_.*_flop$} [$inst getName]]} continue
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    puts $report [format "%s %s %.3f" [$inst getName] [[[$inst findITerm CLK] getNet] getName] [expr {$arrival}]]
}
close $report
write_db $out/6_1_fill.odb
