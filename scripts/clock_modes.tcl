# Wide against narrow clk_dsp insertion at the sample-bus capture registers, one corner
# tclsh scripts/clock_modes.tcl CORNER WIDE_ARRIVALS NARROW_ARRIVALS

set limit 0.3
lassign $argv corner wide_file narrow_file

set estimates {}
proc arrivals {file} {
    set channel [open $file]
    set found {}
    foreach line [split [string trim [read $channel]] \n] {
        if {[string match "estimate *" $line]} {
            lappend ::estimates "$file holds an $line"
            continue
        }
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            error "$file: cannot read '$line'"
        }
        dict set found {*}$line
    }
    close $channel
    if {![dict size $found]} {
        error "$file holds no register"
    }
    return $found
}
set wide [arrivals $wide_file]
set narrow [arrivals $narrow_file]
if {[lsort [dict keys $wide]] ne [lsort [dict keys $narrow]]} {
    error "the two modes name different capture registers"
}

set worst 0.0
set worst_pin ""
dict for {pin time} $wide {
    set difference [expr {[dict get $narrow $pin] - $time}]
    if {abs($difference) >= abs($worst)} {
        set worst $difference
        set worst_pin $pin
    }
}
set mean_wide [expr {[tcl::mathop::+ {*}[dict values $wide]] / [dict size $wide]}]
set mean_narrow [expr {[tcl::mathop::+ {*}[dict values $narrow]] / [dict size $narrow]}]
puts [format "wide against narrow, %s: %d capture registers, mean insertion %.3f ns wide and %.3f ns narrow" \
    $corner [dict size $wide] $mean_wide $mean_narrow]
puts [format "largest difference %+.3f ns (narrow minus wide) at %s, limit %.1f ns" $worst $worst_pin $limit]
puts "FIGURE clk_dsp_wide_narrow_${corner}_ns [format %.4f [expr {abs($worst)}]]"
foreach estimate $estimates {
    puts $estimate
}
if {abs($worst) > $limit || [llength $estimates]} {
    puts "clock_modes $corner: MISS"
    exit 1
}
puts "clock_modes $corner: met"
