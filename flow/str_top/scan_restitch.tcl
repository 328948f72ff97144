# Top scan chains again, in clock tree order
# Chains stitched by place alone hop from one leaf of the tree to another on most links,
# and such a hop needs hold delay where one on a single leaf net does not. Once the tree
# exists, each chain takes the registers of one leaf net before it moves on to the nearest
# next leaf. Synchronizer stages stay together and in order, and the switch synchronizers
# stay at the tail of chain 16 in their old order, since the constraints name those hops.

source $::env(FLOW_COMMON)/scan.tcl

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan input pins below a net, through buffers
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $iterm
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
            lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

# The flops of a chain from its scan input, as now stitched
proc chain_flops {chain} {
    set flops {}
    set loads [scan_loads [scan_inner_net "scan_in\[$chain\]"]]
    while {[llength $loads] == 1} {
        set flop [[lindex $loads 0] getInst]
        lappend flops $flop
        set q [[$flop findITerm Q] getNet]
        set loads [expr {$q eq "NULL" ? {} : [scan_loads $q]}]
    }
    if {[llength $loads]} {
        error "chain $chain forks after [llength $flops] flops"
    }
    return $flops
}

# Units: a synchronizer's stages, or one flop
proc scan_units {flops} {
    set units {}
    set owner ""
    foreach flop $flops {
        if {[regexp {^(.*)\.stage\\?\[\d+\\?\]} [$flop getName] -> name] && $name eq $owner} {
            lset units end [concat [lindex $units end] [list $flop]]
        } else {
            lappend units [list $flop]
            set owner [expr {[regexp {^(.*)\.stage\\?\[\d+\\?\]} [$flop getName] -> name] ? $name : ""}]
        }
    }
    return $units
}

# Nearest item next, from a point; items are {x y payload}
proc nearest_order {items start} {
    lassign $start x y
    set order {}
    while {[llength $items]} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        lappend order [lindex $item 2]
        lassign [lrange $item 3 4] x y
        set items [lreplace $items $best $best]
    }
    return $order
}

proc unit_item {unit} {
    return [list {*}[centre [lindex $unit 0]] $unit {*}[centre [lindex $unit end]]]
}

# Units grouped by the leaf net of their first flop, leaves nearest first
proc tree_order {units start} {
    set leaves [dict create]
    foreach unit $units {
        dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
    }
    set groups {}
    dict for {leaf members} $leaves {
        set xs [lmap unit $members {lindex [centre [lindex $unit 0]] 0}]
        set ys [lmap unit $members {lindex [centre [lindex $unit 0]] 1}]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lappend groups [list $x $y $members $x $y]
    }
    set order {}
    set place $start
    foreach members [nearest_order $groups $start] {
        set units [nearest_order [lmap unit $members {unit_item $unit}] $place]
        foreach unit $units {
            lappend order {*}$unit
        }
        set place [centre [lindex $order end]]
    }
    return $order
}

proc port_place {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch {chain flops report} {
    set block [ord::get_db_block]
    foreach flop $flops {
        [$flop findITerm SCD] disconnect
    }
    set previous [scan_inner_net "scan_in\[$chain\]"]
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set q [$flop findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            $q connect $previous
        }
    }
    set sink [scan_output_sink "scan_out\[$chain\]"]
    $sink disconnect
    $sink connect $previous

    puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $flops]"
    foreach flop $flops {
        puts $report "  [$flop getName]"
    }
}

# Buffers that fed only scan inputs now drive nothing
proc remove_idle_buffers {} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                continue
            }
            # The tree builder's dummy loads have no output net and stay
            set net [[$inst findITerm X] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
                odb::dbInst_destroy $inst
                incr removed
                set found 1
            }
        }
    }
    return $removed
}

proc cross_leaf_links {flops} {
    set count 0
    foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
        if {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} {
            incr count
        }
    }
    return $count
}

# One delay cell ahead of a scan input
proc scan_delay {flop} {
    set block [ord::get_db_block]
    set scd [$flop findITerm SCD]
    set feed [$scd getNet]
    set name "[$flop getName]_scan_hold"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] $name]
    set box [$flop getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $scd disconnect
    $scd connect $output
    [$inst findITerm A] connect $feed
    [$inst findITerm X] connect $output
    return [$flop getName]
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain scan_in scan_out length then the flops from scan_in to scan_out"
foreach chain {16 17} {
    set old [chain_flops $chain]
    set body {}
    set tail {}
    foreach flop $old {
        if {[string match u_clock_switch.* [$flop getName]]} {
            lappend tail $flop
        } else {
            lappend body $flop
        }
    }
    set new [concat [tree_order [scan_units $body] [port_place "scan_in\[$chain\]"]] $tail]
    if {[llength [lsort -unique $new]] != [llength $old]} {
        error "chain $chain: [llength $old] flops before, [llength [lsort -unique $new]] after"
    }
    restitch $chain $new $report
    puts "Scan chain $chain: [llength $new] flops, links across leaves [cross_leaf_links $old] before, [cross_leaf_links $new] now"
    set ::chains($chain) $new
}
close $report

# Shift-only hold
# The flow constraints leave the scan inputs and chain 16's hops into the switch's clk_w and
# clk_n synchronizers without a hold check, because outside shift they carry nothing. In shift
# they are timed on scan_clk, with no repair, and missed by up to 0.03 ns at global routing
# in run top_03. Each gets one delay cell, which the 40 ns shift period easily affords.
set delayed {}
foreach chain {16 17} {
    lappend delayed [scan_delay [lindex $::chains($chain) 0]]
}
set domain ""
foreach flop $::chains(16) {
    set next [regsub {^u_clock_switch\.u_[a-z]+_([wn])\..*} [$flop getName] {\1}]
    if {[string length $next] > 1} {
        set next dsp
    }
    if {$domain ne "" && $next ne $domain} {
        lappend delayed [scan_delay $flop]
    }
    set domain $next
}
puts "Scan: delay cells ahead of [join $delayed {, }]"
puts "Scan: [remove_idle_buffers] buffers left idle by the old links removed"
