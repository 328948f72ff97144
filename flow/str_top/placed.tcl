# After global placement: port register regions, then the scan chains
source $::env(TOP_FLOW)/port_regions.tcl
source $::env(TOP_FLOW)/scan_stitch.tcl
