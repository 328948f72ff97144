# Released wires on the boundary's nets
# Every boundary cell is where release 1.0 had it, so each net that joins only boundary
# cells and ports, with the same pins as in release 1.0, takes release 1.0's wire shape
# for shape from its final DEF, and the nets that cross those wires are routed again
# around them. A port net's wire sets its pin's capacitance in the lane's views, and the
# wires from a pin to its port register set the pin's arcs apart from the clock.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
source $::env(FLOW_COMMON)/global_route.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Cells of the frozen boundary
set boundary_cells [dict create]
set file [open $::env(LANE_BOUNDARY)]
foreach {-> name} [regexp -all -inline {\{\{?([^{} ]+)\}? sg13g2_} [read $file]] {
    dict set boundary_cells $name 1
}
close $file

# Released nets that join only boundary cells and ports, with their pins and wires
set released_routes [dict create]
set file [open $::env(RELEASED_DEF)]
set in_nets 0
set text ""
while {[gets $file line] >= 0} {
    if {!$in_nets} {
        set in_nets [string match "NETS *" $line]
        continue
    }
    if {[string match "END NETS*" $line]} {
        break
    }
    append text " " [string trim $line]
    if {[string index $text end] ne ";"} {
        continue
    }
    set head [lindex [split $text +] 0]
    set pins [lsort [lmap {-> inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} $head] {list $inst $pin}]]
    set inside [expr {[llength $pins] > 0}]
    foreach pin $pins {
        if {[lindex $pin 0] ne "PIN" && ![dict exists $boundary_cells [lindex $pin 0]]} {
            set inside 0
        }
    }
    if {$inside} {
        set routed [string first "+ ROUTED " $text]
        if {$routed < 0} {
            error "released net [lindex $text 1] has no wire"
        }
        set route [string range $text [expr {$routed + 9}] end-1]
        set rule [expr {[regexp {\+ NONDEFAULTRULE (\S+)} $text -> name] ? $name : ""}]
        dict set released_routes [lindex $text 1] [list $pins $rule [regsub -all { NEW } $route "\n"]]
    }
    set text ""
}
close $file

# The same net in the lane, found from its first pin, with the same pins or none
proc lane_net {pins} {
    lassign [lindex $pins 0] inst pin
    if {$inst eq "PIN"} {
        set term [$::block findBTerm $pin]
        set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    } else {
        set cell [$::block findInst $inst]
        set net [expr {$cell eq "NULL" ? "NULL" : [[$cell findITerm $pin] getNet]}]
    }
    if {$net eq "NULL"} {
        return NULL
    }
    set lane_pins [lmap term [$net getBTerms] {list PIN [$term getName]}]
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getSigType] ni {POWER GROUND}} {
            lappend lane_pins [list [[$term getInst] getName] [[$term getMTerm] getName]]
        }
    }
    return [expr {[lsort $lane_pins] eq $pins ? $net : "NULL"}]
}

# A DEF route statement into the wire encoder
proc encode_statement {encoder statement rule} {
    set tokens [regsub -all {[()]} $statement " & "]
    set layer [$::tech findLayer [lindex $tokens 0]]
    if {$layer eq "NULL"} {
        error "unknown layer in '$statement'"
    }
    set tokens [lrange $tokens 1 end]
    if {[lindex $tokens 0] eq "TAPER"} {
        set rule ""
        set tokens [lrange $tokens 1 end]
    }
    if {$rule ne ""} {
        $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
    } else {
        $encoder newPath $layer ROUTED
    }
    set x ""
    set y ""
    while {[llength $tokens]} {
        set token [lindex $tokens 0]
        if {$token eq "("} {
            set close [lsearch $tokens ")"]
            set point [lrange $tokens 1 [expr {$close - 1}]]
            set tokens [lrange $tokens [expr {$close + 1}] end]
            if {[lindex $point 0] ne "*"} {
                set x [lindex $point 0]
            }
            if {[lindex $point 1] ne "*"} {
                set y [lindex $point 1]
            }
            if {[llength $point] == 3} {
                $encoder addPoint $x $y [lindex $point 2]
            } elseif {[llength $point] == 2} {
                $encoder addPoint $x $y
            } else {
                error "cannot read point '$point' in '$statement'"
            }
        } elseif {$token eq "RECT"} {
            lassign [lrange $tokens 2 5] x1 y1 x2 y2
            if {[lindex $tokens 1] ne "(" || [lindex $tokens 6] ne ")"} {
                error "cannot read rectangle in '$statement'"
            }
            $encoder addRect $x1 $y1 $x2 $y2
            set tokens [lrange $tokens 7 end]
        } else {
            set via [$::tech findVia $token]
            if {$via eq "NULL"} {
                error "unknown via or keyword '$token' in '$statement'"
            }
            $encoder addTechVia $via
            set tokens [lrange $tokens 1 end]
        }
    }
}

