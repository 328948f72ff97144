# Flat setup and hold across the lane boundary, one mode and corner a session
source [file join [file dirname [info script]] sta_levels.tcl]

set missed {}
proc judge {label slack} {
    if {$slack eq "none"} {
        lappend ::missed "$label has no constrained path"
        return "no path"
    }
    if {$slack < 0} {
        lappend ::missed "$label [format %.3f $slack] ns"
    }
    return [format "%+.3f ns" $slack]
}
proc worst {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        return none
    }
    return [get_property [lindex $paths 0] slack]
}

# Whole design
foreach side {max min} check {setup hold} {
    set slack [worst $side]
    set total [sta::total_negative_slack -$side]
    set count [sta::endpoint_violation_count $side]
    puts [format "flat %s %s %s %s: WNS %s, TNS %.3f ns, %d failing endpoints" $level $mode $corner $check \
        [judge "$check WNS" $slack] $total $count]
    puts "FIGURE flat_${check}_wns_${mode}_${corner}_ns [expr {$slack eq "none" ? "none" : [format %.4f $slack]}]"
}

# Paths across the lane boundary
# Every lane port but rst_n and scan_en is registered on both sides, so these
# paths run from a register in one level to a register in the other.
if {$level eq "top"} {
    set boundary [get_pins {u_lane*/*} -filter "name != clk_dsp"]
    puts "lane boundary: [llength $boundary] pins of [join $lanes {, }]"
    foreach side {max min} check {setup hold} {
        set slack [worst $side -through $boundary]
        puts [format "boundary %s %s %s: WNS %s" $mode $corner $check [judge "$check across the lane boundary" $slack]]
        report_checks -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1 -format end
        report_checks -path_delay $side -through $boundary -sort_by_slack -group_path_count 1 -fields {slew cap fanout} -digits 3
    }
} else {
    report_checks -path_delay max -sort_by_slack -group_path_count 1 -digits 3
    report_checks -path_delay min -sort_by_slack -group_path_count 1 -digits 3
}

if {[llength $unextracted]} {
    lappend missed "no parasitics for $unextracted"
}
if {[llength $missed]} {
    puts "flat_timing $level $mode $corner: MISS, [join $missed {; }]"
    exit 1
}
puts "flat_timing $level $mode $corner: met"
