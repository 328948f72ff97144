# Lane macros

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]

proc lane_macros {pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        error "expected $count macros matching $pattern, found [llength $found]"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

lassign [lane_macros *u_ring* 2] ring_upper ring_lower
lassign [lane_macros *u_bank_a* 1] bank_a
lassign [lane_macros *u_bank_b* 1] bank_b

# Windows inner, FFT banks outer, every macro facing the band
# The inner edge is east, toward the top's spine from the left column. The
# macro's pins are on its bottom edge, so the upper macros stand as R0 and the
# lower ones as MX.
set width [[$bank_a getMaster] getWidth]
set height [[$bank_a getMaster] getHeight]
set west [$core xMin]
set east [expr {[$core xMax] - $width}]
set east [expr {$west + ($east - $west) / $site_width * $site_width}]
set bottom [$core yMin]
set top [expr {[$core yMax] - $height}]
set top [expr {$bottom + ($top - $bottom) / $row_height * $row_height}]

foreach {inst x y orient} [list \
        $ring_upper $east $top R0 \
        $ring_lower $east $bottom MX \
        $bank_a $west $top R0 \
        $bank_b $west $bottom MX] {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "Macro [$inst getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient"
}
