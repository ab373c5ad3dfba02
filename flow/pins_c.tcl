# Stepping C replaces the base in the chip, so every pin takes the base's shape and place before
# global placement, as flow/pins_export.tcl wrote them from the base's placement. The pin
# placement of the stage before fits stepping C's own netlist and had moved 35 host pins.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set source [open $::env(BASE_PINS)]
set count 0
while {[gets $source line] >= 0} {
    lassign $line name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: the base's pin $name is not a port of stepping C"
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
    error "pins: $count of $ports signal pins were taken from the base"
}
puts "pins: $count pins placed as in the base"

# With the base's pins, the registers nearest the scan pins lay 151 to 169 um from them, past the
# 150 um that the floorplan check allows a chain's ends. The crossing registers of the host port,
# which stitching takes for chain ends and whose logic lies by the host pins next door, are held
# in a region above the scan pins.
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
    if {[string match {u_cdc.addr_q*} [$inst getName]] || [string match {u_cdc.rdata_q*} [$inst getName]]} {
        $group addInst $inst
        incr held
    }
}
puts [format "pins: region scan_ends, %.1f to %.1f um by %.1f to %.1f um, holds %d registers" \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] $held]
