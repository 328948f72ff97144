# Top scan chains, stitched by location once the cells are placed
# Chain 16 takes the clk_dsp registers, then the switch's clk_w and clk_n synchronizers,
# whose order the constraints name. Chain 17 takes the clk_sys registers. Each
# synchronizer's stages stay together and in order, so no chain ends on a first stage.

set block [ord::get_db_block]
set db [ord::get_db]

# Registers by clock, from the flow constraints (wide mode)
set ::scan_flops {}
foreach clock {clk_dsp clk_sys clk_w clk_n} {
    set names {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    dict set ::scan_flops $clock [lsort -unique $names]
}

# Synchronizer stages form one unit, placed where its first stage is
proc scan_units {names} {
    set units {}
    foreach name $names {
        # Database names escape the brackets
        if {[regexp {^(.*)\.stage\\?\[(\d+)\\?\]} $name -> owner stage]} {
            dict lappend units $owner [list $stage $name]
        } else {
            dict set units $name [list [list 0 $name]]
        }
    }
    set ordered {}
    dict for {owner stages} $units {
        lappend ordered [lmap stage [lsort -integer -index 0 $stages] {lindex $stage 1}]
    }
    return $ordered
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest unit next, starting from a point
proc scan_order {units start} {
    set block [ord::get_db_block]
    set places {}
    foreach unit $units {
        lappend places [centre [$block findInst [lindex $unit 0]]]
    }
    lassign $start x y
    set order {}
    set remaining [lsearch -all $units *]
    while {[llength $remaining]} {
        set best -1
        set best_distance 0
        foreach index $remaining {
            lassign [lindex $places $index] unit_x unit_y
            set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set unit [lindex $units $best]
        lappend order {*}$unit
        lassign [centre [$block findInst [lindex $unit end]]] x y
        set remaining [lsearch -all -inline -not -exact $remaining $best]
    }
    return $order
}

source $::env(FLOW_COMMON)/scan.tcl

proc stitch {chain names report} {
    set block [ord::get_db_block]
    set previous [scan_inner_net "scan_in\[$chain\]"]
    foreach name $names {
        set flop [$block findInst $name]
        [$flop findITerm SCD] connect $previous
        set q [$flop findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "${name}_scan"]
            $q connect $previous
        }
    }

    # The RTL ties the chain's output low until now
    set sink [scan_output_sink "scan_out\[$chain\]"]
    set old [$sink getNet]
    if {$old ne "NULL"} {
        $sink disconnect
        remove_dead_tie $old
    }
    $sink connect $previous

    puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $names]"
    foreach name $names {
        puts $report "  $name"
    }
    puts "Scan chain $chain: [llength $names] flops, from [lindex $names 0] to [lindex $names end]"
}

proc port_place {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set dsp_chain [scan_order [scan_units [dict get $::scan_flops clk_dsp]] [port_place "scan_in\[16\]"]]
foreach clock {clk_w clk_n} {
    lappend dsp_chain {*}[concat {*}[scan_units [dict get $::scan_flops $clock]]]
}
set sys_chain [scan_order [scan_units [dict get $::scan_flops clk_sys]] [port_place "scan_in\[17\]"]]

set on_chains [expr {[llength $dsp_chain] + [llength $sys_chain]}]
set scan_count 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_count
    }
}
if {$on_chains != $scan_count || [llength [lsort -unique [concat $dsp_chain $sys_chain]]] != $on_chains} {
    error "scan chains hold $on_chains flops, the design has $scan_count scan flops"
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain scan_in scan_out length then the flops from scan_in to scan_out"
stitch 16 $dsp_chain $report
stitch 17 $sys_chain $report
close $report
