# Timing repair after the tree

# The flow's own repair is skipped (SKIP_CTS_REPAIR_TIMING) because port
# budgets count from the mean clock arrival, which exists only now. So the SDC
# is read again with the tree built, and repair runs against it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
