# Worst flat setup and hold through each group of lane pins, one mode and corner a session
source [file join [file dirname [info script]] sta_levels.tcl]

if {$level ne "top"} {
    error "pin groups cross the lane boundary, so LEVEL must be top, not '$level'"
}

# Groups: name, lane pins, and the modes that need a path on the setup and on the hold side
# Outside shift the scan pins carry at most the SDC's 8 ns bounds, and in shift rst_n comes
# straight from the reset ports with no removal check, so those sides may have no path.
set groups {
    inputs  {smp_iq* smp_valid* cfg_data* cfg_slot cfg_valid} {wide narrow shift} {wide narrow shift}
    outputs {rpt_data* rpt_valid rpt_ready stat_active*}       {wide narrow shift} {wide narrow shift}
    rst_n   {rst_n}                                             {wide narrow shift} {wide narrow}
    scan    {scan_in* scan_out*}                                {shift}              {shift}
}

# rst_n is judged by recovery and removal alone, so its paths must end at an asynchronous pin.
# Its paths to the lane's clock gate enables are left to flat timing.
set async_pins [all_registers -async_pins]

proc worst_through {side pins reset} {
    set options [list -path_delay $side -through $pins -sort_by_slack -group_path_count 100 -endpoint_path_count 1]
    if {$reset} {
        lappend options -to $::async_pins
    }
    foreach end [find_timing_paths {*}$options] {
        if {([$end check_role] in {recovery removal}) == $reset} {
            return $end
        }
    }
    return ""
}

proc check_name {end side} {
    if {[$end is_path_delay]} {
        return [expr {$side eq "max" ? "max_delay" : "min_delay"}]
    }
    return [string map {" " _} [$end check_role]]
}

set missed {}
set counts {}
set summary {}
foreach {name patterns setup_modes hold_modes} $groups {
    set pins {}
    foreach lane $lanes {
        foreach pattern $patterns {
            lappend pins {*}[get_pins -quiet $lane/$pattern]
        }
    }
    if {![llength $pins]} {
        error "no lane pin matches $patterns"
    }
    lappend counts "$name [llength $pins]"

    set line "pin_group $mode $corner $name"
    foreach side {max min} label {setup hold} required [list $setup_modes $hold_modes] {
        set end [worst_through $side $pins [expr {$name eq "rst_n"}]]
        if {$end eq ""} {
            if {$mode in $required} {
                lappend missed "$name has no $label path"
                append line " $label no_path - -"
            } else {
                append line " $label not_timed - -"
            }
            continue
        }
        set slack [get_property $end slack]
        set endpoint [get_full_name [$end pin]]
        if {$slack < 0} {
            lappend missed "$name $label [format %.3f $slack] ns at $endpoint"
        }
        append line [format " %s %+.3f %s %s" $label $slack [check_name $end $side] $endpoint]
        puts "$name $label, worst path:"
        sta::report_path_ends [list $end]
    }
    lappend summary $line
}

puts "lane pins by group: [join $counts {, }]"
foreach line $summary {
    puts $line
}

if {[llength $unextracted]} {
    lappend missed "no parasitics for $unextracted"
}
if {[llength $missed]} {
    puts "pin_groups $mode $corner: MISS, [join $missed {; }]"
    exit 1
}
puts "pin_groups $mode $corner: met"
