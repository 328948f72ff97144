# Sample-bus slack from the arcs of one top view, against flat timing of the same mode and corner

set mode $::env(MODE)
set corner $::env(CORNER)
set liberty $::env(LIBERTY)
source $::env(FLAT_SLACKS)

# The controller launches the sample bus on the clock that clk_dsp runs from
set clock_port [dict get {wide clk_w narrow clk_n} $mode]

# The driver here sees the view's pin capacitance where flat timing sees the extracted net,
# which leaves well under 1 ps. 10 ps still catches arcs that count the driver's delay into
# the pin (12 to 15 ps on smp_valid at the slow corner) or leave out the derates (0.25 ns).
set tolerance 0.010

# Liberty of the corner for the driving cell, and the view
set cell_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_view.lib
read_liberty $liberty

# str_top alone in a wrapper, with the clock port and the sample bus
set ports [dict keys $flat_paths]
set wrapper [file join $::env(WORK) smp_arcs_${mode}_$corner.v]
set stream [open $wrapper w]
puts $stream "module smp_arcs_wrapper ($clock_port, smp_valid, smp_data);"
puts $stream "  input $clock_port;"
puts $stream "  input smp_valid;"
puts $stream "  input \[31:0\] smp_data;"
puts $stream "  str_top u_top (.$clock_port\($clock_port\), .smp_valid(smp_valid), .smp_data(smp_data));"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design smp_arcs_wrapper

set missing {}
foreach name [concat $clock_port $ports] {
    if {![llength [get_pins -quiet u_top/$name]]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    puts "smp_arcs_check $mode $corner: FAIL, no pin [join $missing {, }] in $liberty"
    exit 1
}

# Port environment of sign-off and flat timing
create_clock -name $clock_port -period [dict get $flat_clock period] [get_ports $clock_port]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup [dict get $flat_clock setup] [all_clocks]
set_clock_uncertainty -hold [dict get $flat_clock hold] [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Each data edge gets flat timing's own launch, which is the specified delay after the
# input delays' reference register on the clk_dsp tree
foreach name $ports {
    foreach edge {rise fall} {
        foreach side {max min} {
            set_input_delay -clock $clock_port -$edge -$side -add_delay \
                [dict get $flat_paths $name $edge $side launch] [get_ports $name]
        }
    }
}

# Slack from the view against flat slack less its reconvergence credit
set failures {}
set largest 0.0
set worst {max {} min {}}
puts [format "%-13s %-5s %-5s %9s %9s %9s %9s" port edge check flat credit views difference]
foreach name $ports {
    foreach edge {rise fall} {
        foreach side {max min} {
            set check [dict get {max setup min hold} $side]
            set path_ends [find_timing_paths -${edge}_from [get_ports $name] -path_delay $side]
            if {![llength $path_ends]} {
                lappend failures "$name has no $check arc for a $edge edge against $clock_port"
                continue
            }
            set views [sta::time_sta_ui [[lindex $path_ends 0] slack]]
            set flat [dict get $flat_paths $name $edge $side slack]
            set credit [dict get $flat_paths $name $edge $side credit]
            set difference [expr {$views - ($flat - $credit)}]
            puts [format "%-13s %-5s %-5s %+9.4f %9.4f %+9.4f %+9.4f" $name $edge $check $flat $credit $views $difference]
            if {abs($difference) > abs($largest)} {
                set largest $difference
            }
            if {abs($difference) > $tolerance} {
                lappend failures [format "%s %s %s %+.4f ns from flat" $name $edge $check $difference]
            }
            if {[dict get $worst $side] eq "" || $views < [lindex [dict get $worst $side] 0]} {
                dict set worst $side [list $views $flat $name]
            }
        }
    }
}

foreach side {max min} check {setup hold} {
    if {[dict get $worst $side] ne ""} {
        lassign [dict get $worst $side] views flat name
        puts [format "smp_arcs_check %s %s %s: views %+.3f ns, flat %+.3f ns (%s)" $mode $corner $check $views $flat $name]
    }
}
if {[llength $failures]} {
    puts "smp_arcs_check $mode $corner: FAIL, [llength $failures] of [expr {[llength $ports] * 4}] checks,\
        [join [lrange $failures 0 4] {; }]"
    exit 1
}
puts [format "smp_arcs_check %s %s: agree, %d checks within %.3f ns, largest difference %+.4f ns" \
    $mode $corner [expr {[llength $ports] * 4}] $tolerance $largest]
