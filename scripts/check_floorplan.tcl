# Floorplan and scan targets of the placed lane (DESIGN_DB, FLOW_CONFIG)

set target_utilization 0.52
# The tree, hold delays and repair after placement add about 3 points, so the
# placed lane must stay below 49.5% to route at 52%
set highest_placed_utilization 0.495
set lowest_placed_utilization 0.44
set halo_x 20.0
set halo_y 30.0
set chain_count 4
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_pin_layer TopMetal1
# First stages of the synchronizer wrappers (sync_2ff, reset_sync)
set synchronizer_first_stages {*.stage[0]*}

set faults 0
proc fail {text} {
    incr ::faults
    puts "FAIL  $text"
}
proc pass {text} {
    puts "PASS  $text"
}

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc area_um2 {box} {
    return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![$master isFiller] && ![string match {sg13g2_decap*} [$master getName]]} {
        lappend cells $inst
    }
}

# Utilization: cells and macros over the core, fill and decap aside
set cell_area 0.0
foreach inst $cells {
    set cell_area [expr {$cell_area + [area_um2 [$inst getBBox]]}]
}
set macro_area 0.0
foreach inst $macros {
    set macro_area [expr {$macro_area + [area_um2 [$inst getBBox]]}]
}
set utilization [expr {($cell_area + $macro_area) / [area_um2 $core]}]
set figures [format "%.1f%% (%d cells, %.0f um2 of cells, %.0f um2 of macros, core %.2f x %.2f um)" \
    [expr {100 * $utilization}] [llength $cells] $cell_area $macro_area [um [expr {[$core xMax] - [$core xMin]}]] [um [expr {[$core yMax] - [$core yMin]}]]]
if {$utilization > $highest_placed_utilization} {
    fail "placed utilization $figures leaves no room for the tree and hold delays under the routed target of [expr {100 * $target_utilization}]%"
} elseif {$utilization < $lowest_placed_utilization} {
    fail "placed utilization $figures leaves the routed lane well below [expr {100 * $target_utilization}]%, so the core is too large"
} else {
    pass "placed utilization $figures, routed target [expr {100 * $target_utilization}]%"
}

# Macros: four, windows inner (east) and FFT banks outer, pins facing the band
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
if {[llength $macros] != 4} {
    fail "[llength $macros] macros, expected the two windows and the two FFT banks"
}
foreach inst $macros {
    set name [plain_name $inst]
    set box [$inst getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match {*u_ring*} $name]} {
        set inner 1
    } elseif {[string match {*u_bank_[ab]*} $name]} {
        set inner 0
    } else {
        fail "macro $name is neither a window nor an FFT bank"
        continue
    }
    if {($center_x > $middle_x) != $inner} {
        fail "macro $name is in the [expr {$inner ? "outer" : "inner"}] half"
    }
    set clock_pin [[$inst findITerm A_CLK] getBBox]
    if {$center_y > $middle_y} {
        set facing [expr {[$clock_pin yMin] == [$box yMin]}]
    } else {
        set facing [expr {[$clock_pin yMax] == [$box yMax]}]
    }
    if {$facing} {
        pass "macro $name [$inst getOrient] in the [expr {$inner ? "inner" : "outer"}] half, pins facing the band"
    } else {
        fail "macro $name [$inst getOrient] has its pins away from the band"
    }
}

# Keep-outs: no row and no cell within the halo of a macro
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo_x * $dbu}]
    set y1 [expr {[$box yMin] - $halo_y * $dbu}]
    set x2 [expr {[$box xMax] + $halo_x * $dbu}]
    set y2 [expr {[$box yMax] + $halo_y * $dbu}]
    set intruders {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x2 && $x1 < [$row_box xMax] && [$row_box yMin] < $y2 && $y1 < [$row_box yMax]} {
            lappend intruders "row [$row getName]"
        }
    }
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $x2 && $x1 < [$cell_box xMax] && [$cell_box yMin] < $y2 && $y1 < [$cell_box yMax]} {
            lappend intruders [plain_name $cell]
        }
    }
    if {[llength $intruders]} {
        fail "keep-out of [plain_name $inst] ($halo_x x $halo_y um) holds [llength $intruders] rows or cells, such as [lrange $intruders 0 2]"
    } else {
        pass "keep-out of $halo_x um in x and $halo_y um in y around [plain_name $inst]"
    }
}

