# Antenna diodes after detailed routing
# The router's own post-route repair (repair_antennas) stops with a
# segmentation fault on this lane, so a diode goes in beside each pin that
# check_antennas reports violated, the diodes are legalized, their nets are
# routed again globally and in detail, up to three rounds. No diode goes on
# a net of the frozen boundary.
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
set diodes 0
foreach round {1 2 3} {
    if {![check_antennas -report_file $report]} {
        break
    }
    set file [open $report]
    set net ""
    set pin ""
    set violating {}
    foreach line [split [read $file] \n] {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "antenna report names a net that the database lacks: $name"
            }
        } elseif {[regexp {^  Pin: +(\S+)/(\S+) } $line -> inst_name pin_name]} {
            set pin [list $net $inst_name $pin_name]
        } elseif {[string match *(VIOLATED)* $line] && $pin ne "" && $pin ni $violating} {
            lappend violating $pin
        }
    }
    set added 0
    global_route -start_incremental
    foreach pin $violating {
        lassign $pin net inst_name pin_name
        if {[$net isDoNotTouch]} {
            error "antenna violation on the boundary net [$net getName]"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "antenna report names an instance that the database lacks: $inst_name"
        }
        lassign [[$inst findITerm $pin_name] getAvgXY] found x y
        set diode [odb::dbInst_create $block $diode_master "antenna_eco_$diodes"]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr diodes
        incr added
    }
    close $file
    if {$added == 0} {
        error "check_antennas reports violations but $report names no pin"
    }
    puts "Antenna round $round: $added diodes"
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
if {[check_antennas -report_file $report]} {
    error "antenna violations remain after three rounds of diodes"
}
puts "Antennas: $diodes diodes after detailed routing, no violation left"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
