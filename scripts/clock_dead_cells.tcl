# clk_dsp tree cells that reach no sink, for a lane built without dummy loads
source [file join [file dirname [info script]] sta_levels.tcl]

# Sinks: clock pins of registers, latches and SRAMs
set sinks {}
set registers {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] 1
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
}

# Tree cells from the port down, each with the cells that feed it the clock
# Antenna diodes have no output, so they stay loads of their net.
set root [get_nets -quiet clk_dsp]
if {![llength $root]} {
    error "the lane has no clk_dsp net"
}
set feeders {}
set masters {}
set reached {}
set nets [list $root]
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set feeder [expr {[llength $driver] ? [get_full_name [get_cells -of_objects $driver]] : ""}]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $sinks [get_full_name $pin]]} {
            dict lappend reached $name $feeder
            continue
        }
        if {[dict exists $registers $name]} {
            error "clk_dsp reaches [get_full_name $pin], which is not a clock pin"
        }
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {![llength $outputs]} {
            continue
        }
        if {[dict exists $feeders $name]} {
            dict lappend feeders $name $feeder
            continue
        }
        dict set feeders $name [list $feeder]
        dict set masters $name [get_property $cell ref_name]
        foreach output $outputs {
            set next [get_nets -quiet -of_objects $output]
            if {$next ni {"" NULL}} {
                lappend nets $next
            }
        }
    }
}
if {![dict size $reached]} {
    error "clk_dsp reaches no sink"
}

# Cells above a reached sink are live
set live {}
set stack [concat {*}[dict values $reached]]
while {[llength $stack]} {
    set name [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$name eq "" || [dict exists $live $name]} {
        continue
    }
    dict set live $name 1
    lappend stack {*}[dict get $feeders $name]
}

puts [format "clk_dsp tree: %d cells, %d of %d sinks reached" [dict size $feeders] [dict size $reached] [dict size $registers]]
set dead 0
foreach name [lsort -dictionary [dict keys $feeders]] {
    if {![dict exists $live $name]} {
        puts "  dead $name [dict get $masters $name]"
        incr dead
    }
}
if {$dead} {
    puts "clock_tree lane dead cells: $dead, MISS"
    exit 1
}
puts "clock_tree lane dead cells: 0"
