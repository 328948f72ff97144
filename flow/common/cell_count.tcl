# Cell counts for the run records

# Buffers are counted apart, since ABC's are removed at the floorplan, and so
# are the tie cells that the flow gives each constant load.
proc count_cells {title report} {
    set counts [dict create cells 0 buffers 0 ties 0 flops 0 macros 0]
    set areas [dict create cells 0.0 buffers 0.0 ties 0.0 flops 0.0 macros 0.0]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isFiller]} {
            continue
        }
        if {[$master isBlock]} {
            set kind macros
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $name]} {
            set kind buffers
        } elseif {[regexp {^sg13g2_tie} $name]} {
            set kind ties
        } elseif {[$master isSequential] && ![regexp {gcp} $name]} {
            set kind flops
        } else {
            set kind cells
        }
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set logic_count [expr {[dict get $counts cells] + [dict get $counts flops]}]
    set logic_area [expr {[dict get $areas cells] + [dict get $areas flops]}]
    set out [open $report w]
    puts $out "$title"
    puts $out [format "%-34s %8d %12.0f um2" "logic (flops and gates)" $logic_count $logic_area]
    foreach kind {flops buffers ties macros} {
        puts $out [format "%-34s %8d %12.0f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
    }
    puts $out [format "%-34s %8d %12.0f um2" "standard cells, buffers and ties" \
        [expr {$logic_count + [dict get $counts buffers] + [dict get $counts ties]}] \
        [expr {$logic_area + [dict get $areas buffers] + [dict get $areas ties]}]]
    close $out
    puts [exec cat $report]
}
