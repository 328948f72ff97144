# clk_dsp trunk and lane branches, ahead of the tree builder

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Placement regions
# The regions held the merge and the port registers through placement. The trunk runs
# through the merge's region, and the legalizer keeps every cell outside a group out of a
# region (DPL-0036), so tree, hold and antenna cells there could not be placed. They go now.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    puts "Region [$region getName] removed"
    odb::dbRegion_destroy $region
}

proc centre {object} {
    set box [$object getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A clock buffer at x y (um) on the net given, driving a new net of the name given
# The buffer takes the name with _buf, since a cell and a net of one name break the
# Verilog netlist.
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buf]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# The switch's test mux behind a clock port, past the port's buffer if it has one
proc test_mux {port} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    foreach iterm [[lindex $nets 0] getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            lappend nets [[[$iterm getInst] findITerm X] getNet]
        }
    }
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
                return [$iterm getInst]
            }
        }
    }
    error "no test mux behind port $port"
}

# Source clock port buffers
# clk_w and clk_n each get the same buffer beside their pin, which drives their gate and
# test mux, so every port that switches has a buffer and the two paths stay matched.
foreach port {clk_w clk_n} {
    set net [[$block findBTerm $port] getNet]
    set loads [$net getITerms]
    lassign [centre [$block findBTerm $port]] x y
    move_loads $loads [clock_buffer ${port}_port sg13g2_buf_4 $x [expr {$y - 8.0}] $net]
}

# Switch output and lane clock pins
set switch_pin [sta::sta_to_db_pin [get_property [get_clocks clk_dsp] sources]]
set switch_net [$switch_pin getNet]
set lane_pins {}
set top_sinks {}
foreach iterm [$switch_net getITerms] {
    if {$iterm eq $switch_pin} {
        continue
    }
    if {[[[$iterm getInst] getMaster] getName] eq "str_lane"} {
        lappend lane_pins $iterm
    } else {
        lappend top_sinks $iterm
    }
}
if {[llength $lane_pins] != 4} {
    error "clk_dsp reaches [llength $lane_pins] lane clock pins, not 4"
}

# Tap halfway between the lane rows on the spine's centre line
set pin_places [lmap iterm $lane_pins {centre $iterm}]
set spine_x [expr {([tcl::mathfunc::min {*}[lmap place $pin_places {lindex $place 0}]] \
    + [tcl::mathfunc::max {*}[lmap place $pin_places {lindex $place 0}]]) / 2}]
set lower_y [tcl::mathfunc::min {*}[lmap place $pin_places {lindex $place 1}]]
set upper_y [tcl::mathfunc::max {*}[lmap place $pin_places {lindex $place 1}]]
set tap_y [expr {($lower_y + $upper_y) / 2}]
lassign [centre [$switch_pin getInst]] switch_x switch_y

# Trunk down the spine
# Buffers stand evenly from beside the switch to the tap, at most 450 um apart. At 300 um
# the trunk's two extra stages took the insertion from the port to 5.11 ns (run top_05).
set trunk_step 450.0
set head_y [expr {$switch_y - 10.0}]
set count [expr {int(ceil(($head_y - $tap_y) / $trunk_step))}]
set net [clock_buffer clk_dsp_trunk_0 sg13g2_buf_8 $spine_x $head_y $switch_net]
for {set index 1} {$index <= $count} {incr index} {
    set y [expr {$head_y - ($head_y - $tap_y) * $index / $count}]
    set master [expr {$index == $count ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
    set net [clock_buffer clk_dsp_trunk_$index $master $spine_x $y $net]
}
set tap_net $net

# Lane branches
# One buffer on the centre line level with each lane row drives that row's two clock
# pins, so the four lanes see the same wire and cells from the tap. Both branches hang on
# one feed buffer at the tap, where delay can go in for the lanes alone.
set lane_feed [clock_buffer clk_dsp_lanes sg13g2_buf_8 $spine_x $tap_y $tap_net]
foreach {row y} [list upper $upper_y lower $lower_y] {
    set row_pins {}
    foreach iterm $lane_pins {
        if {abs([lindex [centre $iterm] 1] - $y) < 1.0} {
            lappend row_pins $iterm
        }
    }
    if {[llength $row_pins] != 2} {
        error "the $row lane row has [llength $row_pins] clock pins, not 2"
    }
    set branch [clock_buffer clk_dsp_lanes_$row sg13g2_buf_8 $spine_x $y $lane_feed]
    move_loads $row_pins $branch
}

# Roots of the top's own clk_dsp trees, at the tap
# The free registers hang on one root, and the clock gates and the FIFO's write clock on
# another, because the tree builder moves a root's buffer far away when it splits one net
# into a macro tree and a register tree. The delay from each root to its registers is set
# once the trees exist (clock_balance.tcl).
set register_sinks {}
set gate_sinks {}
foreach iterm $top_sinks {
    set inst [$iterm getInst]
    if {[$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]} {
        lappend gate_sinks $iterm
    } else {
        lappend register_sinks $iterm
    }
}
set top_root [clock_buffer clk_dsp_top sg13g2_buf_8 $spine_x $tap_y $tap_net]
move_loads $register_sinks $top_root
set gated_root [clock_buffer clk_dsp_gated sg13g2_buf_8 $spine_x $tap_y $tap_net]
move_loads $gate_sinks $gated_root

puts [format "Trunk: %d buffers from the switch at (%.1f, %.1f) to the tap at (%.1f, %.1f) um,\
    lane branches at y %.1f and %.1f um, %d registers on clk_dsp_top, %d gates and macros on clk_dsp_gated" \
    [expr {$count + 1}] $switch_x $switch_y $spine_x $tap_y $upper_y $lower_y [llength $register_sinks] [llength $gate_sinks]]

# Tree nets
# The tree builder buffers only the nets it is given, so the trunk and the lane branches
# stay as built. The switch's test muxes start the clk_sys, clk_w and clk_n trees, and
# every clock gate that clocks registers needs its own entry to get a tree. The names go
# as one plain string, since the tree builder splits it at spaces and database names
# escape their brackets.
set tree_nets [list $top_root $gated_root]
foreach port {clk_sys clk_w clk_n} {
    lappend tree_nets [[[test_mux $port] findITerm X] getNet]
}
foreach inst [$block getInsts] {
    set gate [$inst findITerm GCLK]
    if {$gate eq "NULL" || [$gate getNet] eq "NULL"} {
        continue
    }
    foreach load [[$gate getNet] getITerms] {
        if {[$load isInputSignal] && ([[[$load getInst] getMaster] isSequential] || [[[$load getInst] getMaster] isBlock])} {
            lappend tree_nets [$gate getNet]
            break
        }
    }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -clk_nets [join [lmap net $tree_nets {$net getName}] " "]]
puts "Tree nets: [llength $tree_nets]"
