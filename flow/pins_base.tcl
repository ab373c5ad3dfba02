# The base's pins are frozen: each pin takes the shape and place that flow/pins_base.txt gives,
# before global placement, since the pin placement of the stage before fits the netlist and moves
# pins whenever the RTL changes. Stepping C replays the same pins from the base's placement.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set source [open $::env(FROZEN_PINS)]
set count 0
while {[gets $source line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: pin $name of [file tail $::env(FROZEN_PINS)] is not a port"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    incr count
}
close $source
set ports [llength [lmap bterm [$block getBTerms] {if {[$bterm getSigType] in {POWER GROUND}} continue; set bterm}]]
if {$count != $ports} {
    error "pins: $count of $ports signal pins were placed from [file tail $::env(FROZEN_PINS)]"
}
puts "pins: $count pins placed as frozen"

# the registers nearest the core scan pins lay up to 164 um from them, past the 150 um that the
# floorplan check allows a chain's ends, so the host crossing's address and write data registers,
# which stitching takes for chain ends, are held above the scan pins. The read data registers
# stay free: they end the host read paths, and holding them there too left the repair after the
# tree taken back whole and the base at -0.35 ns.
set dbu [$block getDbUnitsPerMicron]
set xs {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[[0-6]\]$} [$bterm getName]]} continue
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
}
if {[llength $xs] != 28} {
    error "pins: [expr {[llength $xs] / 2}] core scan pins found, 14 expected"
}
set core [$block getCoreArea]
set x0 [expr {[tcl::mathfunc::min {*}$xs] - 10 * $dbu}]
set x1 [expr {[tcl::mathfunc::max {*}$xs] + 40 * $dbu}]
set y0 [$core yMin]
set y1 [expr {$y0 + 50 * $dbu}]
set region [odb::dbRegion_create $block scan_ends]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region scan_ends]
set held 0
foreach inst [$block getInsts] {
    if {[string match {u_cdc.addr_q*} [$inst getName]] || [string match {u_cdc.wdata_q*} [$inst getName]]} {
        $group addInst $inst
        incr held
    }
}
puts [format "pins: region scan_ends, %.1f to %.1f um by %.1f to %.1f um, holds %d registers" \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] $held]
