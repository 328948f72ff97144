# Flat setup and hold slack of the sample bus, one mode and corner, for the check of the top's views
source [file join [file dirname [info script]] .. sta_levels.tcl]

if {[llength $unextracted]} {
    error "no parasitics for $unextracted"
}

# Worst path of one data edge and check at a port
proc worst_path {port edge side} {
    set path_ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $path_ends]} {
        error "[get_full_name $port] has no [dict get {max setup min hold} $side] check from a $edge edge"
    }
    return [lindex $path_ends 0]
}

set ports [get_ports {smp_valid smp_data[*]}]
set paths {}
foreach port $ports {
    foreach edge {rise fall} {
        foreach side {max min} {
            set path_end [worst_path $port $edge $side]
            set launch [[[$path_end path] start_path] arrival]
            dict set paths [get_full_name $port] $edge $side [dict create \
                launch [sta::time_sta_ui $launch] slack [sta::time_sta_ui [$path_end slack]]]
        }
    }
}

# The same paths without clock reconvergence credit
# The input delays count from a register on the clk_dsp tree, which shares the trunk with the
# capture registers, so flat timing takes back the derate on that shared part. A Liberty model
# holds no such shared path, so its slack is compared with flat slack less that credit.
# The clock's uncertainties follow from these paths' required times.
sta::set_crpr_enabled 0
set uncertainties {}
foreach port $ports {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach side {max min} {
            set path_end [worst_path $port $edge $side]
            set slack [sta::time_sta_ui [$path_end slack]]
            dict set paths $name $edge $side credit [expr {[dict get $paths $name $edge $side slack] - $slack}]
            set clock [$path_end target_clk_delay]
            set required [$path_end data_required_time]
            set margin [$path_end margin]
            if {$side eq "max"} {
                set period [[$path_end target_clk] period]
                dict lappend uncertainties setup [sta::time_sta_ui [expr {$period + $clock - $margin - $required}]]
            } else {
                dict lappend uncertainties hold [sta::time_sta_ui [expr {$required - $clock - $margin}]]
            }
        }
    }
}
dict for {check values} $uncertainties {
    set values [lsort -real $values]
    if {[lindex $values end] - [lindex $values 0] > 1e-5} {
        error "the sample-bus paths differ in $check uncertainty, [lindex $values 0] to [lindex $values end] ns"
    }
    dict set uncertainties $check [format %.6f [lindex $values 0]]
}

# Table for the view check
set stream [open $::env(FLAT_SLACKS) w]
puts $stream "# Flat sample-bus timing, $mode mode, $cell_view"
puts $stream [list set flat_clock [dict create period [sta::time_sta_ui $period] {*}$uncertainties]]
puts $stream [list set flat_paths $paths]
close $stream
puts "smp_arcs_flat $mode $corner: [dict size $paths] ports, clk_dsp period [format %.6f [sta::time_sta_ui $period]] ns,\
    uncertainty [dict get $uncertainties setup] ns setup and [dict get $uncertainties hold] ns hold, in $::env(FLAT_SLACKS)"
