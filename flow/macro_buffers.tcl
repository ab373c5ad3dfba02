# An SRAM output can drive only 27.6 fF, and repair placed its buffers where the loads lie,
# hundreds of microns along the bank's edge. Each used output gets its own buffer just outside
# the halo, and the stub to it is left alone by later repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {3 * $dbu}]
set added 0

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue

        # pins lie on the edge that faces the channel, so the buffer stands just past it
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
            set y [expr {[$box yMin] - $halo - 2 * $dbu}]
        } else {
            set y [expr {[$box yMax] + $halo + 1 * $dbu}]
        }
        set name [string map {. _ / _ [ _ ] {}} "[$inst getName]_[[$iterm getMTerm] getName]"]
        insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_4 \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name ${name}_buffer -net_name ${name}_stub
        set stub [$iterm getNet]
        $stub setDoNotTouch 1
        incr added
    }
}
puts "macro buffers: $added SRAM outputs buffered at their pins"
