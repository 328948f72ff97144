# Lane floorplan hook
source $::env(FLOW_COMMON)/checks.tcl

check_constraints $::env(FLOW_SDC)

# Scan flops
# scan_replace fails on this kit once the power grid exists, so the flops are
# swapped here and stitched after global placement.
scan_replace
