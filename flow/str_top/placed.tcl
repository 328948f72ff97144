# After global placement: merge and port register regions, then the scan chains
source $::env(TOP_FLOW)/merge_region.tcl
source $::env(TOP_FLOW)/port_regions.tcl
source $::env(TOP_FLOW)/scan_stitch.tcl
