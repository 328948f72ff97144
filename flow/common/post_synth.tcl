# Cells at synthesis
source $::env(FLOW_COMMON)/cell_count.tcl
count_cells "$::env(DESIGN_NAME) at synthesis" $::env(REPORTS_DIR)/synth_cells.txt
