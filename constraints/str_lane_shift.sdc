# Lane, scan shift: scan_clk at 25 MHz reaches the lane on its clk_dsp port
set lane_clock scan_clk
set lane_period 40.0
set lane_setup_uncertainty 1.2
set lane_scan_en 1
source [file join [file dirname [info script]] str_lane_common.sdc]
