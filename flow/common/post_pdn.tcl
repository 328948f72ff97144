# Power grid checks
source $::env(FLOW_COMMON)/checks.tcl
check_supplies -floorplanning
