set out $::env(ECO_RESULTS)
set step $::env(STEP)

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

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in stepping C1's database"
    }
    return $net
}

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in stepping C1's database"
    }
    return $inst
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: net [$net getName] has no driving cell"
}

proc eco_touch {net} {
    dict set ::touched [$net getName] 1
}

if {$step eq "connect"} {
    read_db $::env(DATABASE)
    set block [ord::get_db_block]
    set ::touched {}

    # the spares of stepping C1, by cluster and kind, with each flip-flop's clock branch: ungated,
    # or the clock gate that its leaf comes through
    proc eco_branch {net} {
        for {set depth 0} {$depth < 64} {incr depth} {
            if {[llength [$net getBTerms]] > 0} {
                return ungated
            }
            set driver [eco_driver $net]
            set inst [$driver getInst]
            if {[$inst findITerm GATE] ne "NULL"} {
                return [$inst getName]
            }
            set net [[$inst findITerm A] getNet]
        }
        error "eco: no clock root within 64 cells of [$net getName]"
    }
    set ::spares {}
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_[0-9]+_[0-9]+)_([a-z0-9_]+)$} [$inst getName] -> cluster kind]} continue
        dict lappend ::spares $kind $inst
    }
    set ::used {}

    # the nearest free spare of a kind, a flip-flop only on the ungated branch, since each new
    # register loads on an enable in states where no gated clock runs
    proc eco_nearest {kind point} {
        set best ""
        foreach inst [dict get $::spares $kind] {
            if {[dict exists $::used [$inst getName]]} continue
            if {$kind eq "flop" && [eco_branch [[$inst findITerm CLK] getNet]] ne "ungated"} continue
            set gap [eco_distance [eco_center $inst] $point]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $inst]
            }
        }
        if {$best eq ""} {
            error "eco: no free spare $kind"
        }
        return [lindex $best 1]
    }

    proc eco_spare {kind point} {
        set inst [eco_nearest $kind $point]
        dict set ::used [$inst getName] {}
        # a spare is dont_touch, and stays so once rewired
        $inst setDoNotTouch 0
        return $inst
    }

    # a spare pin moves from its tie net to a net of the change
    proc eco_wire {inst pin net} {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            eco_touch $old
            $iterm disconnect
        }
        $iterm connect $net
        eco_touch $net
        dict set ::used [$inst getName] $pin [$net getName]
    }

    # a spare gate's output on a net of its own
    proc eco_output {inst pin role} {
        set net [odb::dbNet_create [ord::get_db_block] "eco_c2_$role"]
        eco_wire $inst $pin $net
        return $net
    }

    proc eco_mean {points} {
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }

    proc eco_at {net} {
        return [eco_center [[eco_driver $net] getInst]]
    }

    # The copies of a net that repair buffering made: the nets of the same polarity in its tree of
    # buffers and inverters, the net itself first
    proc eco_copies {net} {
        set copies [list $net]
        set wave [list [list $net 0]]
        while {[llength $wave] > 0} {
            set next {}
            foreach item $wave {
                lassign $item from inverted
                foreach iterm [$from getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {![regexp {__(clk)?(buf|inv)_[0-9]+$} $master -> clk kind]} continue
                    if {[string match spare_* [$inst getName]]} continue
                    foreach out [$inst getITerms] {
                        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                        set polarity [expr {$kind eq "inv" ? !$inverted : $inverted}]
                        if {!$polarity} {
                            lappend copies [$out getNet]
                        }
                        lappend next [list [$out getNet] $polarity]
                    }
                }
            }
            set wave $next
        }
        return $copies
    }

    # Where a new pin takes a signal: the copy of the net, driven by a buffer or inverter of the
    # repair tree where there is one, with a pin nearest the point. A new load on a far pin of a
    # weak driver is what broke the slew and capacitance limits in the first connection.
    proc eco_tap {net point} {
        set copies [eco_copies $net]
        if {[llength $copies] > 1} {
            set copies [lrange $copies 1 end]
        }
        set best ""
        foreach copy $copies {
            foreach iterm [$copy getITerms] {
                set gap [eco_distance [eco_center [$iterm getInst]] $point]
                if {$best eq "" || $gap < [lindex $best 0]} {
                    set best [list $gap $copy [eco_center [$iterm getInst]]]
                }
            }
        }
        return [lrange $best 1 2]
    }

    # a spare gate placed by its inputs and its load: the nearest free spare of the kind to the
    # mean of its input taps and the point of its load
    proc eco_gate {kind role pins load} {
        set taps {}
        set points [list $load]
        foreach {pin net} $pins {
            lassign [eco_tap $net $load] copy at
            lappend taps $pin $copy
            lappend points $at
        }
        set inst [eco_spare $kind [eco_mean $points]]
        foreach {pin copy} $taps {
            eco_wire $inst $pin $copy
        }
        return $inst
    }

    # A NOR2_1 rises through two series PMOS: at ss it reaches the 0.75 ns slew limit at about
    # 25 fF, some 100 um of wire. Its output leaves its cluster only through a spare buffer beside it.
    proc eco_nor_output {inst role load} {
        set at [eco_center $inst]
        if {[eco_distance $at $load] <= [um 50]} {
            return [eco_output $inst Y $role]
        }
        set local [eco_output $inst Y ${role}_local]
        set buffer [eco_spare buf $at]
        eco_wire $buffer A $local
        return [eco_output $buffer X $role]
    }

    # the sticky flag of the sequencer: cleared by dt_start, set by a pass whose step test is met
    # with its pass count below MIN_ITER:
    #   held' = ~dt_start & (held | state_iterate & phase_solve_wait & done & ~pivot_fail
    #                              & step_small & ~min_reached)
    # The terms are nets of stepping C1, found by their function (flow/eco_c2_terms.py): dt_start,
    # the decodes of ITERATE and P_SOLVE_WAIT, the MIN_ITER compare, and the output stage's load
    # (take). The solver's registers are taken by name.
    source $::env(TERMS)
    set dt_start [eco_net $eco_term(dt_start)]
    set state_term [eco_net $eco_term(state_iterate)]
    set phase_term [eco_net $eco_term(phase_solve_wait)]
    set min_reached [eco_net $eco_term(min_reached)]
    set done [[[eco_inst {u_seq.u_solve.done$_DFF_PP0_}] findITerm Q] getNet]
    set pivot_fail [[[eco_inst {u_seq.u_solve.pivot_fail$_DFFE_PP0P_}] findITerm Q] getNet]
    set step_small [[[eco_inst {u_seq.u_solve.step_small$_DFFE_PP0P_}] findITerm Q] getNet]
    # the flag stands by the drivers of the pass's terms; dt_start's tree reaches every unit
    set roots {}
    foreach net [list $state_term $phase_term $min_reached $done $pivot_fail $step_small] {
        lappend roots [eco_at $net]
    }
    set flag [eco_spare flop [eco_mean $roots]]
    set flag_q [[$flag findITerm Q] getNet]
    set near [eco_center $flag]

    # the step-test half first, since MIN_ITER's compare has the weakest drivers nearest the flag
    set small [eco_gate nand2 small_n [list A $done B $step_small] $near]
    set small_n [eco_output $small Y small_n]
    # C1's MIN_ITER compare (an o21ai_0) reaches its one load, eco_c1_247 some 130 um south,
    # through a buf_1 that already carries 36 fF of wire. The new NOR on that net took it to
    # 0.790 ns of slew at ss (first run of this connection, against 0.75), so the far load moves
    # behind two spare inverters beside the buffer, and the NOR takes the short near end.
    proc eco_relieve {net} {
        set driver [eco_driver $net]
        set at [eco_center [$driver getInst]]
        set far {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} continue
            if {[eco_distance [eco_center [$iterm getInst]] $at] > [um 100]} {
                lappend far $iterm
            }
        }
        if {[llength $far] == 0} {
            error "eco: net [$net getName] has no load beyond 100 um to move"
        }
        set first [eco_spare inv_a $at]
        eco_wire $first A $net
        set second [eco_spare inv_b [eco_center $first]]
        eco_wire $second A [eco_output $first Y relief_n]
        set relieved [eco_output $second Y relief]
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $relieved
        }
        return $relieved
    }
    set copies [eco_copies $min_reached]
    if {[llength $copies] != 2} {
        error "eco: the MIN_ITER compare has [llength $copies] copies, not the root and its buffer"
    }
    eco_relieve [lindex $copies 1]
    set early [eco_gate nor2 early [list A $small_n B $min_reached] $near]
    set early_net [eco_nor_output $early early $near]
    set decode [eco_gate nand2 decode_n [list A $state_term B $phase_term] $near]
    set decode_n [eco_output $decode Y decode_n]
    set live [eco_gate nor2 live [list A $decode_n B $pivot_fail] $near]
    set live_net [eco_nor_output $live live $near]
    set hold [eco_gate ao21 held_next [list A1 $live_net A2 $early_net] $near]
    eco_wire $hold B1 $flag_q
    set hold_net [eco_output $hold X held_next]
    set clear [eco_gate mux2 held_d [list A0 $hold_net S $dt_start] $near]
    dict set ::used [$clear getName] A1 [[[$clear findITerm A1] getNet] getName]
    eco_wire $flag D [eco_output $clear X held_d]
    dict set ::used [$flag getName] Q [$flag_q getName]
    eco_touch $flag_q

    # The flag's two far loads, LAST_STATUS bit 4 and the output stage's copy, each through a
    # spare buffer in the first quarter of its leg, so that the flag's Q carries short wires and
    # the buffer the long one. Where the nearest free buffer stands beyond the first half of the
    # leg, two spare inverters beside the flag drive it instead: an sdfrtp_1 with 236 um to such
    # a buffer reached 0.82 ns of slew at ss.
    proc eco_leg {flag_q from to role} {
        set quarter [eco_mean [list $from $from $from $to]]
        set buffer [eco_nearest buf $quarter]
        if {[eco_distance [eco_center $buffer] $from] <= [eco_distance $from $to] / 2} {
            set buffer [eco_spare buf $quarter]
            eco_wire $buffer A $flag_q
            return [eco_output $buffer X $role]
        }
        set first [eco_spare inv_a $from]
        eco_wire $first A $flag_q
        set second [eco_spare inv_b [eco_center $first]]
        eco_wire $second A [eco_output $first Y ${role}_n]
        return [eco_output $second Y $role]
    }

    # LAST_STATUS bit 4: stepping C1 already holds u_seq.last_status_q[4] on the core reset, loaded
    # with 0 on out_load, and reads it into u_cdc.rdata_q[4]. Its data now takes the flag on the
    # load. The old data gate is left without a load.
    set last [eco_inst {u_seq.last_status_q[4]$_DFFE_PP0P_}]
    set last_q [[$last findITerm Q] getNet]
    set old_data [[$last findITerm D] getNet]
    set out_load [[[[eco_driver $old_data] getInst] findITerm A] getNet]
    set at_last [eco_center $last]
    set to_last [eco_leg $flag_q $near $at_last held_to_last]
    set copy [eco_gate mux2 last_status_d [list S $out_load] [eco_mean [list $at_last [eco_at $to_last]]]]
    eco_wire $copy A0 $last_q
    eco_wire $copy A1 $to_last
    set copy_net [eco_output $copy X last_status_d]
    eco_touch $old_data
    [$last findITerm D] disconnect
    [$last findITerm D] connect $copy_net

    # the output stage's copy of HELD: a spare flip-flop with the core reset that loads the flag
    # with the holding registers, and takes over the read of u_pose_out.held[196], which has no
    # reset and stays as a register that nothing reads
    set held_196 [eco_inst {u_pose_out.held[196]$_DFFE_PP_}]
    set held_q [[$held_196 findITerm Q] getNet]
    set feedback [[eco_driver [[$held_196 findITerm D] getNet]] getInst]
    set take [eco_net $eco_term(take)]
    set status [eco_spare flop [eco_center $held_196]]
    set status_q [[$status findITerm Q] getNet]
    set at_status [eco_center $status]
    set to_out [eco_leg $flag_q $near $at_status held_to_out]
    set load [eco_gate mux2 held_status_d [list S $take] [eco_mean [list $at_status [eco_at $to_out]]]]
    eco_wire $load A0 $status_q
    eco_wire $load A1 $to_out
    eco_wire $status D [eco_output $load X held_status_d]
    set readers {}
    foreach iterm [$held_q getITerms] {
        set reader [$iterm getInst]
        if {$reader eq $held_196 || ![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} continue
        if {$reader eq $feedback} continue
        lappend readers $iterm
    }
    if {[llength $readers] != 1} {
        error "eco: u_pose_out.held\[196\] has [llength $readers] functional readers, one was planned"
    }
    foreach iterm $readers {
        eco_touch $held_q
        $iterm disconnect
        $iterm connect $status_q
    }
    dict set ::used [$status getName] Q [$status_q getName]
    eco_touch $status_q

    dict for {name pins} $::used {
        [eco_inst $name] setDoNotTouch 1
    }

    # the used spares for the spare check, and the record's table
    set file [open $out/eco_c2_spares.json w]
    set entries {}
    dict for {name pins} $::used {
        set fields {}
        dict for {pin net} $pins {
            lappend fields "\"$pin\": \"[string map {\\ \\\\ \" \\\"} $net]\""
        }
        lappend entries "  {\"name\": \"$name\", \"pins\": {[join $fields {, }]}}"
    }
    puts $file "{\"spares\": \[\n[join $entries ",\n"]\n\]}"
    close $file
    set report [open $out/eco_c2_spares.txt w]
    dict for {name pins} $::used {
        set inst [eco_inst $name]
        # the longest new wire: from the spare to the nearest other pin of each net it takes
        set far 0
        dict for {pin net_name} $pins {
            set net [eco_net $net_name]
            set nearest ""
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set gap [eco_distance [eco_center $inst] [eco_center [$other getInst]]]
                if {$nearest eq "" || $gap < $nearest} {
                    set nearest $gap
                }
            }
            if {$nearest ne ""} {
                set far [expr {max($far, $nearest)}]
            }
        }
        set branch [expr {[$inst findITerm CLK] ne "NULL" ? [eco_branch [[$inst findITerm CLK] getNet]] : "-"}]
        puts $report [format "%s %s %s %.1f" $name [[$inst getMaster] getName] $branch [expr {$far / 1000.0}]]
    }
    close $report
    set file [open $out/eco_c2_registers.txt w]
    puts $file "[$flag getName]=u_seq.held"
    puts $file "[$status getName]=u_pose_out.held_status"
    close $file
    set file [open $out/eco_c2_touched.txt w]
    puts $file [join [dict keys $::touched] \n]
    close $file
    puts "eco connect: [dict size $::used] spares used, [dict size $::touched] nets touched"
    write_db $out/1_connect.odb
    exit
}

