# Lane, narrow mode: clk_dsp is clk_n at 28.8 MHz
set lane_clock clk_dsp
set lane_period 34.722222
set lane_setup_uncertainty 1.041667
set lane_scan_en 0
source [file join [file dirname [info script]] str_lane_common.sdc]
