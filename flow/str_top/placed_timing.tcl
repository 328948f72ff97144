# Timing of one mode at the slow corner, from a placed database with estimated wires
set mode $::env(MODE)
set database $::env(DATABASE)

set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $cells/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(LANE_VIEWS)/str_lane_slow.lib
read_db $database

read_sdc $::env(PROJECT_ROOT)/constraints/str_top_$mode.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[[ord::get_db_block] getInsts] ne "" && [[lindex [[ord::get_db_block] getInsts] 0] isPlaced]} {
    estimate_parasitics -placement
}

set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_wns [expr {min(0.0, $setup_worst)}]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "placed %s: setup WNS %.3f TNS %.2f (worst slack %+.3f), hold WNS %.3f TNS %.2f (ns, slow corner, ideal clocks)" \
    $mode $setup_wns $setup_tns $setup_worst $hold_wns $hold_tns]
report_check_types -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -digits 3
