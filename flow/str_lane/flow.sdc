# Flow constraints: wide mode with scan_en left free
set lane_clock clk_dsp
set lane_period 8.680556
set lane_setup_uncertainty 0.260417
set lane_scan_en ""
source $::env(PROJECT_ROOT)/constraints/str_lane_common.sdc
