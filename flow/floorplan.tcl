set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# north-east keep-out with its halo, closed to cells and to every metal
set keepout [list [expr {[$die xMax] - [um 320]}] [expr {[$die yMax] - [um 320]}] [$die xMax] [$die yMax]]
odb::dbBlockage_create $block {*}$keepout
foreach name {li1 met1 met2 met3 met4 met5} {
    odb::dbObstruction_create $block [$tech findLayer $name] {*}$keepout
}

# macros by row, west to east
set banks {}
set models {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[string match u_bank* [$inst getName]]} {
        lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lappend models [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set banks [lsort -integer -index 1 [lsort -integer -index 0 $banks]]
set models [lsort -integer -index 0 $models]

proc soft_blockage {x0 y0 x1 y1} {
    if {$x1 <= $x0 || $y1 <= $y0} return
    set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
    $blockage setSoft
}

# the gaps of a row and the west strip carry the port-0 control pins and the port-1 tie-offs,
# so soft blockages keep global placement out of their mouths and leave them to repair buffers
foreach row [list [lrange $banks 0 3] [lrange $banks 4 7]] {
    set west [$core xMin]
    foreach box $row {
        soft_blockage $west [lindex $box 1] [lindex $box 0] [lindex $box 3]
        set west [lindex $box 2]
    }
}
lassign $models model_a model_b
soft_blockage [lindex $model_a 2] [lindex $model_a 1] [lindex $model_b 0] [lindex $model_a 3]

# the strip above the upper bank row takes only the port-1 tie-offs and fill
soft_blockage [$core xMin] [lindex $banks 4 3] [lindex $keepout 0] [$core yMax]

# a region of the channel kept for one unit, whose cells alone may be placed in it
proc unit_region {name instance x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $instance/* [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    puts "floorplan: region $name holds $count cells of $instance"
}

# each bank's read data has half a period from the macro to its capture register, so each
# bank port is held in a region 45 um deep along the span of its bank's dout0 pins
set port_depth [expr {45 * $dbu}]
foreach inst [$block getInsts] {
    if {![regexp {^u_bank([0-7])\.u_macro$} [$inst getName] -> bank]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] + 130 * $dbu}]
    set x1 [expr {[$box xMin] + 540 * $dbu}]
    if {[$inst getOrient] eq "R0"} {
        unit_region bank_port$bank u_bank_port$bank $x0 [expr {[$box yMin] - $port_depth}] $x1 [$box yMin]
    } else {
        unit_region bank_port$bank u_bank_port$bank $x0 [$box yMax] $x1 [expr {[$box yMax] + $port_depth}]
    }
}

# every wire between the channel and the logic to the south must pass a 60 um gap of the lower
# row or go round its east end, so the channel holds only the units that talk to the banks and
# the rest of it is closed to global placement
set channel_y0 [lindex $banks 0 3]
set channel_y1 [lindex $banks 4 1]
set lane_y0 [expr {$channel_y0 + $port_depth}]
set lane_y1 [expr {$channel_y1 - $port_depth}]
set transform_x1 [lindex $banks 0 2]
# the crossbar ends 100 um past the west edge of banks 2 and 6, so that its own wiring stays
# clear of their port-0 pin fields, where the buses along the channel take every track
set middle_x0 [expr {[lindex $banks 1 2] - 400 * $dbu}]
set middle_x1 [expr {[lindex $banks 2 0] + 100 * $dbu}]
set gather_x1 [expr {[lindex $banks 3 0] + 300 * $dbu}]
set channel_x1 [lindex $banks 3 2]
unit_region transform u_dt [$core xMin] $lane_y0 $transform_x1 $lane_y1
unit_region crossbar u_xbar $middle_x0 $lane_y0 $middle_x1 $lane_y1
unit_region gather u_gather $middle_x1 $lane_y0 $gather_x1 $lane_y1
soft_blockage $transform_x1 $lane_y0 $middle_x0 $lane_y1
soft_blockage $gather_x1 $lane_y0 $channel_x1 $lane_y1
