# Lane scan chains
# One per horizontal quarter, each four strips from the east edge and back.
# Each quarter is walked once per clock branch (clk_dsp and each clock gate's
# output), so that shift paths stay inside one branch of the tree, which the
# tree builder balances against the others only coarsely. The lane has no
# synchronizer, so no chain end needs to be kept off one.
source $::env(FLOW_COMMON)/scan.tcl
scan_stitch [scan_flops] {0 1 2 3} east 4 {} $::env(REPORTS_DIR)/scan_chains.txt 1
estimate_parasitics -placement
