# Lane scan chains
# One per horizontal quarter, each four strips from the east edge and back.
# The lane has no synchronizer, so no chain end needs to be kept off one.
source $::env(FLOW_COMMON)/scan.tcl
scan_stitch [scan_flops] {0 1 2 3} east 4 {} $::env(REPORTS_DIR)/scan_chains.txt
estimate_parasitics -placement
