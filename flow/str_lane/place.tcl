# Lane placement checks
source $::env(FLOW_COMMON)/checks.tcl
global_connect
check_supplies
check_constraints $::env(FLOW_SDC)
report_cell_usage -file $::env(REPORTS_DIR)/placed_cells.txt
