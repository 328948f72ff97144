# Sample-bus setup and hold arcs for str_top's Liberty, from sign-off timing of one mode and corner

set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# One corner in the session, as sign-off reads it
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
read_liberty $::env(LANE_VIEWS)/str_lane_$corner.lib
read_db $::env(DESIGN_DB)
read_spef $::env(SPEF)

# Mode constraints as signed off, with the driving cells and derates
set clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# write_timing_model puts a check on the pins of its capture clock, and clk_dsp is generated
# at the clock switch's output, so the views get no arc for the sample bus. It also times the
# model without the SDC's derates. Each arc here is measured in sign-off's own timing against
# an edge at the clock port, so clk_dsp's latency through the switch is inside it: setup is the
# late data delay less the early clock latency plus the setup time, and hold is the late clock
# latency plus the hold time less the early data delay.
# Both delays count from the loads of their pin. The driver's delay into the pin's net belongs
# to the SoC, whose timing adds it from the view's pin capacitance.
set capture_clocks {}
proc requirement {port edge side} {
    set name [get_full_name $port]
    set worst ""
    foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
        if {![$path_end is_check] || [[$path_end target_clk_edge] transition] ne "^"} {
            error "$name reaches [get_full_name [$path_end pin]] other than by a check on a rising clock edge"
        }
        lappend ::capture_clocks [get_name [$path_end target_clk]]
        set load [lindex [get_property $path_end points] 1]
        set data [expr {[$path_end data_arrival_time] - [sta::time_ui_sta [get_property $load arrival]]}]
        set clock [$path_end target_clk_delay]
        if {$side eq "max"} {
            set value [expr {$data - $clock + [$path_end margin]}]
        } else {
            set value [expr {$clock + [$path_end margin] - $data}]
        }
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    if {$worst eq ""} {
        error "$name has no [dict get {max setup min hold} $side] check from a $edge edge"
    }
    return [sta::time_sta_ui $worst]
}

set ports [get_ports {smp_valid smp_data[*]}]
if {[llength $ports] != 33} {
    error "expected smp_valid and 32 bits of smp_data, found [llength $ports] ports"
}
set arcs {}
foreach port $ports {
    foreach side {max min} {
        foreach edge {rise fall} {
            dict set arcs [get_full_name $port] $side $edge [requirement $port $edge $side]
        }
    }
}

# Clock port of the arcs
# clk_dsp is generated at the switch output from the one port clock that reaches the switch
# cell's inputs in this mode (clk_w in wide, clk_n in narrow), and its latency counts from there.
set capture_clocks [lsort -unique $capture_clocks]
if {[llength $capture_clocks] != 1} {
    error "the sample bus is captured on [llength $capture_clocks] clocks: $capture_clocks"
}
set capture [get_clocks $capture_clocks]
set masters [list $capture_clocks]
if {[get_property $capture is_generated]} {
    set switch [get_cells -of_objects [get_property $capture sources]]
    set masters {}
    foreach pin [get_pins -of_objects $switch -filter "direction == input"] {
        foreach clock [get_property $pin clocks] {
            if {![get_property $clock is_generated]} {
                lappend masters [get_name $clock]
            }
        }
    }
    set masters [lsort -unique $masters]
}
if {[llength $masters] != 1} {
    error "$capture_clocks has [llength $masters] source clocks: $masters"
}
set clock_port [get_ports -quiet [get_full_name [get_property [get_clocks $masters] sources]]]
if {[llength $clock_port] != 1} {
    error "$masters is not a clock on a port"
}

# Driver delay at the clock pin, early for setup and late for hold
set clock_port [get_full_name $clock_port]
set clock_loads [get_pins -of_objects [get_nets $clock_port] -filter "direction == input"]
set early [tcl::mathfunc::min {*}[lmap pin $clock_loads {get_property $pin arrival_min_rise}]]
set late [tcl::mathfunc::max {*}[lmap pin $clock_loads {get_property $pin arrival_max_rise}]]
dict for {name sides} $arcs {
    foreach edge {rise fall} {
        dict set arcs $name max $edge [format %.5f [expr {[dict get $sides max $edge] + $early}]]
        dict set arcs $name min $edge [format %.5f [expr {[dict get $sides min $edge] - $late}]]
    }
}

# Arcs into the view
# The view must be fresh from write_timing_model, so that no pin of the bus has arcs yet.
set liberty $::env(LIBERTY)
set stream [open $liberty]
set text [read $stream]
close $stream
if {![regexp {time_unit\s*:\s*"1ns"} $text]} {
    error "$liberty does not give time in ns"
}
foreach name [dict keys $arcs] {
    set start [string first "pin(\"$name\") \{" $text]
    if {$start < 0} {
        error "$name is not a pin of $liberty"
    }
    set end [string first "\n    \}" $text $start]
    if {[string first "timing()" [string range $text $start $end]] >= 0} {
        error "$name already has arcs in $liberty"
    }
    set groups {}
    foreach side {min max} type {hold_rising setup_rising} {
        lappend groups "      timing() \{" \
            "        related_pin : \"$clock_port\";" \
            "        timing_type : $type;" \
            "        rise_constraint(scalar) \{" \
            "          values(\"[dict get $arcs $name $side rise]\");" \
            "        \}" \
            "        fall_constraint(scalar) \{" \
            "          values(\"[dict get $arcs $name $side fall]\");" \
            "        \}" \
            "      \}"
    }
    set text [string replace $text $end $end "\n[join $groups \n]\n"]
}
set stream [open $liberty.part w]
puts -nonewline $stream $text
close $stream
file rename -force $liberty.part $liberty

set setup [lsort -real [concat {*}[lmap name [dict keys $arcs] {dict values [dict get $arcs $name max]}]]]
set hold [lsort -real [concat {*}[lmap name [dict keys $arcs] {dict values [dict get $arcs $name min]}]]]
puts [format "smp arcs: %s at %s against %s (driver %.4f to %.4f ns), setup %s to %s ns, hold %s to %s ns, %d pins in %s" \
    $mode $cell_corner $clock_port $early $late [lindex $setup 0] [lindex $setup end] [lindex $hold 0] [lindex $hold end] \
    [dict size $arcs] $liberty]
