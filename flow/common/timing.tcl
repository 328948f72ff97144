# Placed timing of one mode at the slow corner
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DESIGN_DB)
read_sdc $::env(MODE_SDC)
# Clocks stay ideal before the tree, and wires are estimated from placement
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set mode [file rootname [file tail $::env(MODE_SDC)]]
set report [open $::env(REPORT) a]
puts $report "== $mode"
puts $report [format "setup WNS %.3f ns, TNS %.3f ns, failing endpoints %d" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max]]
puts $report [format "hold WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $report

# Worst endpoints, then the worst paths in full
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end >> $::env(REPORT)
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $::env(REPORT)
