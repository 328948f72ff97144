# Top, scan shift: scan_clk at 25 MHz reaches every scan flop through the test muxes
set mode shift

# Clocks
# The test muxes hand every register tree to scan_clk. clk_w and clk_n then reach only
# the switch gates, whose outputs are not selected, and clk_sys only its mux.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
create_clock -name clk_w -period 8.680556 [get_ports clk_w]
create_clock -name clk_n -period 34.722222 [get_ports clk_n]
create_clock -name clk_sys -period 20.0 [get_ports clk_sys]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -setup 0.260417 [get_clocks clk_w]
set_clock_uncertainty -setup 1.041667 [get_clocks clk_n]
set_clock_uncertainty -setup 0.6 [get_clocks clk_sys]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test mode, shifting
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] str_top_common.sdc]

# The switch enables shift on scan_clk while their gates still see clk_w and clk_n.
# The gated clocks are not selected in test mode, so the enables are bounded like crossings.
set switch_enables [get_pins u_clock_switch.u_gate_?.u_cell/GATE]
set_max_delay 8.0 -ignore_clock_latency -to $switch_enables
set_false_path -hold -to $switch_enables
