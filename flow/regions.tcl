# cells added by repair or the tree builder join no group, so legalization pushed those landing
# in an exclusive region out past its edge (an SRAM's dout0 buffer ended 300 um from its pin)
proc ::join_regions {} {
    set block [ord::get_db_block]
    set regions {}
    foreach region [$block getRegions] {
        if {[$region getRegionType] ne "EXCLUSIVE"} continue
        set groups [$region getGroups]
        if {[llength $groups] != 1} {
            error "regions: [$region getName] has [llength $groups] groups, one expected"
        }
        foreach box [$region getBoundaries] {
            lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
        }
    }
    # repair puts a driver's new buffer on the driver's pin, which for an SRAM output lies on the
    # macro's edge just outside the region, so a cell within reach of a region counts as in it
    set reach [expr {10 * [$block getDbUnitsPerMicron]}]
    set joined 0
    foreach inst [$block getInsts] {
        # repair marks its own cells with the source type TIMING
        if {[$inst getSourceType] ne "TIMING" || [$inst getGroup] ne "NULL" || [$inst isFixed]} continue
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        set best $reach
        foreach region $regions {
            lassign $region x0 y0 x1 y1 group
            set dx [expr {max($x0 - $x, 0, $x - $x1)}]
            set dy [expr {max($y0 - $y, 0, $y - $y1)}]
            set distance [expr {max($dx, $dy)}]
            if {$distance <= $best} {
                set best $distance
                set nearest $group
            }
        }
        if {$nearest ne ""} {
            $nearest addInst $inst
            incr joined
        }
    }
    puts "regions: $joined new cells joined the unit regions they lie in"
    return $joined
}

# the stock stages legalize after the tree and after each repair with no hook in between, so
# each stage's first hook sources this file and legalization joins the regions first
if {[info commands ::detailed_placement_alone] eq ""} {
    rename ::detailed_placement ::detailed_placement_alone
    proc ::detailed_placement {args} {
        ::join_regions
        ::detailed_placement_alone {*}$args
    }
}
