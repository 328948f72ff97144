# clk_dsp sink window of the lane at each corner, from release 1.1's flat clock tree
# tclsh scripts/boundary/window.tcl SINK_FOLDER RELEASE_REPORT WINDOW

if {[llength $argv] != 3} {
    error "usage: window.tcl SINK_FOLDER RELEASE_REPORT WINDOW"
}
lassign $argv folder report window_file

set insertion_limit 5.1
set block_skew_limit 0.8
set lane_skew_limit 0.6
set corners {slow typ fast}
set modes {wide narrow}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# Sink files of clock_tree.tcl: name, arrival, group and kind on each line
proc read_sinks {path} {
    if {![file isfile $path]} {
        error "$path is missing"
    }
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set found {}
    foreach line $lines {
        if {[string match "estimate *" $line]} {
            error "$path holds an $line"
        }
        if {[catch {llength $line} count] || $count != 4 || ![string is double -strict [lindex $line 1]]} {
            error "$path: cannot read '$line'"
        }
        dict set found [lindex $line 0] [lrange $line 1 end]
    }
    if {![dict size $found]} {
        error "$path holds no sink"
    }
    return $found
}

# Earliest and latest of a list of {name arrival}
proc extremes {pairs} {
    set ranked [lsort -real -index 1 $pairs]
    return [list {*}[lindex $ranked 0] {*}[lindex $ranked end]]
}

# Figures that the release's own log printed to 1 ps
proc agree {log what printed figure} {
    if {abs($printed - $figure) > 0.0011} {
        error [format "%s gives %s as %.3f ns, the sink file %.4f ns" $log $what $printed $figure]
    }
}

set text {}
proc note {args} {
    lappend ::text [string trimright "# [join $args]"]
}

note "clk_dsp sink window of str_lane, from release 1.1's flat clock tree (release 1.0's lane in"
note "release 1.1's top), with the lane's own check at each corner"
note ""
note "Arrivals are in ns from the lane's clk_dsp port, as clock_tree.tcl measures them with LEVEL=lane"
note "(through the port's sign-off driving cell). Placed in the top, a lane sees each sink later by"
note "its trunk offset T, the sink's flat arrival less its arrival in the lane alone. We take T sink"
note "by sink from release 1.0's lane, so it is the top's trunk delay to the lane pin less the delay"
note "of that driving cell. With the top's own sinks between E and L, and T between Tmin and Tmax"
note "over the four lanes, each mode gives"
note "  earliest >= L - $block_skew_limit - Tmin               (block skew against the top's latest sink)"
note "  latest   <= min($insertion_limit, E + $block_skew_limit) - Tmax      (insertion, and block skew against the top's earliest)"
note "  skew     <= min($lane_skew_limit - spread of T in one lane, $block_skew_limit - (Tmax - Tmin))"
note "and a corner takes the tighter bound of wide and narrow. Release 1.1's report has slow and fast"
note "only, so the typical figures come from the same script on its sign-off netlists and extraction."
note "Each corner ends in a line: window CORNER EARLIEST LATEST SKEW, in ns."
note ""

