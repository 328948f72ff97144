# Top, narrow mode: clk_dsp runs from clk_n at 28.8 MHz
set mode narrow

# Source clocks
create_clock -name clk_w -period 8.680556 [get_ports clk_w]
create_clock -name clk_n -period 34.722222 [get_ports clk_n]
create_clock -name clk_sys -period 20.0 [get_ports clk_sys]
set_clock_uncertainty -setup 0.260417 [get_clocks clk_w]
set_clock_uncertainty -setup 1.041667 [get_clocks clk_n]
set_clock_uncertainty -setup 0.6 [get_clocks clk_sys]

# Test inputs held low. The flow leaves them free, so that shift paths get hold repair and
# the resets' test-mode bypass into the reset trees gets setup repair, and bounds them as
# static inputs.
if {![info exists test_inputs_free]} {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports {scan_mode scan_en}]
    set_false_path -hold -from [get_ports {scan_mode scan_en}]
}

# clk_dsp
# clk_w is stopped at its own gate's output rather than by case analysis on the enables,
# so both gates keep their clock-gating checks. clk_dsp is generated combinationally,
# which keeps its latency off the enable register's path.
set_sense -type clock -stop_propagation -clocks [get_clocks clk_w] [get_pins u_clock_switch.u_gate_w.u_cell/GCLK]
create_generated_clock -name clk_dsp -combinational -source [get_ports clk_n] -master_clock clk_n \
    [get_pins u_clock_switch.u_mux_dsp.u_cell/X]
# clk_n is stopped at the loads of the switch output, so the sample side is timed on clk_dsp
# alone. The clk_dsp definition by itself would leave clk_n in the clock network of every
# clk_dsp sink, and a stop on the output would cut clk_dsp's source latency from the port.
# The flow swaps flops for scan flops after reading these constraints, which moves a stop
# on a flop's clock pin to another pin of the new cell, so the flow stops clk_n on the
# switch output instead and times clk_dsp without its source latency.
if {[info exists stop_at_switch_output]} {
    set_sense -type clock -stop_propagation -clocks [get_clocks clk_n] [get_pins u_clock_switch.u_mux_dsp.u_cell/X]
} else {
    set switch_loads [get_pins -of_objects [get_nets -of_objects [get_pins u_clock_switch.u_mux_dsp.u_cell/X]] \
        -filter "direction == input"]
    set_sense -type clock -stop_propagation -clocks [get_clocks clk_n] $switch_loads
}
set_clock_uncertainty -setup 1.041667 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [all_clocks]

set sample_max 13.9
source [file join [file dirname [info script]] str_top_common.sdc]
