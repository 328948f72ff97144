# Lane, wide mode: clk_dsp is clk_w at 115.2 MHz
set lane_clock clk_dsp
set lane_period 8.680556
set lane_setup_uncertainty 0.260417
set lane_scan_en 0
source [file join [file dirname [info script]] str_lane_common.sdc]
