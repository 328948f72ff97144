# Release 1.2 lane, before global routing
source $::env(FLOW_COMMON)/global_route.tcl
source $::env(LANE_LP_FLOW)/antennas.tcl
