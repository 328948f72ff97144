# Report merge region in the spine at the clk_dsp tap level
# The merge and its skid buffers take the lanes' report buses, so they sit halfway between
# the lane rows and only the merged words run north to the FIFO. The region spans the spine
# and is as tall as the merge's cells need at the fill below, centred on the gap between the
# upper and lower lanes.
#
# Global placement's region model counts fixed area outside a region against it and diverges
# (GPL-0305), so the region is made after global placement. The merge's cells are then spread
# over the region's rows in their placed order, bottom to top and west to east, and
# legalization and repair keep them inside.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set merge_fill 0.65

# Spine and tap level from the placed lanes
set lane_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "str_lane"} {
        lappend lane_boxes [$inst getBBox]
    }
}
if {[llength $lane_boxes] != 4} {
    error "merge region: expected four placed lanes, found [llength $lane_boxes]"
}
set spine_left [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box xMax}]]
set spine_right [tcl::mathfunc::max {*}[lmap box $lane_boxes {$box xMin}]]
set upper_bottom [tcl::mathfunc::max {*}[lmap box $lane_boxes {$box yMin}]]
set lower_top [tcl::mathfunc::min {*}[lmap box $lane_boxes {$box yMax}]]
set tap_y [expr {($upper_bottom + $lower_top) / 2}]

# Merge cells: the merge's own instances, then every cell whose loads are all merge cells
# Synthesis gives most of the merge's gates no hierarchical name, so its cones are found
# from the netlist. A cell that also drives a port or another unit stays outside.
set members [dict create]
set candidates {}
foreach inst [$block getInsts] {
    if {[string match u_report_merge.* [$inst getName]]} {
        dict set members $inst 1
    } elseif {![[$inst getMaster] isBlock]} {
        lappend candidates $inst
    }
}
if {![dict size $members]} {
    error "merge region: no instance matches u_report_merge.*"
}
set grown 1
while {$grown} {
    set grown 0
    set outside {}
    foreach inst $candidates {
        set loads 0
        set foreign 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]]} {
                set foreign 1
            }
            foreach load [$net getITerms] {
                if {$load eq $iterm} {
                    continue
                }
                if {[dict exists $members [$load getInst]]} {
                    incr loads
                } else {
                    set foreign 1
                }
            }
        }
        if {$loads && !$foreign} {
            dict set members $inst 1
            set grown 1
        } else {
            lappend outside $inst
        }
    }
    set candidates $outside
}

set merge_cells {}
set cell_width 0
foreach inst [dict keys $members] {
    set box [$inst getBBox]
    lappend merge_cells [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$box getDX]]
    incr cell_width [$box getDX]
}

# The whole spine width, so that no sliver beside a lane is left for cells outside the
# region, and whole rows of 3.78 um around the tap
set site [expr {round(0.48 * $dbu)}]
set row [expr {round(3.78 * $dbu)}]
set left [expr {($spine_left + $site - 1) / $site * $site}]
set right [expr {$spine_right / $site * $site}]
set row_count [expr {int(ceil(double($cell_width) / $merge_fill / ($right - $left)))}]
set core [$block getCoreArea]
set tap_row [expr {[$core yMin] + round(double($tap_y - [$core yMin]) / $row) * $row}]
set bottom [expr {$tap_row - ($row_count / 2) * $row}]
set top [expr {$bottom + $row_count * $row}]

set region [odb::dbRegion_create $block report_merge]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $left $bottom $right $top
set group [odb::dbGroup_create $region report_merge]

# Rows filled evenly from the bottom in placed height order, each row west to east
set row_share [expr {double($cell_width) / $row_count}]
set rows [dict create]
set filled 0
foreach cell [lsort -integer -index 2 $merge_cells] {
    set row_index [expr {min($row_count - 1, int(($filled + [lindex $cell 3] / 2) / $row_share))}]
    dict lappend rows $row_index $cell
    incr filled [lindex $cell 3]
}
dict for {row_index row_cells} $rows {
    set row_width 0
    foreach cell $row_cells {
        incr row_width [lindex $cell 3]
    }
    set gap [expr {max(0, ($right - $left - $row_width) / ([llength $row_cells] + 1))}]
    set x [expr {$left + $gap}]
    set y [expr {$bottom + $row_index * $row}]
    foreach cell [lsort -integer -index 1 $row_cells] {
        set inst [lindex $cell 0]
        $inst setLocation [expr {$x / $site * $site}] $y
        $inst setPlacementStatus PLACED
        $group addInst $inst
        set x [expr {$x + [lindex $cell 3] + $gap}]
    }
}
puts [format "Region report_merge: %d instances in %d rows, x %.2f to %.2f um, y %.2f to %.2f um (tap at %.2f um)" \
    [llength $merge_cells] $row_count [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] \
    [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}] [expr {double($tap_y) / $dbu}]]
