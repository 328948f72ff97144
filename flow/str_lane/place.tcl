# Lane placement checks
source $::env(FLOW_COMMON)/checks.tcl
global_connect
check_supplies
check_constraints $::env(FLOW_SDC)
source $::env(FLOW_COMMON)/cell_count.tcl
count_cells "str_lane placed" $::env(REPORTS_DIR)/placed_cells.txt
