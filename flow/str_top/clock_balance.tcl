# Tree insertion balanced to the lanes, then repair against the port budgets

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Lane registers
# The lane's Liberty view gives the spread of its own tree, from the clock pin to its
# earliest and latest register, at each corner. The top's registers aim at the middle.
proc lane_tree_path {corner kind} {
    set file [open $::env(LANE_VIEWS)/str_lane_$corner.lib]
    set text [read $file]
    close $file
    set start [string first "${kind}_clock_tree_path" $text]
    if {$start < 0 || ![regexp -start $start {values\s*\(\s*"([^"]+)"} $text -> values]} {
        error "str_lane_$corner.lib has no ${kind}_clock_tree_path on clk_dsp"
    }
    return [expr {[lindex [split $values ", "] 0] * 1e-9}]
}

# Rising-edge arrival at a pin, midway between early and late, slow corner, in seconds
# Arrivals are read from the timer's paths, which exist only once timing is updated.
proc arrival {pin clock} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    if {![dict exists $times $clock slow]} {
        error "$clock does not reach $pin at the slow corner ($times)"
    }
    return [dict get $times $clock slow]
}

# Register and macro clock pins below a net, through buffers, delay cells and clock gates
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set output [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]]
        if {$output ne "NULL" && ([$inst findITerm GCLK] ne "NULL" || [regexp {^sg13g2_(buf|dlygate)} [$master getName]])} {
            # The tree builder's dummy loads drive nothing
            if {[$output getNet] ne "NULL"} {
                lappend sinks {*}[tree_sinks [$output getNet]]
            }
        } elseif {[$master isSequential] || [$master isBlock]} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

proc mean_arrival {pins clock} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [arrival $pin $clock]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$net getName] has no driver"
}

# Delay cells ahead of a tree's root buffer
# Cells go in one at a time between the root buffer and the net that feeds it, the largest
# that the remaining gap can take, and the gap is measured again after each, until it is
# under half the smallest step. Each cell drives only the next one beside it, since a
# delay cell on a long wire is slow and its slew poor. The measure is a command that gives
# the gap in seconds.
set ::delay_cells {sg13g2_dlygate4sd3_1 0.60e-9 sg13g2_dlygate4sd1_1 0.28e-9 sg13g2_buf_2 0.10e-9}
proc delay_root {buffer measure} {
    set block [ord::get_db_block]
    set input [$buffer findITerm A]
    set box [$buffer getBBox]
    set added {}
    set gap [eval $measure]
    set start $gap
    foreach {master step} $::delay_cells {
        while {$gap > 0.6 * $step} {
            set name "[$buffer getName]_delay_[llength $added]"
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            $inst setLocation [$box xMin] [$box yMin]
            $inst setPlacementStatus PLACED
            set feed [$input getNet]
            set output [odb::dbNet_create $block ${name}_out]
            $output setSigType CLOCK
            $input disconnect
            $input connect $output
            [$inst findITerm A] connect $feed
            [$inst findITerm X] connect $output
            lappend added $master
            estimate_parasitics -placement
            set gap [eval $measure]
        }
    }
    puts [format "Root %s: gap %.3f ns, %d cells added, %.3f ns left (%s)" [$buffer getName] \
        [expr {$start * 1e9}] [llength $added] [expr {$gap * 1e9}] [join $added " "]]
}

# Tree roots back at the tap
# The tree builder moves a root net's driving buffer to the middle of its sinks, which for
# clk_dsp_top lies over a lane, so both roots return beside the tap buffer.
foreach root {clk_dsp_top clk_dsp_gated} {
    set buffer [$block findInst ${root}_buf]
    set tap_box [[[driver_pin [[$buffer findITerm A] getNet]] getInst] getBBox]
    $buffer setLocation [$tap_box xMin] [$tap_box yMin]
}
estimate_parasitics -placement

# clk_dsp in the top
set ::lane_middle [expr {([lane_tree_path slow min] + [lane_tree_path slow max]) / 2}]
set ::lane_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "str_lane"} {
        lappend ::lane_pins "[$inst getName]/clk_dsp"
    }
}
proc lane_registers {} {
    return [expr {[mean_arrival $::lane_pins clk_dsp] + $::lane_middle}]
}
proc lane_gap {root} {
    return [expr {[lane_registers] - [mean_arrival $::sinks($root) clk_dsp]}]
}
foreach root {clk_dsp_top clk_dsp_gated} {
    set ::sinks($root) [tree_sinks [$block findNet $root]]
}

# Delay goes in ahead of the lanes' branches where a root's registers see the clock later
# than the lanes' registers do, and then ahead of each root that is still early.
delay_root [$block findInst clk_dsp_lanes_buf] {expr {-min([lane_gap clk_dsp_top], [lane_gap clk_dsp_gated])}}
foreach root {clk_dsp_top clk_dsp_gated} {
    delay_root [$block findInst ${root}_buf] "lane_gap $root"
}

# clk_sys, clk_w and clk_n
# In shift every tree runs from scan_clk through its own test mux, and one tree far
# later than another breaks hold where the chains and ports meet. So each tree gets the
# insertion that clk_dsp has below its mux.
set dsp_switch [get_full_name [get_property [get_clocks clk_dsp] sources]]
set dsp_sinks [concat $::sinks(clk_dsp_top) $::sinks(clk_dsp_gated)]
set ::below_switch [expr {[mean_arrival $dsp_sinks clk_dsp] - [arrival $dsp_switch clk_dsp]}]
foreach clock {clk_sys clk_w clk_n} {
    # test_mux comes from clock_trunk.tcl, sourced before the tree in this session
    set mux [test_mux $clock]
    set net [[$mux findITerm X] getNet]
    set ::sinks($clock) [tree_sinks $net]

    # A root buffer beside the mux takes the tree
    set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${clock}_root_buf]
    set box [$mux getBBox]
    $root setLocation [$box xMin] [$box yMin]
    $root setPlacementStatus PLACED
    set tree [odb::dbNet_create $block ${clock}_root]
    $tree setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $tree
        }
    }
    [$root findITerm A] connect $net
    [$root findITerm X] connect $tree
    estimate_parasitics -placement

    delay_root $root "expr {\$::below_switch - (\[mean_arrival \$::sinks($clock) $clock\] - \[arrival [$mux getName]/X $clock\])}"
}

detailed_placement
estimate_parasitics -placement
puts [format "Lane registers' middle %.3f ns at the slow corner (%.3f ns inside the lane)" \
    [expr {[lane_registers] * 1e9}] [expr {$::lane_middle * 1e9}]]
foreach {name clock} {clk_dsp_top clk_dsp clk_dsp_gated clk_dsp clk_sys clk_sys clk_w clk_w clk_n clk_n} {
    puts [format "Tree %s: %d sinks, mean %.3f ns at the slow corner" $name [llength $::sinks($name)] \
        [expr {[mean_arrival $::sinks($name) $clock] * 1e9}]]
}

source $::env(TOP_FLOW)/scan_restitch.tcl
estimate_parasitics -placement

source $::env(FLOW_COMMON)/post_cts.tcl
