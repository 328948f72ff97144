# Lane floorplan hook
source $::env(FLOW_COMMON)/checks.tcl

# Cells at synthesis, ABC's buffers removed
report_cell_usage -file $::env(REPORTS_DIR)/synth_cells.txt
report_cell_usage

check_constraints $::env(FLOW_SDC)

# Scan flops
# scan_replace fails on this kit once the power grid exists, so the flops are
# swapped here and stitched after global placement.
scan_replace
