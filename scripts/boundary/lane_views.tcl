# The new lane's LEF against release 1.0's, and a report of its Liberty pin capacitances
# tclsh scripts/boundary/lane_views.tcl RELEASED_FOLDER NEW_FOLDER

if {[llength $argv] != 2} {
    error "usage: lane_views.tcl RELEASED_FOLDER NEW_FOLDER"
}
lassign $argv released new

# A pin's capacitance in the views is its wire inside the lane plus the input of its port cell,
# which keeps its master and place, so only the rerouted wire can move it. The weakest top cells
# that drive a lane pin (sg13g2_sdfrbpq_1 and sg13g2_buf_1) slow down by about 5 ps per fF at the
# slow corner, so 0.6 fF moves them by 3 ps. clk_dsp hangs with a second lane on one sg13g2_buf_8
# of the trunk (0.6 ps per fF), so 2.5 fF keeps that buffer within 3 ps as well.
# Figures beyond these bounds are listed but do not fail, because a lane routed anew cannot hold
# them and the top's sign-off with the new views decides instead. The LEF must still be identical.
set bound 0.6
set bounds {clk_dsp 2.5}
set corners {slow typ fast}

proc read_file {path} {
    if {![file isfile $path]} {
        error "$path is missing"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {$text eq ""} {
        error "$path is empty"
    }
    return $text
}

# LEF, byte for byte
set released_lef [read_file $released/str_lane.lef]
set new_lef [read_file $new/str_lane.lef]
set lef_pins [regexp -all -inline -line {^\s*PIN\s+(\S+)\s*$} $released_lef]
set lef_pins [lmap {line name} $lef_pins {set name}]
if {![regexp -line {^MACRO str_lane\s*$} $released_lef] || ![llength $lef_pins]} {
    error "$released/str_lane.lef holds no macro str_lane with pins"
}
set failures {}
if {$released_lef eq $new_lef} {
    puts [format "LEF: identical to release 1.0's (%d pins, %d bytes)" [llength $lef_pins] [string length $new_lef]]
} else {
    set old_lines [split $released_lef \n]
    set new_lines [split $new_lef \n]
    set section "the header"
    for {set index 0} {$index < max([llength $old_lines], [llength $new_lines])} {incr index} {
        set line [lindex $old_lines $index]
        if {$line ne [lindex $new_lines $index]} {
            break
        }
        if {[regexp {^\s*(PIN|MACRO|OBS)\s*(\S*)} $line -> keyword name]} {
            set section [string trim "$keyword $name"]
        }
    }
    puts "LEF: differs from release 1.0's at line [expr {$index + 1}], in $section"
    puts "  release 1.0: [string trim [lindex $old_lines $index]]"
    puts "  new lane:    [string trim [lindex $new_lines $index]]"
    lappend failures "LEF differs in $section"
}

# Pin capacitances of one Liberty view, in fF, as {pin {attribute value ...} ...}
# Bus groups count as pins under their own name.
proc capacitances {path} {
    set text [read_file $path]
    if {![regexp -line {^\s*capacitive_load_unit\s*\(\s*1\s*,\s*(pf|ff)\s*\)\s*;} [string tolower $text] -> unit]} {
        error "$path: no capacitive_load_unit of 1 pF or 1 fF"
    }
    set scale [expr {$unit eq "pf" ? 1000.0 : 1.0}]
    set stack {}
    set found {}
    set number {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?}
    set count 0
    foreach line [split $text \n] {
        incr count
        set inner [lindex $stack end]
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> group name]} {
            lappend stack [list $group $name]
        } elseif {[lindex $inner 0] in {pin bus} && [lindex $stack 1] eq {cell str_lane}
                && [string match *capacitance* $line]} {
            set pin [lindex $inner 1]
            if {[regexp "^\\s*(capacitance|rise_capacitance|fall_capacitance)\\s*:\\s*($number)\\s*;\\s*\$" \
                    $line -> attribute value]} {
                dict set found $pin $attribute [expr {$value * $scale}]
            } elseif {[regexp "^\\s*((?:rise|fall)_capacitance_range)\\s*\\(\\s*($number)\\s*,\\s*($number)\\s*\\)\\s*;\\s*\$" \
                    $line -> attribute low high]} {
                dict set found $pin $attribute.min [expr {$low * $scale}]
                dict set found $pin $attribute.max [expr {$high * $scale}]
            } else {
                error "$path line $count: cannot read '[string trim $line]'"
            }
        }
        set closing [regexp -all {\}} $line]
        if {$closing > [llength $stack]} {
            error "$path line $count: unbalanced braces"
        }
        set stack [lrange $stack 0 end-$closing]
    }
    if {[llength $stack]} {
        error "$path: [llength $stack] groups left open"
    }
    if {![dict size $found]} {
        error "$path: no pin capacitance in cell str_lane"
    }
    return $found
}