# Pins: signals on the inner edge below Metal6, clk_dsp at its middle,
# supplies on TopMetal1
set edge_faults {}
set supply_faults {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne $supply_pin_layer} {
                    lappend supply_faults "[$bterm getName] on $layer"
                }
            } elseif {[$box xMax] != [$die xMax] || $layer ni $signal_layers} {
                lappend edge_faults "[$bterm getName] on $layer at [um [$box xMin]] [um [$box yMin]]"
            }
        }
    }
}
if {[llength $edge_faults]} {
    fail "[llength $edge_faults] signal pins are off the inner (east) edge or its layers, such as [lrange $edge_faults 0 2]"
} else {
    pass "every signal pin on the east edge, on $signal_layers"
}
if {[llength $supply_faults]} {
    fail "supply pins off $supply_pin_layer: [lrange $supply_faults 0 2]"
} else {
    pass "supply pins on $supply_pin_layer"
}
set clock [$block findBTerm clk_dsp]
if {$clock eq "NULL"} {
    fail "there is no clk_dsp port"
} else {
    set box [[lindex [$clock getBPins] 0] getBBox]
    set offset [um [expr {([$box yMin] + [$box yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2}]]
    if {abs($offset) > 0.21} {
        fail "clk_dsp is $offset um from the middle of the edge"
    } else {
        pass "clk_dsp at the middle of the edge ($offset um)"
    }
}

# Scan chains, traced from each scan_out back to its scan_in
proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}
# The scan flop or port behind a net, through buffers
proc source_of {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list none ""]
        }
        set inst [$driver getInst]
        if {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {[$inst findITerm SCD] ne "NULL" && [[$driver getMTerm] getName] eq "Q"} {
            return [list flop $inst]
        }
        return [list other [plain_name $inst]]
    }
}

set all_flops {}
set plain_flops {}
foreach inst $cells {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend all_flops $inst
    } elseif {[[$inst getMaster] isSequential] && [$inst findITerm GATE] eq "NULL"} {
        lappend plain_flops [plain_name $inst]
    }
}
if {[llength $plain_flops]} {
    fail "[llength $plain_flops] flops are not scan flops, such as [lrange $plain_flops 0 2]"
}
array set seen {}
set stitched 0
for {set index 0} {$index < $chain_count} {incr index} {
    set port [$block findBTerm "scan_out\[$index\]"]
    if {$port eq "NULL"} {
        fail "scan_out\[$index\] does not exist"
        continue
    }
    lassign [source_of [$port getNet]] kind object
    if {$kind ne "flop"} {
        fail "scan_out\[$index\] is driven by $kind $object, not by a scan flop"
        continue
    }
    set last [plain_name $object]
    set length 0
    set broken ""
    while {$kind eq "flop"} {
        if {[info exists seen($object)]} {
            set broken "[plain_name $object] is on two chains"
            break
        }
        set seen($object) $index
        incr length
        lassign [source_of [[$object findITerm SCD] getNet]] kind object
    }
    if {$broken eq "" && !($kind eq "port" && $object eq "scan_in\[$index\]")} {
        set broken "it starts at $kind $object"
    }
    if {$broken ne ""} {
        fail "chain $index from scan_out\[$index\] is broken: $broken"
        continue
    }
    set ends_on_synchronizer 0
    foreach pattern $synchronizer_first_stages {
        if {[string match $pattern $last]} {
            set ends_on_synchronizer 1
        }
    }
    if {$ends_on_synchronizer} {
        fail "chain $index ends on $last, a synchronizer's first stage"
    } else {
        pass "chain $index: scan_in\[$index\] to scan_out\[$index\], $length flops, ending on $last"
    }
    incr stitched
}
set loose [expr {[llength $all_flops] - [array size seen]}]
if {$stitched == $chain_count && $loose == 0} {
    pass "$chain_count chains hold all [llength $all_flops] scan flops"
} elseif {$loose} {
    fail "$loose of [llength $all_flops] scan flops are on no chain"
}
set unenabled 0
foreach inst $all_flops {
    lassign [source_of [[$inst findITerm SCE] getNet]] kind object
    if {$kind ne "port" || $object ne "scan_en"} {
        incr unenabled
    }
}
if {$unenabled} {
    fail "$unenabled scan flops take their scan enable from elsewhere than scan_en"
} else {
    pass "every scan flop's enable comes from scan_en"
}

# Routing layers: the flow's settings and the database's
# A configuration that includes another level's (release 1.2's lane) reads
# that one's settings too.
set settings ""
set configs [list $::env(FLOW_CONFIG)]
while {[llength $configs]} {
    set path [lindex $configs 0]
    set configs [lrange $configs 1 end]
    set config [open $path]
    set text [read $config]
    close $config
    append settings $text
    foreach {-> included} [regexp -all -inline -line {^include \$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)$} $text] {
        lappend configs [file join [file dirname $path] $included]
    }
}
set common [file join [file dirname $::env(FLOW_CONFIG)] .. common ihp.mk]
set config [open $common]
append settings [read $config]
close $config
foreach {key wanted} {MAX_ROUTING_LAYER Metal5 MIN_ROUTING_LAYER {Metal1 Metal2}} {
    if {![regexp -line "^export $key = (\\S+)" $settings -> value]} {
        fail "the flow does not set $key"
    } elseif {$value ni $wanted} {
        fail "the flow sets $key to $value, not [join $wanted { or }]"
    } else {
        pass "$key is $value in the flow"
    }
}
set top [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set bottom [$tech findRoutingLayer [$block getMinRoutingLayer]]
if {$top eq "NULL" || [$top getName] ni $signal_layers || $bottom eq "NULL" || [$bottom getName] ni $signal_layers} {
    fail "the database routes signals outside $signal_layers"
} else {
    pass "the database routes signals on [$bottom getName] to [$top getName]"
}

if {$faults} {
    puts "check_floorplan: $faults targets missed"
    exit 1
}
puts "check_floorplan: every target met"
