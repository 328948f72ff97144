# The lane's earliest and latest clk_dsp sink and its skew against the window of one corner
# tclsh scripts/boundary/window_check.tcl WINDOW CORNER SINKS

if {[llength $argv] != 3} {
    error "usage: window_check.tcl WINDOW CORNER SINKS"
}
lassign $argv window_file corner sinks_file

proc read_lines {path} {
    if {![file isfile $path]} {
        error "$path is missing"
    }
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return $lines
}

# Window of the corner
set window {}
foreach line [read_lines $window_file] {
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    if {[llength $line] != 5 || [lindex $line 0] ne "window"
            || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]
            || ![string is double -strict [lindex $line 4]]} {
        error "$window_file: cannot read '$line'"
    }
    dict set window [lindex $line 1] [lrange $line 2 end]
}
if {![dict exists $window $corner]} {
    error "$window_file has no window for corner $corner"
}
lassign [dict get $window $corner] window_early window_late window_skew

# The lane's sinks, from clock_tree.tcl with LEVEL=lane
set arrivals {}
foreach line [read_lines $sinks_file] {
    if {[string match "estimate *" $line]} {
        error "$sinks_file holds an $line"
    }
    if {[catch {llength $line} count] || $count != 4 || ![string is double -strict [lindex $line 1]]
            || [lindex $line 2] ne "lane"} {
        error "$sinks_file: cannot read '$line'"
    }
    lappend arrivals [lrange $line 0 1]
}
if {![llength $arrivals]} {
    error "$sinks_file holds no sink"
}
set ranked [lsort -real -index 1 $arrivals]
lassign [lindex $ranked 0] early_pin early
lassign [lindex $ranked end] late_pin late
set skew [expr {$late - $early}]

puts [format "lane window %s: %d sinks from %.4f ns at %s to %.4f ns at %s, skew %.4f ns" \
    $corner [llength $arrivals] $early $early_pin $late $late_pin $skew]
puts [format "  window %.4f to %.4f ns, skew %.4f ns" $window_early $window_late $window_skew]

set missed {}
if {$early < $window_early} {
    lappend missed [format "earliest %.4f ns before %.4f ns" $early $window_early]
}
if {$late > $window_late} {
    lappend missed [format "latest %.4f ns after %.4f ns" $late $window_late]
}
if {$skew > $window_skew} {
    lappend missed [format "skew %.4f ns over %.4f ns" $skew $window_skew]
}
if {[llength $missed]} {
    puts "clock_window $corner: MISS, [join $missed {; }]"
    exit 1
}
puts [format "clock_window %s: met, %.4f ns to spare early and %.4f ns late" \
    $corner [expr {$early - $window_early}] [expr {$window_late - $late}]]