# Liberty pin capacitances, corner by corner
set table {}
foreach corner $corners {
    set view str_lane_$corner.lib
    set before [capacitances $released/$view]
    set after [capacitances $new/$view]
    foreach pin $lef_pins {
        if {![dict exists $before $pin capacitance]} {
            error "$released/$view gives no capacitance for LEF pin $pin"
        }
    }
    foreach pin [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        foreach side {before after} label {"release 1.0's" "the new lane's"} {
            if {![dict exists [set $side] $pin]} {
                lappend failures "$pin is missing from $label $view"
            }
        }
        if {![dict exists $before $pin] || ![dict exists $after $pin]} {
            continue
        }
        set attributes [lsort -unique [concat [dict keys [dict get $before $pin]] [dict keys [dict get $after $pin]]]]
        foreach attribute $attributes {
            if {![dict exists $before $pin $attribute] || ![dict exists $after $pin $attribute]} {
                lappend failures "$pin $attribute is in only one $view"
                continue
            }
            dict set table [list $pin $attribute] $corner [list [dict get $before $pin $attribute] [dict get $after $pin $attribute]]
        }
    }
}

# Every pin's figures
puts "pin capacitance in fF, release 1.0 and new lane at each corner, bound $bound fF\
    ([join [lmap {pin limit} $bounds {format "%s %s fF" $pin $limit}] {, }])"
puts [format "%-18s %-24s %-22s %-22s %-22s" pin attribute {*}$corners]
set worst 0.0
set worst_at ""
set over {}
set figures 0
foreach key [lsort -dictionary [dict keys $table]] {
    lassign $key pin attribute
    set limit [expr {[dict exists $bounds $pin] ? [dict get $bounds $pin] : $bound}]
    set cells {}
    foreach corner $corners {
        if {![dict exists $table $key $corner]} {
            lappend cells -
            continue
        }
        lassign [dict get $table $key $corner] before after
        set difference [expr {$after - $before}]
        lappend cells [format "%7.2f %7.2f %+6.2f" $before $after $difference]
        incr figures
        if {abs($difference) >= abs($worst)} {
            set worst $difference
            set worst_at "$pin $attribute $corner"
        }
        if {abs($difference) > $limit} {
            lappend over [format "%s %s %s %+.2f fF (%.2f to %.2f), bound %s fF" \
                $pin $attribute $corner $difference $before $after $limit]
        }
    }
    puts [format "%-18s %-24s %-22s %-22s %-22s" $pin $attribute {*}$cells]
}
if {![dict size $table]} {
    error "no pin capacitance to compare"
}
if {$worst == 0.0} {
    puts "largest difference: none, every one of $figures pin figures is equal"
} else {
    puts [format "largest difference: %+.2f fF at %s, over %d pin figures" $worst $worst_at $figures]
}
foreach item $over {
    puts "  over: $item"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "  fail: $failure"
    }
    puts "lane_views: FAIL on [llength $failures] items"
    exit 1
}
puts "lane_views: LEF identical, [llength $over] of $figures pin capacitance figures beyond their bound"
