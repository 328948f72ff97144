# Antenna diodes after detailed routing
# The router's own post-route repair (repair_antennas) stops with a
# segmentation fault on this lane, so a diode goes in beside each pin over the
# limit, the diodes are legalized, their nets are routed again globally and in
# detail, up to three rounds. No diode goes on a net of the frozen boundary,
# unless LANE_BOUNDARY_DIODES is 1 (release 1.3's lane).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
source $::env(FLOW_COMMON)/global_route.tcl
pin_access
global_route

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set report $::env(REPORTS_DIR)/drt_antennas_eco.log
set ::limit 200.0

# Antenna values that the checker leaves out
# check_antennas ignores a macro pin's ANTENNAMAXAREACAR, the ratio that the SRAM's own metal
# already gives its gates, and knows nothing of the top's metal on a port net. Both are added
# to the checker's cumulative ratio at every layer where no diode or driver is joined.
proc lef_antenna {files} {
    set values {}
    foreach name $files {
        set file [open $name]
        set macro ""
        set pin ""
        foreach line [split [read $file] \n] {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
                set pin ""
            } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
                dict set values $macro $pin gate 0.0
                dict set values $macro $pin car {}
            } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $pin} {
                set pin ""
            } elseif {$pin ne "" && [regexp {ANTENNAGATEAREA\s+(\S+)} $line -> area]} {
                dict set values $macro $pin gate [expr {[dict get $values $macro $pin gate] + $area}]
            } elseif {$pin ne "" && [regexp {ANTENNAMAXAREACAR\s+(\S+)\s+LAYER\s+(\S+)} $line -> ratio layer]} {
                dict set values $macro $pin car [concat [dict get $values $macro $pin car] [list $layer $ratio]]
            }
        }
        close $file
    }
    return $values
}
set ::lef [lef_antenna [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]]

proc level {layer} {
    return [[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel]
}

set ::top_metal {}
set file [open $::env(LANE_TOP_METAL)]
foreach line [split [read $file] \n] {
    if {[regexp {^#} $line] || [string trim $line] eq ""} {
        continue
    }
    if {![regexp {^(\S+) (\S+) ([0-9.]+)$} $line -> port layer ratio]} {
        error "unreadable line in $::env(LANE_TOP_METAL): $line"
    }
    dict set ::top_metal $port $layer $ratio
}
close $file
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] ni {POWER GROUND} && ![dict exists $::top_metal [$bterm getName]]} {
        error "$::env(LANE_TOP_METAL) has no entry for the input [$bterm getName]"
    }
}

