# Top placement checks and cell count
source $::env(FLOW_COMMON)/checks.tcl
global_connect
check_supplies
check_macros
check_constraints $::env(FLOW_SDC)
source $::env(FLOW_COMMON)/cell_count.tcl
count_cells "str_top placed" $::env(REPORTS_DIR)/placed_cells.txt
