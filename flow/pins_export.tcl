# the base's pin shapes after its pin placement, in database units, which stepping C replays
read_db $::env(BASE_PLACED)
set block [ord::get_db_block]
set out [open $::env(PINS) w]
set count 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        error "pins export: [$bterm getName] has other than one shape"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    puts $out [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr count
}
close $out
puts "pins export: $count pins of [file tail $::env(BASE_PLACED)]"