# The extra ratio at a layer: the macro's own up to that layer, or the top's over the
# net's gates in the lane
proc extra_ratio {pin layer} {
    lassign $pin net inst_name pin_name
    set master [[[[ord::get_db_block] findInst $inst_name] getMaster] getName]
    set ratio 0.0
    if {[dict exists $::lef $master $pin_name car]} {
        foreach {car_layer car} [dict get $::lef $master $pin_name car] {
            if {[level $car_layer] <= [level $layer]} {
                set ratio $car
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            continue
        }
        set gate 0.0
        foreach iterm [$net getITerms] {
            set other [[$iterm getInst] getMaster]
            set other_pin [[$iterm getMTerm] getName]
            if {[dict exists $::lef [$other getName] $other_pin gate]} {
                set gate [expr {$gate + [dict get $::lef [$other getName] $other_pin gate]}]
            }
        }
        dict for {top_layer top} [dict get $::top_metal [$bterm getName]] {
            if {[level $top_layer] <= [level $layer]} {
                set ratio [expr {$ratio + $top / $gate}]
            }
        }
    }
    return $ratio
}

# Pins over the limit, as {net instance pin}, from the checker's verbose report. A pin's
# highest layer is judged with every layer of the top's metal too.
proc antenna_misses {report} {
    set block [ord::get_db_block]
    check_antennas -verbose -report_file $report
    set ::worst {0.0 none}
    set misses {}
    set entries {}
    set net ""
    set pin ""
    set file [open $report]
    foreach line [concat [split [read $file] \n] [list "Net: end"]] {
        if {[regexp {^(Net: |  Pin: )} $line] && $pin ne "" && [llength $entries]} {
            set metals [lsearch -all -inline -regexp $entries {^(Metal|TopMetal)}]
            if {[llength $metals]} {
                lassign [lindex $metals end] layer cumulative required
                lappend entries [list TopMetal2 $cumulative $required]
            }
            foreach entry $entries {
                lassign $entry layer cumulative required
                if {$required > $::limit || ![regexp {^(Metal|TopMetal)} $layer]} {
                    continue
                }
                set extra [extra_ratio $pin $layer]
                if {$extra > 0 && $cumulative + $extra > [lindex $::worst 0]} {
                    set ::worst [list [expr {$cumulative + $extra}] "[lindex $pin 1]/[lindex $pin 2] on $layer"]
                }
                if {$extra > 0 && $cumulative + $extra > $::limit && $pin ni $misses} {
                    lappend misses $pin
                    puts [format "Antenna: %s/%s on %s at %.1f with %.1f of the macro's or the top's metal" \
                        [lindex $pin 1] [lindex $pin 2] $layer [expr {$cumulative + $extra}] $extra]
                }
            }
            set entries {}
        }
        if {[regexp {^Net: (\S+)} $line -> name]} {
            set pin ""
            if {$name eq "end"} {
                break
            }
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ ""} $name]]
            }
            if {$net eq "NULL"} {
                error "antenna report names a net that the database lacks: $name"
            }
        } elseif {[regexp {^  Pin: +(\S+)/(\S+) } $line -> inst_name pin_name]} {
            if {[$block findInst $inst_name] eq "NULL"} {
                set inst_name [string map {\\ ""} $inst_name]
            }
            if {[$block findInst $inst_name] eq "NULL"} {
                error "antenna report names an instance that the database lacks: $inst_name"
            }
            set pin [list $net $inst_name $pin_name]
        } elseif {[regexp {^    Layer: (\S+)} $line -> layer]} {
            set cumulative ""
        } elseif {[regexp {^      Cumulative area ratio: +(\S+)} $line -> value] && $cumulative eq ""} {
            set cumulative $value
        } elseif {[regexp {^      Required ratio: +(\S+) \(Cumulative area\)(.*)$} $line -> required flag]} {
            if {$pin eq "" || $cumulative eq ""} {
                error "antenna report line outside a pin and layer: $line"
            }
            lappend entries [list $layer $cumulative $required]
            if {[string match *VIOLATED* $flag] && $pin ni $misses} {
                lappend misses $pin
            }
        }
    }
    close $file
    return $misses
}

set diodes 0
set added 0
foreach round {1 2 3} {
    set violating [antenna_misses $report]
    if {[llength $violating] == 0} {
        break
    }
    global_route -start_incremental
    foreach pin $violating {
        lassign $pin net inst_name pin_name
        if {[$net isDoNotTouch] && !([info exists ::env(LANE_BOUNDARY_DIODES)] && $::env(LANE_BOUNDARY_DIODES) == 1)} {
            error "antenna violation on the boundary net [$net getName] at $inst_name/$pin_name"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "antenna report names an instance that the database lacks: $inst_name"
        }
        lassign [[$inst findITerm $pin_name] getAvgXY] found x y
        while {[$block findInst "antenna_eco_$diodes"] ne "NULL"} {
            incr diodes
        }
        set diode [odb::dbInst_create $block $diode_master "antenna_eco_$diodes"]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        # odb refuses a new pin on an untouchable net, so a boundary net is opened for it
        set frozen [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$diode findITerm A] connect $net
        $net setDoNotTouch $frozen
        incr diodes
        incr added
    }
    puts "Antenna round $round: [llength $violating] diodes"
    global_connect
    detailed_placement
    check_placement -verbose

    # Nets with a new pin lose their wires and get new guides
    foreach pin $violating {
        set wire [[lindex $pin 0] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
        -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
}
if {[llength [antenna_misses $report]]} {
    error "antenna violations remain after three rounds of diodes"
}
puts [format "Antennas: highest ratio with the macros' or the top's metal %.1f (%s)" {*}$::worst]
puts "Antennas: $added diodes after detailed routing, no violation left"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
