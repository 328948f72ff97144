# Scan chains stitched by location

# The net that the logic behind an input port sees: past the port buffer,
# which is added if the port has none. Ports that the RTL leaves unread get no
# buffer from the flow, and every port that switches needs one.
proc scan_inner_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "port $port does not exist"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${port}_net"]
        $bterm connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_port_buffer [[lindex $loads 0] getInst]]} {
        set output [[[lindex $loads 0] getInst] findITerm X]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "${port}_buffered"]
        }
        return [$output getNet]
    }
    set buffer [port_buffer $bterm]
    set inner [odb::dbNet_create $block "[$buffer getName]_out"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    return $inner
}

# The input pin that drives an output port: that of the port buffer, which is
# added if the port has none
proc scan_output_sink {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "port $port does not exist"
    }
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [is_port_buffer [$iterm getInst]]} {
                return [[$iterm getInst] findITerm A]
            }
        }
        $bterm disconnect
        remove_dead_tie $net
    }
    set buffer [port_buffer $bterm]
    set outer [odb::dbNet_create $block "[$buffer getName]_out"]
    $bterm connect $outer
    [$buffer findITerm X] connect $outer
    return [$buffer findITerm A]
}

# A buffer beside a port's pin, inside the core, for legal placement to settle
proc port_buffer {bterm} {
    set block [ord::get_db_block]
    set name "[string map {[ _ ] {}} [$bterm getName]]_buffer"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc is_port_buffer {inst} {
    return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every scan flop of the design, sorted by name
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
}

# Serpentine over STRIPS horizontal strips of ENTRIES ({flop x y}, sorted
# from the top), leaving the pin edge and coming back to it
proc scan_serpentine {entries inner strips} {
    set order {}
    set size [llength $entries]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set strip_entries [lrange $entries [expr {$strip * $size / $strips}] [expr {($strip + 1) * $size / $strips - 1}]]
        set away [expr {$strip % 2 == 0}]
        if {($inner eq "east") == $away} {
            set direction -decreasing
        } else {
            set direction -increasing
        }
        lappend order {*}[lmap entry [lsort -integer $direction -index 1 $strip_entries] {lindex $entry 0}]
    }
    return $order
}

# Stitches FLOPS into one chain per entry of INDICES (scan_in[i] to scan_out[i]).
# Chains take bands from the top down. INNER is the pin edge (east or west),
# where every chain starts and ends. STRIPS is the even number of strips per
# band. No chain ends on an instance that matches one of AVOID_ENDS. With
# BY_CLOCK, each band is walked once per clock net, largest first.
proc scan_stitch {flops indices inner strips avoid_ends report {by_clock 0}} {
    set block [ord::get_db_block]
    if {$strips % 2} {
        error "scan_stitch: the strip count must be even, so that chains end at the pin edge"
    }
    foreach flop $flops {
        set clock_net [[$flop findITerm CLK] getNet]
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal] && [string match {*inv*} [[[$iterm getInst] getMaster] getName]]} {
                error "scan_stitch: [$flop getName] is clocked on the falling edge and would need a lockup latch"
            }
        }
    }

    # Bands of equal count, from the top
    set by_height [lsort -real -decreasing -index 1 [lmap flop $flops {list $flop {*}[scan_center $flop]}]]
    set chain_count [llength $indices]
    set total [llength $by_height]
    set enable [scan_inner_net scan_en]
    # The chain order goes to a report, which the scan shift simulation reads
    set out [open $report w]
    puts $out "# chain scan_in scan_out length then the flops from scan_in to scan_out"

    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set band [lrange $by_height $first $last]

        set groups [dict create]
        foreach entry $band {
            set key [expr {$by_clock ? [[[[lindex $entry 0] findITerm CLK] getNet] getName] : "all"}]
            dict lappend groups $key $entry
        }
        set order {}
        foreach key [lsort -command [list apply {{groups a b} {
            expr {[llength [dict get $groups $b]] - [llength [dict get $groups $a]]}
        }} $groups] [dict keys $groups]] {
            lappend order {*}[scan_serpentine [dict get $groups $key] $inner $strips]
        }

        # Keep the chain's end off a synchronizer's first stage
        set end [expr {[llength $order] - 1}]
        while {$end >= 0 && [matches_any [[lindex $order $end] getName] $avoid_ends]} {
            incr end -1
        }
        if {$end < 0} {
            error "scan_stitch: every flop of chain $chain is a synchronizer's first stage"
        }
        set order [linsert [lreplace $order $end $end] end [lindex $order $end]]

        # Connections
        set index [lindex $indices $chain]
        set previous [scan_inner_net "scan_in\[$index\]"]
        foreach flop $order {
            set scd [$flop findITerm SCD]
            set sce [$flop findITerm SCE]
            if {[$scd getNet] ne "NULL" || [$sce getNet] ne "NULL"} {
                error "scan_stitch: [$flop getName] is already stitched"
            }
            $scd connect $previous
            $sce connect $enable
            set q [$flop findITerm Q]
            set previous [$q getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$flop getName]_scan"]
                $q connect $previous
            }
        }
        set sink [scan_output_sink "scan_out\[$index\]"]
        set old [$sink getNet]
        if {$old ne "NULL"} {
            $sink disconnect
            remove_dead_tie $old
        }
        $sink connect $previous

        puts $out "chain $chain scan_in\[$index\] scan_out\[$index\] [llength $order]"
        foreach flop $order {
            puts $out "  [$flop getName]"
        }
        puts "Scan chain $chain: scan_in\[$index\] to scan_out\[$index\], [llength $order] flops"
    }
    close $out
}

# A tie cell left without loads, and its net, go
proc remove_dead_tie {net} {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[string match {sg13g2_tie*} [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}
