# Routed timing of one mode at one corner, on the final database with its extracted wires
set mode $::env(MODE)
set corner $::env(CORNER)
set results $::env(RESULTS)

set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set conditions [dict create slow 1p08V_125C fast 1p32V_m40C]
set sram_conditions [dict create slow 1p08V_125C fast 1p32V_m55C]
read_liberty $cells/sg13g2_stdcell_${corner}_[dict get $conditions $corner].lib
read_liberty $srams/RM_IHPSG13_2P_256x32_c2_bm_bist_${corner}_[dict get $sram_conditions $corner].lib
read_liberty $::env(LANE_VIEWS)/str_lane_$corner.lib
read_db $results/6_final.odb
read_spef $results/6_final.spef
# The port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/str_top_$mode.sdc
# Read again, since the SDC's output loads come after the first read
read_spef $results/6_final.spef

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "routed %s %s: setup WNS %+.3f TNS %.3f, hold WNS %+.3f TNS %.3f (ns)" \
    $mode $corner $setup $setup_tns $hold $hold_tns]

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -digits 3
