# Frozen lane boundary, untouchable
# Set before global placement, which removes buffers, and after the power grid
# has connected the cells' supplies, which an untouchable cell refuses. The
# scan ports' paths follow once their chains are stitched (scan.tcl). An
# output path's first cell stays touchable, since repair cannot buffer a net
# with an untouchable load, and its master and place are checked after the
# tree.
set block [ord::get_db_block]
set ::frozen 0

proc freeze {object} {
    $object setDoNotTouch 1
    incr ::frozen
}

proc is_boundary_cell {inst} {
    return [expr {[$inst getPlacementStatus] eq "FIRM" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]}]
}

proc load_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match scan_in* $port] || [string match scan_out* $port] || $port eq "clk_dsp"} {
        continue
    }
    freeze $net
    if {$port in {rst_n scan_en}} {
        foreach iterm [$net getITerms] {
            freeze [$iterm getInst]
        }
    } elseif {[$bterm getIoType] eq "INPUT"} {
        while {[llength [set loads [load_iterms $net]]] == 1 && [is_boundary_cell [[lindex $loads 0] getInst]]} {
            set inst [[lindex $loads 0] getInst]
            freeze $inst
            set net [[$inst findITerm X] getNet]
            freeze $net
        }
    } else {
        while {[set driver [driver_of $net]] ne "" && [is_boundary_cell $driver]} {
            set net [[$driver findITerm A] getNet]
            set next [driver_of $net]
            if {$next ne "" && [is_boundary_cell $next]} {
                freeze $driver
                freeze $net
            }
        }
    }
}
puts "Boundary: $::frozen cells and nets untouchable"
