# North-edge pin order, west to east. The clock pins sit over the spine, where the clock
# switch starts the clk_dsp trunk; the sample bus lies west of them and the report bus east.
# Groups are 20 um apart and pins within a group 4.8 um apart, all on Metal4.

proc bits {name first last} {
    set names {}
    for {set index $first} {$index <= $last} {incr index} {
        lappend names "$name\[$index\]"
    }
    return $names
}

set west_groups [list \
    [list scan_mode scan_en {*}[bits scan_in 0 17]] \
    [list rst_sys_n rst_dsp_n] \
    [list smp_valid {*}[bits smp_data 0 31]] \
    [list scan_clk]]
set clock_group [list clk_n clk_w]
set east_groups [list \
    [list clk_sys] \
    [list rpt_ready rpt_valid {*}[bits rpt_data 0 63]] \
    [list sys_narrow sys_smp_narrow sys_narrow_ack] \
    [list {*}[bits scan_out 0 17]]]

set pin_pitch 4.8
set group_gap 20.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {round([$die xMax] / 2.0 / $dbu / 0.48) * 0.48}]
set top [expr {double([$die yMax]) / $dbu}]

# clk_n and clk_w straddle the spine's centre line
set positions {}
set x [expr {$centre - $pin_pitch / 2}]
foreach name $clock_group {
    lappend positions $name $x
    set x [expr {$x + $pin_pitch}]
}
set east_start [expr {$x - $pin_pitch + $group_gap}]

set x [expr {$centre - $pin_pitch / 2 - $group_gap}]
foreach group [lreverse $west_groups] {
    foreach name [lreverse $group] {
        lappend positions $name $x
        set x [expr {$x - $pin_pitch}]
    }
    set x [expr {$x + $pin_pitch - $group_gap}]
}

set x $east_start
foreach group $east_groups {
    foreach name $group {
        lappend positions $name $x
        set x [expr {$x + $pin_pitch}]
    }
    set x [expr {$x - $pin_pitch + $group_gap}]
}

set placed 0
foreach {name x} $positions {
    if {[$block findBTerm $name] eq "NULL"} {
        error "pin order names $name, which the top does not have"
    }
    place_pin -pin_name $name -layer Metal4 -location [list $x $top] -pin_size {0.3 1.0} -force_to_die_boundary
    incr placed
}
if {$placed != [llength [$block getBTerms]]} {
    error "pin order places $placed of [llength [$block getBTerms]] ports"
}