# Segment and via shapes of a wire
proc wire_shapes {wire} {
    set iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set shapes {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set box [$shape getBox]
            set wide [expr {[odb::dbWirePath_rule_get $path] ne "NULL"}]
            if {[$shape isVia]} {
                lappend shapes [list via [[$shape getTechVia] getName] \
                    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $wide]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $wide]
            }
        }
    }
    return [lsort $shapes]
}

proc encode_route {net route rule} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::new_dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach statement [split $route \n] {
        encode_statement $encoder [string trim $statement] $rule
    }
    $encoder end
}

pin_access
global_route
global_route -start_incremental

# The copied nets are special nets while the rest is routed again. The router then keeps
# their shapes and routes the other nets around them, while it reroutes ordinary wires
# that stand in its way, fixed or not.
set copied_nets [dict create]
set unmatched {}
set rule_obstructions {}
set router_nets [expr {[info exists ::env(ROUTER_NETS)] ? $::env(ROUTER_NETS) : {}}]
dict for {name entry} $released_routes {
    lassign $entry pins rule_name route
    if {$name in $router_nets} {
        continue
    }
    set net [lane_net $pins]
    if {$net eq "NULL"} {
        if {[lsearch -index 0 $pins PIN] >= 0} {
            error "port net $name has other pins in the lane than in release 1.0"
        }
        lappend unmatched $name
        continue
    }
    set rule ""
    if {$rule_name ne ""} {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} {
            set rule [$block findNonDefaultRule $rule_name]
        }
        if {$rule eq "NULL"} {
            error "rule $rule_name of net $name is not in the lane"
        }
    }
    encode_route $net $route $rule
    set shapes [wire_shapes [$net getWire]]
    dict set copied_nets $name [list $net $route $rule $shapes]
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
    set special_wire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape -> via_name x y
            odb::dbSBox_create $special_wire [$tech findVia $via_name] $x $y NONE
        } else {
            lassign $shape layer_name x1 y1 x2 y2 wide
            set layer [$tech findLayer $layer_name]
            odb::dbSBox_create $special_wire $layer $x1 $y1 $x2 $y2 NONE
            # A special net gets no rule's spacing from the router, so the extra space of a
            # non-default rule is held by an obstruction, taken away again after routing
            if {$wide} {
                set margin [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
                lappend rule_obstructions [odb::dbObstruction_create $block $layer \
                    [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
            }
        }
    }
}
set ports [lsearch -all -inline -not -regexp [lmap term [$block getBTerms] {$term getSigType}] {POWER|GROUND}]
set copied_ports 0
dict for {name entry} $copied_nets {
    incr copied_ports [llength [[lindex $entry 0] getBTerms]]
}
if {$copied_ports + [llength $router_nets] != [llength $ports]} {
    error "released wires on $copied_ports of the lane's [llength $ports] signal ports"
}
puts "Boundary routes: [dict size $copied_nets] nets take release 1.0's wires, [llength $unmatched] boundary nets have other pins: $unmatched, left to the router: $router_nets"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_boundary_routes_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5

foreach obstruction $rule_obstructions {
    odb::dbObstruction_destroy $obstruction
}

# Back to ordinary wires, the same shapes
dict for {name entry} $copied_nets {
    lassign $entry net route rule shapes
    foreach special_wire [$net getSWires] {
        odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
    encode_route $net $route $rule
    if {[wire_shapes [$net getWire]] ne $shapes} {
        error "net [$net getName] does not carry release 1.0's wire after routing"
    }
}
puts "Boundary routes: every copied net carries release 1.0's wire after routing"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
