# Lane clock, boundary and derates, shared by the lane's modes

# Clock
create_clock -name $lane_clock -period $lane_period [get_ports clk_dsp]
set_clock_uncertainty -setup $lane_setup_uncertainty [get_clocks $lane_clock]
set_clock_uncertainty -hold 0.05 [get_clocks $lane_clock]

# Mode
if {$lane_scan_en ne ""} {
    # The shift enable is static in each mode, so it is held by case analysis.
    # The flow leaves it free so that shift paths get hold repair as well.
    set_case_analysis $lane_scan_en [get_ports scan_en]
}

# Top-side drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Lane boundary
# Every port but rst_n and scan_en is registered on both sides, so each side of
# the boundary gets 40% of the period and the spine wiring the rest. rst_n comes
# from the top's clk_dsp synchronizer and is timed for recovery and removal the
# same way. scan_en gets the same budget for the flow, where it is free.
source /opt/signoff/sdc.tcl
set lane_inputs [get_ports {rst_n smp_valid* smp_iq* cfg_valid cfg_slot cfg_data* rpt_ready scan_en scan_in*}]
set lane_outputs [get_ports {rpt_valid rpt_data* stat_active* scan_out*}]
set lane_budget [expr {0.4 * $lane_period}]
set outside [at_mean_arrival $lane_clock]
set_input_delay {*}$outside -max $lane_budget $lane_inputs
set_input_delay {*}$outside -min 0.0 $lane_inputs
set_output_delay {*}$outside -max $lane_budget $lane_outputs
set_output_delay {*}$outside -min 0.0 $lane_outputs
