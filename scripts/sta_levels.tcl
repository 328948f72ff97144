# One corner and one mode of the final netlists, with their parasitics and the mode's SDC

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
if {$level ni {top lane} || $mode ni {wide narrow shift}} {
    error "LEVEL must be top or lane and MODE wide, narrow or shift, not '$level' and '$mode'"
}

# Liberty of one corner
# The same views as the flow and sign-off: cells from the flow platform, SRAMs
# from the kit. The kit has no -40 C view of the SRAMs, so the fast corner takes
# their -55 C one.
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
    slow {
        set cell_view slow_1p08V_125C
        set sram_view slow_1p08V_125C
    }
    typ {
        set cell_view typ_1p20V_25C
        set sram_view typ_1p20V_25C
    }
    fast {
        set cell_view fast_1p32V_m40C
        set sram_view fast_1p32V_m55C
    }
    default {
        error "CORNER must be slow, typ or fast, not '$corner'"
    }
}
read_liberty $cells/sg13g2_stdcell_$cell_view.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_view.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_view.lib

# Netlists, linked through the lane instances
# The lane comes last, so its netlist defines str_lane even if the top's holds a stub.
if {$level eq "top"} {
    read_verilog $::env(TOP_NETLIST)
}
read_verilog $::env(LANE_NETLIST)
link_design str_$level

set lanes {}
if {$level eq "top"} {
    foreach index {0 1 2 3} {
        set lane [get_cells -quiet u_lane$index]
        if {[llength $lane] != 1 || [get_property $lane ref_name] ne "str_lane"} {
            error "u_lane$index is not an instance of str_lane in $::env(TOP_NETLIST)"
        }
        if {![llength [get_cells -quiet u_lane$index/*]]} {
            error "u_lane$index holds no cells"
        }
        lappend lanes u_lane$index
    }
}

# Parasitics
# A % in a SPEF name stands for the corner (slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C), as
# signoff names its extractions. A level read with SPEF "none" has no wire load, which
# can serve a placed netlist while the flow runs, and its figures never pass.
set unextracted {}
proc read_parasitics {file args} {
    if {$file eq "none"} {
        lappend ::unextracted [expr {[llength $args] ? [lindex $args end] : $::level}]
        return
    }
    read_spef {*}$args [string map [list % $::cell_view] $file]
}
if {$level eq "top"} {
    read_parasitics $::env(TOP_SPEF)
    foreach lane $lanes {
        read_parasitics $::env(LANE_SPEF) -path $lane
    }
} else {
    read_parasitics $::env(LANE_SPEF)
}
if {[llength $unextracted]} {
    puts "no parasitics for $unextracted: these figures are estimates and cannot pass"
} else {
    # Drivers without a load (tree dummies, unused SRAM outputs) carry no parasitics and
    # do not matter. Any other driver without them, or with part of its net missing, means
    # the SPEF is not of this netlist. The flow's 6_final.v leaves out the antenna diodes that
    # its SPEF holds, so the netlists come from signoff's layout folder.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set unannotated {}
    set listing 0
    foreach line [split $annotation \n] {
        set line [string trim $line]
        if {[regexp {^Found (\d+) unannotated drivers} $line]} {
            set listing 1
        } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
            set listing 0
        } elseif {$listing && $line ne ""} {
            set net [get_nets -quiet -of_objects [get_pins -quiet $line]]
            if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                lappend unannotated $line
            }
        }
    }
    if {![info exists partial]} {
        error "cannot read report_parasitic_annotation"
    }
    if {[llength $unannotated] || $partial} {
        error "the SPEF does not fit the netlist: [llength $unannotated] loaded drivers have no parasitics\
            [lrange $unannotated 0 2], $partial have part of their net"
    }
    puts "parasitics on every loaded net"
}

# Constraints as signoff reads them after the tree, port budgets against the mean arrival
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints str_${level}_$mode.sdc]
set_propagated_clock [all_clocks]

puts "read $level, mode $mode, corner $corner ($cell_view cells, $sram_view SRAMs)"
