# Region membership before legalization
# Repair buffers join no group, and the legalizer keeps every cell outside a group out of
# its region, so a buffer that repair put beside the merge cannot stay there. Every ungrouped
# cell whose centre lies in a region joins that region's group first. So does one that repair
# left over a lane and level with a region, within the legalizer's reach of 500 sites
# (240 um), since the region then holds its nearest free sites.
proc adopt_region_cells {} {
    set block [ord::get_db_block]
    set reach [expr {240 * [$block getDbUnitsPerMicron]}]
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macro_boxes [$inst getBBox]
        }
    }
    foreach region [$block getRegions] {
        set groups [$region getGroups]
        if {![llength $groups]} {
            continue
        }
        set group [lindex $groups 0]
        set adopted 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set over_macro 0
            foreach macro $macro_boxes {
                if {$x >= [$macro xMin] && $x < [$macro xMax] && $y >= [$macro yMin] && $y < [$macro yMax]} {
                    set over_macro 1
                    break
                }
            }
            set margin [expr {$over_macro ? $reach : 0}]
            foreach boundary [$region getBoundaries] {
                if {$x >= [$boundary xMin] - $margin && $x < [$boundary xMax] + $margin
                        && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
                    $group addInst $inst
                    incr adopted
                    break
                }
            }
        }
        puts "Region [$region getName]: $adopted ungrouped cells joined"
    }
}

adopt_region_cells
