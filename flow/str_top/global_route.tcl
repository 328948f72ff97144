# Top before global routing

# Flow constraints
# The stage's written copy of the SDC has lost the pin lists of the crossing bounds,
# which would leave repair to treat every crossing as a path.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Antenna cells at the lanes' edge
# The lane's abstract has no antenna values, so neither check_antennas nor the router's
# repair sees the gates behind a lane input or the metal that a lane output drives. Each
# lane input gets a diode beside its pin, and each gate that a lane drives one beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::antenna_count 0
proc diode_at {net x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] \
        "lane_antenna_$::antenna_count"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr ::antenna_count
}

set inputs 0
set loads 0
foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "str_lane"} {
        continue
    }
    # Beside the pin, on the spine's side of the lane's edge
    set lane_box [$lane getBBox]
    set spine_side [expr {[$lane getOrient] eq "MY" ? -1 : 1}]
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        set y [expr {[$pin_box yMin]}]
        if {[$iterm isInputSignal]} {
            set x [expr {$spine_side > 0 ? [$lane_box xMax] + round(2 * $dbu) : [$lane_box xMin] - round(4 * $dbu)}]
            diode_at $net $x $y
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $iterm || ![$load isInputSignal]} {
                    continue
                }
                set load_box [[$load getInst] getBBox]
                diode_at $net [$load_box xMax] [$load_box yMin]
                incr loads
            }
        }
    }
}
if {$inputs == 0 || $loads == 0} {
    error "antenna cells: $inputs lane inputs and $loads gates driven by lanes found"
}
puts "Antenna cells: $::antenna_count, $inputs beside lane inputs and $loads beside gates that the lanes drive"

global_connect
detailed_placement
check_placement -verbose

source $::env(FLOW_COMMON)/global_route.tcl
