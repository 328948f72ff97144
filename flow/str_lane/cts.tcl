# Lane clock tree hook
source $::env(FLOW_COMMON)/post_cts.tcl
