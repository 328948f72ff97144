# Hold repair at the fast corner alone, after global routing

# Estimated wires make some clock branches slower than they come out once
# extracted. In the lane the clk_dsp port net alone was 0.1 ns late, so hold
# from the engine's gated clock into the scheduler's free registers read 0.16 ns
# here and -0.005 ns at sign-off (run lane_10). Functional hold at the fast
# corner is repaired again with a wider margin, in a session that loads that
# corner alone, so slow-corner hold on the SRAM inputs takes no extra delay.
# At 0.25 ns, 3,338 endpoints were under the margin, most of them scan inputs.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
source $::env(FLOW_COMMON)/global_route.tcl

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_fast.rpt
set_propagated_clock [all_clocks]

# Scan inputs keep the flow's margin. Their hold checks don't depend on
# scan_en in the kit's Liberty, so they are taken out of this session alone.
set_false_path -hold -to [get_pins -hierarchical */SCD]
estimate_parasitics -global_routing
puts "hold at the fast corner before repair"
report_worst_slack -min -digits 4

set margin 0.2
global_route -start_incremental
repair_timing -hold -hold_margin $margin -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_fast_repair.rpt

estimate_parasitics -global_routing
puts "hold at the fast corner after repair"
report_worst_slack -min -digits 4
report_worst_slack -max -digits 4
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
