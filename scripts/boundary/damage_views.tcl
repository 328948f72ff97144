# Damaged copies of the lane's views for lane-lp-views-bad: pin clk_dsp moved 0.84 um along
# the edge in the LEF, and cfg_valid's capacitance 20% higher in the typical Liberty
# tclsh scripts/boundary/damage_views.tcl SOURCE_FOLDER MOVED_PIN_FOLDER HIGH_CAPACITANCE_FOLDER

if {[llength $argv] != 3} {
    error "usage: damage_views.tcl SOURCE_FOLDER MOVED_PIN_FOLDER HIGH_CAPACITANCE_FOLDER"
}
lassign $argv source moved high
set views {str_lane.lef str_lane_slow.lib str_lane_typ.lib str_lane_fast.lib}

proc rewrite {path pattern script} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp -indices -line $pattern $text match]} {
        error "$path: nothing matches $pattern"
    }
    set text [string replace $text {*}$match [apply [list {line} $script] [string range $text {*}$match]]]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

foreach folder [list $moved $high] {
    file mkdir $folder
    foreach view $views {
        file copy -force $source/$view $folder/$view
    }
}

# The pin's rectangle is the first after PIN clk_dsp
rewrite $moved/str_lane.lef {PIN clk_dsp\n(?:.*\n)*?\s*RECT\s+\S+\s+\S+\s+\S+\s+\S+\s*;} {
    regexp {^(.*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;)$} $line -> head x1 y1 x2 y2 tail
    format "%s%s %.2f %s %.2f%s" $head $x1 [expr {$y1 + 0.84}] $x2 [expr {$y2 + 0.84}] $tail
}

rewrite $high/str_lane_typ.lib {pin\("cfg_valid"\) \{\n(?:.*\n)*?\s*capacitance : [0-9.]+;} {
    regexp {^(.*capacitance : )([0-9.]+)(;)$} $line -> head value tail
    format "%s%.4f%s" $head [expr {$value * 1.2}] $tail
}
puts "damaged views: $moved (clk_dsp moved), $high (cfg_valid 20% higher at typ)"