if {$step ne "route"} {
    error "eco: STEP must be connect or route"
}

# the touched nets routed again on the metal layers, every cell and the fill where they stand
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_db $out/1_connect.odb
source $::env(PROJECT_DIR)/flow/regions.tcl
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4 -clock met1-met4
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set touched {}
set file [open $out/eco_c2_touched.txt]
foreach name [split [string trim [read $file]] \n] {
    dict set touched $name 1
}
close $file
# the fill goes out while the router finds its pin access and comes back in the same sites, since
# no cell moves
set fill_before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict set fill_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
}
remove_fillers
global_route -start_incremental
set rerouted 0
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_route -end_incremental
puts "eco route: $rerouted nets routed again"
write_db $out/3_grt.odb
if {[info exists ::env(STOP_AFTER_GLOBAL_ROUTE)]} {
    exit
}
detailed_route -output_drc $out/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
puts "eco antennas: [check_antennas]"
filler_placement $::env(FILL_CELLS)
global_connect
set fill_after {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict set fill_after [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
}
if {$fill_after ne $fill_before} {
    puts "eco fill: [dict size $fill_before] fill cells before, [dict size $fill_after] after, not the same"
} else {
    puts "eco fill: the same [dict size $fill_after] fill cells in the same sites"
}
write_db $out/6_1_fill.odb
