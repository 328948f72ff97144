# Lane utilization or the top's plain channels on a database (DESIGN_DB, FIGURE)

set utilization_limit 0.52
set channel_limit 50.0

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc area_um2 {box} {
    return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
puts "[$block getName] from $::env(DESIGN_DB)"

switch $::env(FIGURE) {
    lane_utilization {
        if {[$block getName] ne "str_lane"} {
            error "lane utilization is measured on str_lane, not [$block getName]"
        }

        # Cells and macros over the core, fill and decap aside
        set cell_area 0.0
        set macro_area 0.0
        set counts {cells 0 macros 0 fill 0 decap 0}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isFiller] || [string match sg13g2_fill* [$master getName]]} {
                dict incr counts fill
            } elseif {[string match sg13g2_decap* [$master getName]]} {
                dict incr counts decap
            } elseif {[$master isBlock]} {
                dict incr counts macros
                set macro_area [expr {$macro_area + [area_um2 [$inst getBBox]]}]
            } else {
                dict incr counts cells
                set cell_area [expr {$cell_area + [area_um2 [$inst getBBox]]}]
            }
        }
        if {[dict get $counts cells] == 0 || [dict get $counts macros] != 4} {
            error "the database holds [dict get $counts cells] cells and [dict get $counts macros] macros, not a lane"
        }
        set core [$block getCoreArea]
        set utilization [expr {($cell_area + $macro_area) / [area_um2 $core]}]
        puts [format "lane utilization %.2f%%: %d cells (%.0f um2) and %d macros (%.0f um2) over a core of %.2f x %.2f um, limit %.0f%%" \
            [expr {100 * $utilization}] [dict get $counts cells] $cell_area [dict get $counts macros] $macro_area \
            [um [expr {[$core xMax] - [$core xMin]}]] [um [expr {[$core yMax] - [$core yMin]}]] [expr {100 * $utilization_limit}]]
        puts "not counted: [dict get $counts fill] fill cells, [dict get $counts decap] decap cells"
        puts "FIGURE lane_utilization_pct [format %.2f [expr {100 * $utilization}]]"
        set missed [expr {$utilization > $utilization_limit}]
    }
    channel_widths {
        # Lane instances, by column and row
        set lanes {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "str_lane"} {
                lappend lanes $inst
            }
        }
        if {[llength $lanes] != 4} {
            error "[llength $lanes] str_lane instances, expected u_lane0 to u_lane3"
        }
        set die [$block getDieArea]
        set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]

        # Plain channels: between the two lanes of a column, and from each lane to the west or
        # east die edge and, for the lower lane, to the south edge. The strip above the upper
        # lanes holds logic and is no channel.
        set channels {}
        foreach side {west east} {
            set column {}
            foreach inst $lanes {
                set box [$inst getBBox]
                if {(([$box xMin] + [$box xMax]) / 2 < $middle_x) == ($side eq "west")} {
                    lappend column [list [$box yMin] $inst]
                }
            }
            if {[llength $column] != 2} {
                error "the $side column holds [llength $column] lanes"
            }
            lassign [lsort -integer -index 0 $column] lower upper
            set lower [lindex $lower 1]
            set upper [lindex $upper 1]
            set lower_box [$lower getBBox]
            set upper_box [$upper getBBox]
            lappend channels "[$lower getName] to [$upper getName]" [um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
            lappend channels "[$lower getName] to the south edge" [um [expr {[$lower_box yMin] - [$die yMin]}]]
            foreach inst [list $lower $upper] {
                set box [$inst getBBox]
                if {$side eq "west"} {
                    lappend channels "[$inst getName] to the west edge" [um [expr {[$box xMin] - [$die xMin]}]]
                } else {
                    lappend channels "[$inst getName] to the east edge" [um [expr {[$die xMax] - [$box xMax]}]]
                }
            }
        }
        set missed 0
        set widest 0.0
        foreach {name width} $channels {
            if {$width < 0} {
                error "$name overlaps by [expr {-$width}] um"
            }
            set verdict [expr {$width > $channel_limit ? "over" : "within"}]
            puts [format "channel %-28s %7.2f um, %s %.0f um" $name $width $verdict $channel_limit]
            set widest [expr {max($widest, $width)}]
            incr missed [expr {$width > $channel_limit}]
        }
        puts "FIGURE channel_width_max_um [format %.2f $widest]"
    }
    default {
        error "FIGURE must be lane_utilization or channel_widths, not '$::env(FIGURE)'"
    }
}

if {$missed} {
    puts "floorplan_figures $::env(FIGURE): MISS"
    exit 1
}
puts "floorplan_figures $::env(FIGURE): met"
