# clk_dsp insertion from the block port and skew over its sinks, one mode and corner a session
source [file join [file dirname [info script]] sta_levels.tcl]

set insertion_limit 5.1
set lane_skew_limit 0.6
set block_skew_limit 0.8

if {$mode eq "shift"} {
    error "clk_dsp insertion and skew are judged in wide and narrow mode only"
}
if {$level eq "top"} {
    set port [expr {$mode eq "wide" ? "clk_w" : "clk_n"}]
} else {
    set port clk_dsp
}

# Insertion and skew are figures of the tree itself, so the OCV derates are taken off
unset_timing_derate

# clk_dsp from its source port
# A stop on the switch output itself would leave clk_dsp without its source latency
# (OpenSTA warning 1062), and every figure below would then be short by that much.
if {$level eq "top"} {
    set root [get_property [get_clocks clk_dsp] sources]
    set root_arrival [get_property $root arrival_max_rise]
    if {![string is double -strict $root_arrival] || !($root_arrival > 0)} {
        error "the switch output [get_full_name $root] shows no latency from $port"
    }
    puts [format "switch output %s: %.3f ns from %s" [get_full_name $root] $root_arrival $port]
}

# Sinks: register clock pins and SRAM clock pins on clk_dsp
# Clock gates are part of the tree, so the registers behind them count in their place.
# Times are arrivals of the rising edge, from the port's edge.
set sinks {}
set sink_of {}
set kinds {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk_dsp]] {
    if {"clk_dsp" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        continue
    }
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "clk_dsp does not reach $name"
    }
    set cell [get_cells -of_objects $pin]
    set group [expr {[regexp {^(u_lane\d)/} $name -> lane] ? $lane : $level}]
    set kind [expr {[string match RM_IHPSG13_* [get_property $cell ref_name]] ? "SRAM" : "register"}]
    dict set sinks $name [list $arrival $group $kind]
    dict set sink_of [get_full_name $cell] $name
    dict incr kinds "$group $kind"
}
if {![dict size $sinks]} {
    error "clk_dsp reaches no register"
}

# The source clock must end at the switch output's loads. The search does not carry it past
# the clk_dsp definition, but the clock network does, and that second clock on every sink is
# what chip integration would see.
if {$level eq "top"} {
    set doubled {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $port]] {
        if {[dict exists $sinks [get_full_name $pin]]} {
            lappend doubled [get_full_name $pin]
        }
    }
    if {[llength $doubled]} {
        error "$port also reaches [llength $doubled] clk_dsp sinks, among them [lindex $doubled 0]"
    }
}

puts "sinks counted ($mode, $corner), clk_dsp from port $port:"
dict for {key count} $kinds {
    lassign $key group kind
    puts [format "  %-8s %6d %s clock pins" $group $count $kind]
}

# Insertion and skew
set missed {}
proc spread {names} {
    set ranked [lsort -real -index 1 [lmap name $names {list $name [lindex [dict get $::sinks $name] 0]}]]
    return [list {*}[lindex $ranked 0] {*}[lindex $ranked end]]
}
lassign [spread [dict keys $sinks]] early_pin early late_pin late
puts [format "insertion %s %s from %s: %.3f ns at %s (earliest %.3f ns at %s), limit %.1f ns" \
    $mode $corner $port $late $late_pin $early $early_pin $insertion_limit]
puts "FIGURE clk_dsp_insertion_${mode}_${corner}_ns [format %.4f $late]"
if {$late > $insertion_limit} {
    lappend missed [format "insertion %.3f ns" $late]
}

set groups [lsort -unique [lmap {name value} $sinks {lindex $value 1}]]
foreach group $groups {
    set members [dict keys [dict filter $sinks script {name value} {expr {[lindex $value 1] eq $group}}]]
    lassign [spread $members] early_pin early late_pin late
    set skew [expr {$late - $early}]
    if {$group eq "top"} {
        puts [format "arrival spread in the top's own sinks: %.3f ns (%.3f to %.3f ns)" $skew $early $late]
        continue
    }
    puts [format "skew %s %s %s: %.3f ns, from %.3f ns at %s to %.3f ns at %s, limit %.1f ns" \
        $group $mode $corner $skew $early $early_pin $late $late_pin $lane_skew_limit]
    puts "FIGURE clk_dsp_skew_${group}_${mode}_${corner}_ns [format %.4f $skew]"
    if {$skew > $lane_skew_limit} {
        lappend missed [format "skew in %s %.3f ns" $group $skew]
    }
    set registers [dict keys [dict filter $sinks script {name value} {
        expr {[lindex $value 1] eq $group && [lindex $value 2] eq "register"}}]]
    lassign [spread $registers] early_pin early late_pin late
    puts [format "  registers alone %.3f ns (%.3f to %.3f ns), SRAM clock pins %s" [expr {$late - $early}] $early $late \
        [join [lmap name $members {
            if {[lindex [dict get $sinks $name] 2] ne "SRAM"} continue
            format %.3f [lindex [dict get $sinks $name] 0]}] {, }]]
}
if {$level eq "top"} {
    lassign [spread [dict keys $sinks]] early_pin early late_pin late
    set skew [expr {$late - $early}]
    puts [format "skew block %s %s: %.3f ns, from %.3f ns at %s to %.3f ns at %s, limit %.1f ns" \
        $mode $corner $skew $early $early_pin $late $late_pin $block_skew_limit]
    puts "FIGURE clk_dsp_skew_block_${mode}_${corner}_ns [format %.4f $skew]"
    if {$skew > $block_skew_limit} {
        lappend missed [format "skew across the block %.3f ns" $skew]
    }
}

# Sample-bus capture registers, the first registers behind smp_valid and smp_data
# Their arrivals go to the file ARRIVALS, where clock_modes.tcl compares the modes.
if {$level eq "top"} {
    set ports [get_ports {smp_valid smp_data[*]}]
    set captures {}
    set starts {}
    foreach path [find_timing_paths -from $ports -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
        dict set starts [get_full_name [get_property $path startpoint]] 1
        set cell [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
        if {[dict exists $sink_of $cell]} {
            set name [dict get $sink_of $cell]
            dict set captures $name [lindex [dict get $sinks $name] 0]
        }
    }
    if {[dict size $starts] < [llength $ports]} {
        error "only [dict size $starts] of the [llength $ports] sample-bus ports start a timed path"
    }
    if {[dict size $captures] < [llength $ports]} {
        error "[dict size $captures] clk_dsp registers capture the [llength $ports] sample-bus ports"
    }
    set file [open $::env(ARRIVALS) w]
    if {[llength $unextracted]} {
        puts $file "estimate without parasitics for $unextracted"
    }
    dict for {name arrival} $captures {
        puts $file "$name $arrival"
    }
    close $file
    set times [dict values $captures]
    puts [format "sample-bus capture registers: %d, insertion %.3f to %.3f ns (written to %s)" \
        [dict size $captures] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $::env(ARRIVALS)]
}

# Every sink with its arrival, group and kind, if SINKS names a file
if {[info exists ::env(SINKS)]} {
    set file [open $::env(SINKS) w]
    if {[llength $unextracted]} {
        puts $file "estimate without parasitics for $unextracted"
    }
    dict for {name value} $sinks {
        puts $file [list $name {*}$value]
    }
    close $file
}

if {[llength $unextracted]} {
    lappend missed "no parasitics for $unextracted"
}
if {[llength $missed]} {
    puts "clock_tree $level $mode $corner: MISS, [join $missed {; }]"
    exit 1
}
puts "clock_tree $level $mode $corner: met"
