# Release 1.3 ECO on release 1.1's routed top: mode control's next-state cones

source $::env(SCRIPTS_DIR)/load.tcl
load_design 0_release.odb 0_release.sdc
source $::env(FASTROUTE_TCL)
source $::env(FLOW_COMMON)/global_route.tcl

# The flow's constraints on top, as at the top's global route, since the written copy has
# lost the pin lists of the crossing bounds. The ECO leaves the constraints as they are,
# so the release's copy is written out again at the end.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set started [clock seconds]

proc odb_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc released_net {name} {
    set net [$::block findNet [odb_name $name]]
    if {$net eq "NULL"} {
        set net [$::block findNet $name]
    }
    if {$net eq "NULL"} {
        error "released net $name not found"
    }
    return $net
}

proc released_inst {name} {
    set inst [$::block findInst [odb_name $name]]
    if {$inst eq "NULL"} {
        error "released instance $name not found"
    }
    return $inst
}

proc elapsed {} {
    format "%.1f min" [expr {([clock seconds] - $::started) / 60.0}]
}

# Fill goes until the end, as in release 1.1's ECO
remove_fillers

# Released cells, places and masters
set released_insts {}
set released_places [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
    lappend released_insts $inst
    dict set released_places [$inst getName] [$inst getLocation]
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set released_nets [get_nets *]

# Edits
set new_insts {}
set touched_nets {}
set removals {}

proc new_inst {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master [odb_name $name]]
    if {$inst eq "NULL"} {
        error "cannot create $name"
    }
    lappend ::new_insts $inst
    return $inst
}

proc net_of {reference} {
    lassign [split $reference :] kind
    set name [string range $reference [expr {[string length $kind] + 1}] end]
    switch $kind {
        released { return [released_net $name] }
        new { set odb [odb_name $name] }
        default { error "bad net reference $reference" }
    }
    set net [$::block findNet $odb]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $odb]
    }
    return $net
}

proc eco_cell {name master connections} {
    set inst [new_inst $name $master]
    foreach {pin reference} $connections {
        set net [net_of $reference]
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$name has no pin $pin"
        }
        $iterm connect $net
        lappend ::touched_nets [$net getName]
    }
}

# A rebuilt register keeps its cell and place and takes the new cone on D
proc eco_rebuild {name d} {
    set iterm [[released_inst $name] findITerm D]
    set old [$iterm getNet]
    set net [net_of $d]
    $iterm disconnect
    $iterm connect $net
    lappend ::touched_nets [$old getName] [$net getName]
}

proc eco_remove {name} {
    lappend ::removals [released_inst $name]
}

# New registers would need clock leaves and scan, which this ECO does not add
proc eco_register {args} {
    error "the cones add a register: [lindex $args 0]"
}

proc eco_term {args} {
    error "the cones change [lindex $args 0] by an OR term"
}

source $::env(REPAIR_CONES)
puts "repair: [llength $new_insts] new cells, [llength $removals] released cells to remove"

# Released gates left without a load
# A removed cell may drive only other removed cells and antenna diodes. Its input nets
# lose a pin and are routed again, and nets left with no pin at all go with it.
set removed_names {}
foreach inst $removals {
    lappend removed_names [$inst getName]
}
set emptied {}
foreach inst $removals {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {$other ne $iterm && [[$other getInst] getName] ni $removed_names} {
                    error "[$inst getName] still drives [[$other getInst] getName]"
                }
            }
            if {[llength [$net getBTerms]]} {
                error "[$inst getName] drives a port"
            }
        }
        lappend emptied [$net getName]
    }
}
foreach inst $removals {
    odb::dbInst_destroy $inst
}
# By name, since odb handles sort by address and the order would change from run to run
set removed_nets 0
foreach name [lsort -unique $emptied] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr removed_nets
    } else {
        lappend touched_nets $name
    }
}
set released_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $released_places [$inst getName]]} {
        lappend released_insts $inst
    }
}
puts "repair: [llength $removals] released cells and $removed_nets nets removed"

