# Instance outlines of a database, for picture.py
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

# Cells named in NEW_CELLS, one a line, are drawn apart (an ECO's new cells)
set new_cells [dict create]
if {[info exists ::env(NEW_CELLS)]} {
    set names [open $::env(NEW_CELLS)]
    while {[gets $names name] >= 0} {
        dict set new_cells $name 1
    }
    close $names
}

proc box_line {kind box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [format "%s %.2f %.2f %.2f %.2f" $kind \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$inst getPlacementStatus] eq "NONE" || [$master isFiller]} {
        continue
    }
    if {[dict exists $new_cells [$inst getName]]} {
        set kind new
    } elseif {[$master isBlock]} {
        set kind macro
    } elseif {[$master isSequential]} {
        set kind flop
    } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $name]} {
        set kind buffer
    } else {
        set kind logic
    }
    puts $out [box_line $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        puts $out [box_line pin [$pin getBBox]]
    }
}
close $out
