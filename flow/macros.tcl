set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# SRAM tops 0.8 um above a multiple of 6.9 um route cleanly, while other offsets have left
# the pins on the top edge short of tracks
proc snap_top {top} {
    return [expr {floor(($top - 0.8) / 6.9) * 6.9 + 0.8}]
}

proc on_site {x} {
    return [expr {round($x / 0.46) * 0.46}]
}

# distance banks
lassign [macro_size u_bank0.u_macro] bank_w bank_h
set west_strip 40.0
set bank_gap 60.0
# the strip above the upper row holds the tie-offs of its port-1 pins on the north edge
set upper_top [snap_top [expr {$core_y1 - 27.6}]]
set lower_top [snap_top [expr {$upper_top - $bank_h - 200.0}]]

for {set i 0} {$i < 4} {incr i} {
    set x [on_site [expr {$core_x0 + $west_strip + $i * ($bank_w + $bank_gap)}]]
    place_macro -macro_name u_bank$i.u_macro -location [list $x [expr {$upper_top - $bank_h}]] -orientation R0 -exact
    place_macro -macro_name u_bank[expr {$i + 4}].u_macro -location [list $x [expr {$lower_top - $bank_h}]] -orientation MX -exact
}

# model memories, port 0 facing north to the projection
lassign [macro_size u_model_a.u_macro] model_w model_h
set model_x [on_site [expr {$core_x0 + 0.2 * ([$core xMax] / double($dbu) - $core_x0)}]]
set model_y [expr {$core_y0 + 40.0}]
place_macro -macro_name u_model_a.u_macro -location [list $model_x $model_y] -orientation MX -exact
place_macro -macro_name u_model_b.u_macro -location [list [on_site [expr {$model_x + $model_w + $bank_gap}]] $model_y] -orientation MX -exact

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
