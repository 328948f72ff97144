# Lane utilization on a database (DESIGN_DB, FIGURE)

set utilization_limit 0.52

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
    default {
        error "FIGURE must be lane_utilization, not '$::env(FIGURE)'"
    }
}

if {$missed} {
    puts "floorplan_figures $::env(FIGURE): MISS"
    exit 1
}
puts "floorplan_figures $::env(FIGURE): met"
