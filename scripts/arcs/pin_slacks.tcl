# Worst flat setup and hold slack through every lane pin, one mode and corner
source [file join [file dirname [info script]] .. sta_levels.tcl]

if {$level ne "top"} {
    error "LEVEL must be top, not '$level'"
}
if {[llength $unextracted]} {
    error "no parasitics for $unextracted"
}

# Worst path through one pin as {slack startpoint endpoint}, or none
proc worst_through {pin side} {
    set path_ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $path_ends]} {
        return {none - -}
    }
    set path_end [lindex $path_ends 0]
    return [list [format %.4f [get_property $path_end slack]] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

set rows {}
set timed {max 0 min 0}
foreach lane $lanes {
    set lane_worst {max {none - -} min {none - -}}
    set clock_pin {}
    foreach pin [get_pins $lane/*] {
        set name [string range [get_full_name $pin] [string length $lane/] end]
        set direction [get_property $pin direction]
        if {$name eq "clk_dsp"} {
            set clock_pin $pin
            continue
        }
        set row [list $lane $name $direction]
        foreach side {max min} {
            set worst [worst_through $pin $side]
            lassign $worst slack from to
            if {$slack ne "none"} {
                dict incr timed $side

                # The views hold no arc from an input to an output, so every path through a
                # lane pin starts or ends at a lane register. The clk_dsp row below rests on that.
                set inside [expr {$direction eq "input" ? $to : $from}]
                if {![string match $lane/* $inside]} {
                    error "the worst $side path through [get_full_name $pin] runs from $from to $to, outside $lane"
                }
                if {[lindex [dict get $lane_worst $side] 0] eq "none" || $slack < [lindex [dict get $lane_worst $side] 0]} {
                    dict set lane_worst $side $worst
                }
            }
            lappend row {*}$worst
        }
        lappend rows $row
    }

    # clk_dsp carries no data path of its own. A path that its insertion moves has a lane
    # register at one end and crosses a data pin, so it takes the worst of those pins.
    if {$clock_pin eq ""} {
        error "$lane has no clk_dsp pin"
    }
    lappend rows [list $lane clk_dsp [get_property $clock_pin direction] {*}[dict get $lane_worst max] {*}[dict get $lane_worst min]]
}

if {![dict get $timed max] || ![dict get $timed min]} {
    error "no lane pin has a constrained path, setup on [dict get $timed max] and hold on [dict get $timed min]"
}

# Table, written whole or not at all
set table $::env(PIN_SLACKS)
set stream [open $table.part w]
puts $stream "# Worst flat slack through the lane pins, mode $mode, corner $corner ($cell_view)"
puts $stream [join {lane pin direction setup_ns setup_from setup_to hold_ns hold_from hold_to} \t]
foreach row $rows {
    puts $stream [join $row \t]
}
puts $stream "# end, [llength $rows] pins"
close $stream
file rename -force $table.part $table
puts "pin_slacks $mode $corner: [llength $rows] pins of [join $lanes {, }], [dict get $timed max] with a setup path\
    and [dict get $timed min] with a hold path, in $table"
