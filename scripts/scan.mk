# Scan shift simulation through every chain, on the lane's and the top's final netlists

SCAN_LANE_NETLIST ?= build/str_lane/results/ihp-sg13g2/str_lane/base/6_final.v
SCAN_LANE_CHAINS ?= build/str_lane/reports/ihp-sg13g2/str_lane/base/scan_chains.txt
SCAN_TOP_NETLIST ?= build/str_top/results/ihp-sg13g2/str_top/base/6_final.v
SCAN_TOP_CHAINS ?= build/str_top/reports/ihp-sg13g2/str_top/base/scan_chains.txt

.PHONY: scan-shift scan-shift-lane scan-shift-top
scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane:
	scripts/scan_shift/run.sh --top str_lane --lane-chains $(SCAN_LANE_CHAINS) $(SCAN_LANE_NETLIST)

# The top's netlist holds the lanes as instances of str_lane, which the lane's netlist defines
scan-shift-top:
	scripts/scan_shift/run.sh --top str_top --lane-chains $(SCAN_LANE_CHAINS) --top-chains $(SCAN_TOP_CHAINS) \
	    $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)
