# str_top's Liberty for one mode and corner, for the SoC

set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# One corner in the session, because with several loaded every view takes the slow clock-to-output
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_corner.lib
read_liberty $::env(LANE_VIEWS)/str_lane_$corner.lib
read_db $::env(DESIGN_DB)
read_spef $::env(SPEF)

# Mode constraints as signed off
# The ports get no driving cell here. write_timing_model would count the buf_4 into every
# arc, and the SoC's timing adds its own drivers into the pins' capacitance a second time.
proc set_driving_cell {args} {}
set clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name [file rootname [file tail $::env(LIBERTY)]] $::env(LIBERTY)
puts "liberty: $mode at $cell_corner in $::env(LIBERTY)"