# Placement
# A new cell starts at the mean of the placed pins that it connects to, found over a few
# rounds for cells that connect only to each other, and is legalized around the locked
# release. Cells with no placed neighbour start at the middle of mode control.
proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set xs 0
set ys 0
set count 0
foreach inst $released_insts {
    if {[string match $::env(REPAIR_ANCHOR).* [$inst getName]]} {
        lassign [inst_center $inst] x y
        incr xs $x
        incr ys $y
        incr count
    }
}
if {!$count} {
    error "no released instance matches $::env(REPAIR_ANCHOR)"
}
set anchor [list [expr {$xs / $count}] [expr {$ys / $count}]]
set where [dict create]
foreach inst $new_insts {
    dict set where $inst $anchor
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_insts {
        set xs 0
        set ys 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 12} {
                continue
            }
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} {
                    continue
                }
                if {[dict exists $where $peer]} {
                    set at [dict get $where $peer]
                } elseif {[$peer isPlaced]} {
                    set at [inst_center $peer]
                } else {
                    continue
                }
                incr xs [lindex $at 0]
                incr ys [lindex $at 1]
                incr count
            }
        }
        if {$count} {
            dict set where $inst [list [expr {$xs / $count}] [expr {$ys / $count}]]
        }
    }
}
foreach inst $new_insts {
    $inst setLocation {*}[dict get $where $inst]
    $inst setPlacementStatus PLACED
}

proc lock_release {status} {
    foreach inst $::released_insts {
        if {[$inst getPlacementStatus] ne "FIRM" || $status ne "LOCKED"} {
            $inst setPlacementStatus $status
        }
    }
}

lock_release LOCKED
detailed_placement -max_displacement {400 200}
puts "repair: placed ([elapsed])"

# Repair
# Released cells and nets are dont_touch, so repair can only size and buffer new cells
# and nets, and the release keeps every cell, master and place.
set_dont_touch $released_nets
set_dont_touch [get_cells *]
unset_dont_touch [get_cells repair_*]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 40
repair_timing -setup -setup_margin 0.35 -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_pin_swap -verbose
repair_timing -hold -hold_margin 0.1 -verbose
detailed_placement -max_displacement {400 200}
lock_release PLACED
check_placement -verbose

set moved 0
set resized 0
foreach inst $released_insts {
    if {[$inst getLocation] ne [dict get $released_places [$inst getName]]} {
        incr moved
    }
    if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
        incr resized
    }
}
if {$moved || $resized} {
    error "$moved released cells moved and $resized resized"
}

# Every net with a new, moved or lost pin is routed again
set touched [dict create]
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $released_places [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set added [expr {[llength [$block getInsts]] - [llength $released_insts]}]
puts "repair: $added cells added, [llength $removals] removed, [dict size $touched] nets routed again"

# Global routing runs once, after every edit, over every net, since only a whole global
# route repeats byte for byte at eight threads (release 1.1's ECO).
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
puts "repair: global route ([elapsed])"

# Timing at global route
# Once some nets have lost their wires, the global router leaves the released nets that
# still have theirs without routes of its own, and their estimates come out near zero
# (setup +3.29 ns against the release's +0.28 ns in the first trial). The released nets
# take the release's extracted parasitics instead, and each rerouted net its estimated
# wire load.
estimate_parasitics -global_routing
set wire_loads [dict create]
foreach name [dict keys $touched] {
    set net [get_nets -quiet $name]
    if {[llength $net]} {
        dict set wire_loads $name [sta::capacitance_sta_ui [$net wire_capacitance [sta::find_scene slow] max]]
    }
}
read_spef $::env(RESULTS_DIR)/0_release.spef
dict for {name load} $wire_loads {
    set_load $load [get_nets $name]
}
foreach corner {slow fast} {
    puts [format "repair: %s corner at global route, setup WNS %+.3f ns, hold WNS %+.3f ns" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
set new_cells [get_cells -quiet repair_*]
if {[llength $new_cells]} {
    set new_pins [get_pins -of_objects $new_cells]
    report_checks -path_delay max -through $new_pins -group_path_count 5 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -through $new_pins -group_path_count 5 -digits 3
}
# Trials stop here with REPAIR_GLOBAL_ROUTE_ONLY=1
if {[info exists ::env(REPAIR_GLOBAL_ROUTE_ONLY)] && $::env(REPAIR_GLOBAL_ROUTE_ONLY)} {
    write_db $::env(RESULTS_DIR)/5_1_grt.odb
    exit
}

# Detailed routing and antennas
# A rerouted net can break an antenna rule that it met before, so the routed nets are
# checked and repaired with diodes. The dont_touch goes first, since repair skips such
# nets, and global_connect would leave new cells and fill off the supply nets.
unset_dont_touch $released_nets
unset_dont_touch [get_cells *]
lock_release LOCKED
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_repair.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas -report_file $::env(REPORTS_DIR)/antenna_repair_$round.log] > 0} {incr round} {
    repair_antennas -ratio_margin 10
    detailed_placement -max_displacement {400 200}
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_repair.rpt -verbose 1
}
lock_release PLACED
foreach inst $released_insts {
    if {[$inst getLocation] ne [dict get $released_places [$inst getName]]} {
        error "[$inst getName] moved in antenna repair"
    }
}
puts "repair: detailed route ([elapsed])"

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/0_release.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "repair: done ([elapsed])"
