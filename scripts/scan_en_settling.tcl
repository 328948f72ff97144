# scan_en from the top's port to every scan flop of both levels, one corner a session
source [file join [file dirname [info script]] sta_levels.tcl]

if {$level ne "top" || $mode ne "shift"} {
    error "scan_en is followed from the top's port in test mode, so LEVEL must be top and MODE shift"
}

# Free scan_en
# The shift SDC holds it at 1. We give it no input delay, so its paths stay unclocked and
# every figure is a bare delay from the port, with the SDC's derates.
set port [get_ports scan_en]
unset_case_analysis $port

# Scan flops and clock gates of both levels
set registers [all_registers -edge_triggered]
set flop_enables [get_pins -quiet -of_objects $registers -filter "lib_pin_name == SCE"]
set gate_cells [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]
set gate_enables [get_pins -quiet -of_objects $gate_cells -filter "lib_pin_name == SCE"]
if {![llength $flop_enables] || ![llength $gate_enables]} {
    error "found [llength $flop_enables] scan flops and [llength $gate_enables] clock gates with an SCE pin"
}

# Longest and shortest delay from the port, over both edges at each pin
proc settling {label pins} {
    set longest {-1 "" ""}
    set shortest {1e30 "" ""}
    foreach path_delay {max_rise max_fall min_rise min_fall} {
        set ends [find_timing_paths -from $::port -to $pins -path_delay $path_delay -unconstrained \
            -group_path_count [llength $pins] -endpoint_path_count 1]
        if {[llength $ends] != [llength $pins]} {
            set reached [dict create]
            foreach end $ends {
                dict set reached [get_full_name [$end pin]] 1
            }
            set missing {}
            foreach pin $pins {
                if {![dict exists $reached [get_full_name $pin]]} {
                    lappend missing [get_full_name $pin]
                }
            }
            error "scan_en reaches [llength $ends] of [llength $pins] $label enables ($path_delay),\
                not [lrange $missing 0 2]"
        }
        foreach end $ends {
            set points [get_property $end points]
            set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
            if {[string match max* $path_delay] && $delay > [lindex $longest 0]} {
                set longest [list $delay [$end pin] $path_delay]
            }
            if {[string match min* $path_delay] && $delay < [lindex $shortest 0]} {
                set shortest [list $delay [$end pin] $path_delay]
            }
        }
    }

    foreach extreme [list $longest $shortest] name {longest shortest} {
        lassign $extreme delay pin path_delay
        puts [format "%s %s, %.3f ns to %s (%s):" $label $name $delay [get_full_name $pin] $path_delay]
        report_checks -from $::port -to $pin -path_delay $path_delay -unconstrained -fields {slew cap fanout} -digits 3
    }
    return [list [lindex $longest 0] [get_full_name [lindex $longest 1]] [lindex $shortest 0] [get_full_name [lindex $shortest 1]]]
}

# The lanes' flops apart, since release 1.2 changes only the lane
set lane_enables {}
foreach pin $flop_enables {
    if {[string match u_lane?/* [get_full_name $pin]]} {
        lappend lane_enables $pin
    }
}
if {![llength $lane_enables]} {
    error "no scan flop in [join $lanes {, }]"
}

set flops [settling "scan flop" $flop_enables]
set lane_flops [settling "lane scan flop" $lane_enables]
set gates [settling "clock gate" $gate_enables]

lassign $flops longest latest shortest earliest
puts [format "scan_en %s: %d scan flops, longest %.3f ns to %s, shortest %.3f ns to %s" \
    $corner [llength $flop_enables] $longest $latest $shortest $earliest]
lassign $lane_flops lane_longest lane_latest lane_shortest lane_earliest
puts [format "scan_en %s: %d scan flops in the lanes, longest %.3f ns to %s, shortest %.3f ns to %s" \
    $corner [llength $lane_enables] $lane_longest $lane_latest $lane_shortest $lane_earliest]
lassign $gates gate_longest gate_latest gate_shortest gate_earliest
puts [format "scan_en %s: %d clock gates, longest %.3f ns to %s, shortest %.3f ns to %s" \
    $corner [llength $gate_enables] $gate_longest $gate_latest $gate_shortest $gate_earliest]
puts "FIGURE scan_en_longest_${corner}_ns [format %.4f $longest]"
puts "FIGURE scan_en_shortest_${corner}_ns [format %.4f $shortest]"

if {[llength $unextracted]} {
    puts "scan_en_settling $corner: no parasitics for $unextracted, so the figures are estimates"
    exit 1
}
puts [format "scan_en settles within %.3f ns of its change at the port, %s corner (at the earliest scan flop after %.3f ns)" \
    $longest $corner $shortest]
