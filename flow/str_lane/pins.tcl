# Lane pins, all on the inner (east) edge

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set edge [expr {double([$die xMax]) / $dbu}]
set middle [expr {double([$die yMin] + [$die yMax]) / 2 / $dbu}]
set pitch 2.52
set first_gap 5.04

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Inputs up from clk_dsp at the middle, reports, status and scan down from it,
# buses in bit order, on Metal3 every six tracks
set upward [list rst_n {*}[bus smp_valid 2] {*}[bus smp_iq 12] cfg_valid cfg_slot {*}[bus cfg_data 54]]
set downward [list rpt_ready rpt_valid {*}[bus rpt_data 32] {*}[bus stat_active 2] \
    scan_en {*}[bus scan_in 4] {*}[bus scan_out 4]]

place_pin -pin_name clk_dsp -layer Metal3 -location [list $edge $middle] -pin_size {1.0 0.2} -force_to_die_boundary
set y [expr {$middle + $first_gap}]
foreach pin $upward {
    place_pin -pin_name $pin -layer Metal3 -location [list $edge $y] -pin_size {1.0 0.2} -force_to_die_boundary
    set y [expr {$y + $pitch}]
}
set y [expr {$middle - $first_gap}]
foreach pin $downward {
    place_pin -pin_name $pin -layer Metal3 -location [list $edge $y] -pin_size {1.0 0.2} -force_to_die_boundary
    set y [expr {$y - $pitch}]
}

# Every port has its place
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a place on the inner edge: $unplaced"
}
