# Project checks outside signoff: switchover and four-state simulations in Icarus.
# NETLIST (files) and CLK_DSP_NET (the clk_dsp net below the testbench) run them on a netlist.

CHECK_NET_ARG = $(if $(CLK_DSP_NET),--net $(CLK_DSP_NET))

.PHONY: switchover four-state
switchover:
	scripts/switchover/run.sh $(CHECK_NET_ARG) $(NETLIST)

four-state:
	scripts/four_state/run.sh $(CHECK_NET_ARG) $(NETLIST)


# Flat timing, clk_dsp insertion and skew, and the floorplan figures, on the final databases.
# Netlists and parasitics come from each level's whole signoff run, % standing for the corner.

CHECKS ?= $(BUILD)/checks
CHECK_CPUS ?= $(FLOW_CPUS)
CHECK_STA := taskset -c $(CHECK_CPUS) sta -no_init -no_splash -threads 2 -exit
CHECK_OPENROAD := taskset -c $(CHECK_CPUS) openroad -no_init -no_splash -threads 2 -exit
LANE_DB ?= $(LANE_RESULTS)/6_final.odb
TOP_DB ?= $(BUILD)/str_top/results/ihp-sg13g2/str_top/base/6_final.odb
LANE_SIGNOFF ?= $(BUILD)/signoff/str_lane
TOP_SIGNOFF ?= $(BUILD)/signoff/str_top
LANE_NETLIST ?= $(LANE_SIGNOFF)/layout/final.v
LANE_SPEF ?= $(LANE_SIGNOFF)/parasitics/%.spef
TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
TOP_SPEF ?= $(TOP_SIGNOFF)/parasitics/%.spef

# LEVEL MODE CORNER for one sta session
check_levels = LEVEL=$(1) MODE=$(2) CORNER=$(3) LANE_NETLIST=$(LANE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
    LANE_SPEF=$(LANE_SPEF) TOP_SPEF=$(TOP_SPEF)

.PHONY: flat-timing clock-tree lane-clock-tree lane-utilization channel-widths
flat-timing:
	mkdir -p $(CHECKS)/flat_timing
	status=0; \
	for corner in slow fast; do for mode in wide narrow shift; do \
	    log=$(CHECKS)/flat_timing/$${mode}_$$corner.log; \
	    $(call check_levels,top,$$mode,$$corner) $(CHECK_STA) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(flat|boundary|flat_timing|no parasitics|Error)' $$log || true; \
	done; done; \
	exit $$status

clock-tree:
	mkdir -p $(CHECKS)/clock_tree
	status=0; \
	for corner in slow fast; do \
	    for mode in wide narrow; do \
	        log=$(CHECKS)/clock_tree/top_$${mode}_$$corner.log; \
	        rm -f $(CHECKS)/clock_tree/top_$${mode}_$$corner.arrivals; \
	        $(call check_levels,top,$$mode,$$corner) ARRIVALS=$(CHECKS)/clock_tree/top_$${mode}_$$corner.arrivals \
	            $(CHECK_STA) scripts/clock_tree.tcl > $$log 2>&1 || status=1; \
	        sed -n '/^sinks counted/,$$p' $$log | grep -v '^FIGURE'; grep '^Error' $$log || true; \
	    done; \
	    tclsh scripts/clock_modes.tcl $$corner $(CHECKS)/clock_tree/top_wide_$$corner.arrivals \
	        $(CHECKS)/clock_tree/top_narrow_$$corner.arrivals || status=1; \
	done; \
	exit $$status

# The lane alone from its own clk_dsp port; wide and narrow share its tree
lane-clock-tree:
	mkdir -p $(CHECKS)/clock_tree
	status=0; \
	for corner in slow fast; do \
	    log=$(CHECKS)/clock_tree/lane_wide_$$corner.log; \
	    $(call check_levels,lane,wide,$$corner) $(CHECK_STA) scripts/clock_tree.tcl > $$log 2>&1 || status=1; \
	    sed -n '/^sinks counted/,$$p' $$log | grep -v '^FIGURE'; grep '^Error' $$log || true; \
	done; \
	exit $$status

lane-utilization:
	DESIGN_DB=$(LANE_DB) FIGURE=lane_utilization $(CHECK_OPENROAD) scripts/floorplan_figures.tcl

channel-widths:
	DESIGN_DB=$(TOP_DB) FIGURE=channel_widths $(CHECK_OPENROAD) scripts/floorplan_figures.tcl

# The switchover and four-state simulations on the final netlists, the top's with four copies of the lane's
NETLIST_PAIR ?= $(STR_TOP_RESULTS)/6_final.v $(LANE_RESULTS)/6_final.v

.PHONY: switchover-netlist four-state-netlist
switchover-netlist:
	taskset -c $(CHECK_CPUS) scripts/switchover/run.sh --jobs 3 --out $(BUILD)/switchover_netlist $(NETLIST_PAIR)

four-state-netlist:
	taskset -c $(CHECK_CPUS) scripts/four_state/run.sh --out $(BUILD)/four_state_netlist $(NETLIST_PAIR)
