# Setup repair on the legal placement, then the placement checks
# The merge's spine nets, from the skid buffers at the tap level to the FIFO in the strip,
# only get their real length once placed. The flow's own setup repair comes after the tree,
# so without this step they stay on the 1x cells that synthesis gave them, and the placed
# figures show misses that are only unsized wire. Repair runs against the flow constraints
# with ideal clocks. They are read again because the stage's written copy has lost the pin
# lists of the synchronizer bounds, which would leave the crossings to be repaired as paths.
set_dont_use $::env(DONT_USE_CELLS)
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
source $::env(TOP_FLOW)/region_members.tcl
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max

source $::env(TOP_FLOW)/place_checks.tcl
