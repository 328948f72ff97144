# Lanes, report FIFO, channels and placement regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc on_grid {value pitch} { return [expr {round($value / $pitch) * $pitch}] }

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# Planned sizes (um)
set spine_width 300.0
set strip_height 230.0
set channel_height 40.0
set channel_limit 50.0

# Lanes
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "str_lane"} {
        lappend lanes $inst
    }
}
if {[llength $lanes] != 4} {
    error "expected four str_lane instances, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

set edge_gap [on_grid [expr {($die_width - 2 * $lane_width - $spine_width) / 2}] 0.48]
set left_x $edge_gap
set right_x [on_grid [expr {$die_width - $edge_gap - $lane_width}] 0.48]
set spine_left [expr {$left_x + $lane_width}]
set spine_right $right_x
set strip_bottom [on_grid [expr {$die_height - $strip_height}] 0.42]
set upper_y [on_grid [expr {$strip_bottom - $lane_height}] 0.42]
set lower_y [on_grid [expr {$upper_y - $channel_height - $lane_height}] 0.42]
set bottom_gap $lower_y

foreach {name gap} [list "edge gap" $edge_gap "bottom gap" $bottom_gap "lane channel" $channel_height] {
    if {$gap < 0 || $gap > $channel_limit} {
        error "$name of [format %.2f $gap] um is outside 0 to $channel_limit um"
    }
}
puts "Floorplan: lanes [format %.2f $lane_width] x [format %.2f $lane_height] um, spine [format %.2f [expr {$spine_right - $spine_left}]] um,\
      edge gap [format %.2f $edge_gap] um, bottom gap [format %.2f $bottom_gap] um, strip from y = [format %.2f $strip_bottom] um"

# Lane i sits in row i / 2 (0 upper) and column i % 2 (0 left). The right column is mirrored,
# so every lane's pin edge faces the spine.
foreach inst $lanes {
    set name [$inst getName]
    if {![regexp {u_lane([0-3])$} $name -> index]} {
        error "unexpected lane instance $name"
    }
    set x [expr {$index % 2 == 0 ? $left_x : $right_x}]
    set y [expr {$index / 2 == 0 ? $upper_y : $lower_y}]
    set orientation [expr {$index % 2 == 0 ? "R0" : "MY"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Report FIFO right of the spine at the foot of the strip, flipped so its pins face the strip's logic
set fifos {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        lappend fifos $inst
    }
}
if {[llength $fifos] != 1} {
    error "expected one report FIFO macro, found [llength $fifos]"
}
set fifo [lindex $fifos 0]
set fifo_x [on_grid [expr {$spine_right + 10}] 0.48]
set fifo_y $strip_bottom
place_macro -macro_name [$fifo getName] -location [list $fifo_x $fifo_y] -orientation MX
$fifo setPlacementStatus FIRM
