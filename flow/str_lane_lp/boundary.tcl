# Frozen lane boundary
# The top's routed database holds release 1.0's lane abstract, so every cell on
# a port's path keeps its released master and place and is fixed before
# placement: the port buffers and the hold delays beside them, the port
# registers, and the first buffers of rst_n and scan_en. New loads connect
# behind them, and freeze.tcl makes the cells and nets untouchable. clk_dsp's
# cells are set after the tree.

set boundary {}
set file [open $::env(LANE_BOUNDARY)]
foreach line [split [read $file] \n] {
    if {$line ne "" && ![string match {#*} $line]} {
        lappend boundary $line
    }
}
close $file
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc boundary_cell {record} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    lassign $record name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    } elseif {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus FIRM
    return $inst
}

proc port_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# A tie that drove a port and now drives nothing goes
proc drop_tie {iterm} {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[string match {sg13g2_tie*} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}

# Repeaters that repair built on a scan path are not the boundary's
proc boundary_chain {port chain} {
    if {![string match scan_* $port]} {
        return $chain
    }
    return [lsearch -all -inline -regexp $chain {^(hold|scan_)}]
}

set inputs 0
set outputs 0
foreach entry $boundary {
    set kind [lindex $entry 0]
    if {$kind eq "input"} {
        lassign $entry kind port chain
        set net [port_net $port]
        set loads [$net getITerms]
        foreach iterm $loads {
            $iterm disconnect
        }
        set index 0
        foreach record [boundary_chain $port $chain] {
            set inst [boundary_cell $record]
            [$inst findITerm A] connect $net
            set net [odb::dbNet_create $block "${port}_boundary_[incr index]"]
            [$inst findITerm X] connect $net
        }
        foreach iterm $loads {
            $iterm connect $net
        }
        incr inputs
    } elseif {$kind eq "output"} {
        lassign $entry kind port chain
        set bterm [$block findBTerm $port]
        set inner [$bterm getNet]
        $bterm disconnect
        # The register's net kept the port's name, which in the netlist would
        # join it to the port again
        if {[$inner getName] eq $port} {
            $inner rename "${port}_register"
        }
        foreach iterm [$inner getITerms] {
            if {[$iterm isOutputSignal] && [string match {sg13g2_tie*} [[[$iterm getInst] getMaster] getName]]
                && [llength [$inner getITerms]] == 1} {
                drop_tie $iterm
            }
        }
        set cells [boundary_chain $port $chain]
        set net [odb::dbNet_create $block "${port}_boundary_0"]
        $bterm connect $net
        set index [llength $cells]
        foreach record [lreverse $cells] {
            set inst [boundary_cell $record]
            [$inst findITerm X] connect $net
            if {[incr index -1] > 0} {
                set net [odb::dbNet_create $block "${port}_boundary_$index"]
                [$inst findITerm A] connect $net
            } elseif {[llength [$inner getITerms]] > 0} {
                [$inst findITerm A] connect $inner
            } else {
                odb::dbNet_destroy $inner
            }
        }
        incr outputs
    } elseif {$kind eq "register"} {
        set inst [$block findInst [lindex $entry 1 0]]
        if {$inst eq "NULL"} {
            error "port register [lindex $entry 1 0] is missing"
        }
        boundary_cell [lindex $entry 1]
    }
}

# scan_en and rst_n
# The first buffer of each takes every load of its port, but for the RTL
# clock gates' enables, which take rst_n through buffers of their own.
foreach entry $boundary {
    lassign $entry kind port chain
    if {$kind ne "fanout" || $port eq "clk_dsp"} {
        continue
    }
    set net [port_net $port]
    set loads [$net getITerms]
    foreach iterm $loads {
        $iterm disconnect
    }
    foreach record $chain {
        set inst [boundary_cell $record]
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect [odb::dbNet_create $block "[$inst getName]_out"]
    }
    set main [[[$block findInst [lindex [lsearch -inline -not -glob -index 0 $chain reset_gate_buf_*] 0]] findITerm X] getNet]
    foreach iterm $loads {
        $iterm connect $main
    }
    set main_net($port) $main
}

foreach entry $boundary {
    lassign $entry kind buffer gate
    if {$kind ne "reset_gate"} {
        continue
    }
    set enable [[[$block findInst $gate] findITerm GATE] getNet]
    set logic ""
    foreach iterm [$enable getITerms] {
        if {[$iterm isOutputSignal]} {
            set logic [$iterm getInst]
        }
    }
    set found 0
    foreach iterm [$logic getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $main_net(rst_n)} {
            $iterm disconnect
            $iterm connect [[[$block findInst $buffer] findITerm X] getNet]
            set found 1
            break
        }
    }
    if {!$found} {
        error "the enable of $gate does not take rst_n"
    }
    puts "Reset for $gate: [$logic getName] through $buffer"
}

puts "Boundary: $inputs input paths, $outputs output paths and the port registers frozen at their released places"
