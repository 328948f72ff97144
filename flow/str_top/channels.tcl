# Channels and the FIFO's keep-out, from the placed lanes and FIFO
# These come after the macro placer, which counts blockages against the cells' room.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

set lane_boxes {}
set fifo_box ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "str_lane"} {
        lappend lane_boxes [$inst getBBox]
    } elseif {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        set fifo_box [$inst getBBox]
    }
}

# The spine lies between the left column's right edge and the right column's left edge,
# and the strip above the upper lanes
set left_edges [lsort -real [lmap box $lane_boxes {microns [$box xMin]}]]
set right_edges [lsort -real [lmap box $lane_boxes {microns [$box xMax]}]]
set spine_left [lindex $right_edges 0]
set spine_right [lindex $left_edges end]
set strip_bottom [tcl::mathfunc::max {*}[lmap box $lane_boxes {microns [$box yMax]}]]

proc blockage {left bottom right top} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
}

# The channels beside, between and below the lanes hold no logic
set columns {}
foreach box $lane_boxes {
    dict lappend columns [list [$box xMin] [$box xMax]] [list [microns [$box yMin]] [microns [$box yMax]]]
}
dict for {span rows} $columns {
    set left [microns [lindex $span 0]]
    set right [microns [lindex $span 1]]
    set bottom $core_bottom
    foreach row [lsort -real -index 0 $rows] {
        blockage $left $bottom $right [lindex $row 0]
        set bottom [lindex $row 1]
    }
    if {$left < $spine_left} {
        blockage $core_left $core_bottom $left $strip_bottom
    } else {
        blockage $right $core_bottom $core_right $strip_bottom
    }
}

# Keep 4 um beside and above the FIFO clear for pin access
set fifo_left [microns [$fifo_box xMin]]
set fifo_right [microns [$fifo_box xMax]]
set fifo_top [microns [$fifo_box yMax]]
blockage [expr {$fifo_left - 4}] $strip_bottom $fifo_left [expr {$fifo_top + 4}]
blockage $fifo_right $strip_bottom [expr {$fifo_right + 4}] [expr {$fifo_top + 4}]
blockage $fifo_left $fifo_top $fifo_right [expr {$fifo_top + 4}]
