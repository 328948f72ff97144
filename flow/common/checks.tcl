# Checks that stop the flow

# The SDC reads without a warning, so every name in it matches an object,
# and every endpoint and register is constrained.
proc check_constraints {sdc} {
    utl::redirectStringBegin
    read_sdc $sdc
    set messages [utl::redirectStringEnd]
    set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages]
    if {[llength $warnings]} {
        error "reading [file tail $sdc]:\n[join $warnings \n]"
    }
    if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops]} {
        error "check_setup found unconstrained endpoints, unclocked registers or loops (listed above)"
    }
    puts "Constraints: [file tail $sdc] reads clean, no unconstrained endpoint"
}

# Every macro is placed and fixed inside the core, on the manufacturing grid,
# and overlaps no other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst} {
                continue
            }
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "illegal macros:\n[join $faults \n]"
    }
    puts "Macros: [llength $macros] placed, fixed and legal"
}

# Every supply pin of every instance is on a supply net of its kind, and each
# supply net passes the power grid check. Before placement only the macros and
# the grid itself are judged (-floorplanning).
proc check_supplies {args} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] supply pins are not connected, for example:\n[join [lrange $faults 0 19] \n]"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            if {![check_power_grid -net [$net getName] {*}$args]} {
                error "[$net getName] fails the power grid check"
            }
        }
    }
    puts "Supplies: every supply pin connected, grid checked"
}
