set block [ord::get_db_block]
set die [$block getDieArea]
set keepout_x [expr {[$die xMax] - round(320 * [$block getDbUnitsPerMicron])}]
set keepout_y [expr {[$die yMax] - round(320 * [$block getDbUnitsPerMicron])}]

cut_rows -halo_width_x 2 -halo_width_y 2

# rows end at the keep-out, so no cell, tap or filler lands in it
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} continue
    set site [$row getSite]
    set sites [expr {($keepout_x - [$box xMin]) / [$row getSpacing]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
    }
}

tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1