set windows {}
foreach corner $corners {
    set alone [read_sinks $folder/lane_$corner.sinks]
    dict for {name value} $alone {
        if {[lindex $value 1] ne "lane"} {
            error "$folder/lane_$corner.sinks: $name is in group [lindex $value 1], not lane"
        }
    }
    lassign [extremes [lmap {name value} $alone {list $name [lindex $value 0]}]] early_pin early late_pin late

    set rows {}
    set bounds {}
    foreach mode $modes {
        set flat [read_sinks $folder/top_${mode}_$corner.sinks]
        set own [lmap {name value} [dict filter $flat script {name value} {expr {[lindex $value 1] eq "top"}}] {
            list $name [lindex $value 0]}]
        if {![llength $own]} {
            error "$folder/top_${mode}_$corner.sinks holds none of the top's own sinks"
        }
        lassign [extremes $own] top_early_pin top_early top_late_pin top_late
        dict set rows "top's own sinks" $mode [format "%.4f to %.4f" $top_early $top_late]

        # Trunk offsets, sink by sink
        set offset_low 1e9
        set offset_high -1e9
        set lane_spread 0.0
        foreach lane $lanes {
            set offsets {}
            dict for {name value} $alone {
                if {![dict exists $flat $lane/$name]} {
                    error "$folder/top_${mode}_$corner.sinks has no $lane/$name, so its lane is not the one run alone"
                }
                lappend offsets [expr {[lindex [dict get $flat $lane/$name] 0] - [lindex $value 0]}]
            }
            set in_lane [llength [dict keys $flat $lane/*]]
            if {$in_lane != [dict size $alone]} {
                error "$lane has $in_lane sinks in the top and [dict size $alone] alone"
            }
            set low [tcl::mathfunc::min {*}$offsets]
            set high [tcl::mathfunc::max {*}$offsets]
            dict set rows "$lane T" $mode [format "%.4f to %.4f" $low $high]
            set offset_low [expr {min($offset_low, $low)}]
            set offset_high [expr {max($offset_high, $high)}]
            set lane_spread [expr {max($lane_spread, $high - $low)}]
        }

        # The release's own log, where it exists
        set log $report/top_${mode}_$corner.log
        if {[file isfile $log]} {
            set channel [open $log]
            set logged [read $channel]
            close $channel
            if {![regexp {arrival spread in the top's own sinks: \S+ ns \((\S+) to (\S+) ns\)} $logged -> printed_early printed_late]} {
                error "$log gives no spread of the top's own sinks"
            }
            agree $log "the top's earliest sink" $printed_early $top_early
            agree $log "the top's latest sink" $printed_late $top_late
            foreach lane $lanes {
                if {![regexp "skew $lane $mode $corner: \\S+ ns, from (\\S+) ns at \\S+ to (\\S+) ns at" $logged -> printed_early printed_late]} {
                    error "$log gives no skew for $lane"
                }
                set arrivals [lmap {name value} [dict filter $flat key $lane/*] {lindex $value 0}]
                agree $log "$lane's earliest sink" $printed_early [tcl::mathfunc::min {*}$arrivals]
                agree $log "$lane's latest sink" $printed_late [tcl::mathfunc::max {*}$arrivals]
            }
            dict set rows "release 1.1's report" $mode "agrees to 1 ps"
        } elseif {$corner ne "typ"} {
            error "$log is missing"
        } else {
            dict set rows "release 1.1's report" $mode "has no typ corner"
        }

        set earliest [expr {$top_late - $block_skew_limit - $offset_low}]
        set latest [expr {min($insertion_limit, $top_early + $block_skew_limit) - $offset_high}]
        set skew [expr {min($lane_skew_limit - $lane_spread, $block_skew_limit - ($offset_high - $offset_low))}]
        dict set rows "Tmin, Tmax" $mode [format "%.4f, %.4f" $offset_low $offset_high]
        dict set rows "spread of T in one lane" $mode [format "%.4f" $lane_spread]
        dict set rows "earliest bound" $mode [format "%.4f" $earliest]
        dict set rows "latest bound" $mode [format "%.4f" $latest]
        dict set rows "skew bound" $mode [format "%.4f" $skew]
        dict set bounds $mode [list $earliest $latest $skew]
    }

    set earliest [tcl::mathfunc::max {*}[lmap {mode bound} $bounds {lindex $bound 0}]]
    set latest [tcl::mathfunc::min {*}[lmap {mode bound} $bounds {lindex $bound 1}]]
    set skew [tcl::mathfunc::min {*}[lmap {mode bound} $bounds {lindex $bound 2}]]
    if {$latest - $earliest < $skew} {
        error [format "the %s window from %.4f to %.4f ns is narrower than its skew bound %.4f ns" $corner $earliest $latest $skew]
    }

    note [format "%-26s %-20s %-20s" $corner {*}$modes]
    dict for {label values} $rows {
        note [format "  %-24s %-20s %-20s" $label {*}[lmap mode $modes {dict get $values $mode}]]
    }
    note [format "  release 1.0's lane alone: %.4f to %.4f ns (skew %.4f ns), %.4f ns inside the earliest bound and %.4f ns inside the latest" \
        $early $late [expr {$late - $early}] [expr {$early - $earliest}] [expr {$latest - $late}]]
    lappend windows [format "window %s %.4f %.4f %.4f" $corner $earliest $latest $skew]
    lappend ::text [lindex $windows end] "#"
}

set channel [open $window_file w]
puts $channel [join $text \n]
close $channel
puts [join $windows \n]
puts "written to $window_file"
