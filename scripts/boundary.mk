# Release 1.2's lane against the boundary that release 1.1's top was closed on

LANE_LP_RESULTS ?= $(BUILD)/str_lane_lp/results/ihp-sg13g2/str_lane/base
LANE_LP_SIGNOFF ?= $(BUILD)/signoff/str_lane_lp
CHECKS_LP ?= $(BUILD)/checks_lp


# Views: the LEF byte for byte, and every pin's capacitance in the slow, typical and fast Liberty

.PHONY: lane-lp-views lane-lp-views-bad
lane-lp-views:
	mkdir -p $(CHECKS_LP)
	tclsh scripts/boundary/lane_views.tcl $(LANE_RESULTS) $(LANE_LP_RESULTS) 2>&1 | tee $(CHECKS_LP)/lane_views.log

# Release 1.0's views with one pin moved in the LEF, and with one capacitance 20% high. The
# target passes only when the check fails on each damage and names it.
VIEWS_BAD := $(CHECKS_LP)/views_bad

lane-lp-views-bad:
	rm -rf $(VIEWS_BAD)
	tclsh scripts/boundary/damage_views.tcl $(LANE_RESULTS) $(VIEWS_BAD)/moved_pin $(VIEWS_BAD)/high_capacitance
	for damage in moved_pin high_capacitance; do \
	    if tclsh scripts/boundary/lane_views.tcl $(LANE_RESULTS) $(VIEWS_BAD)/$$damage > $(VIEWS_BAD)/$$damage.log 2>&1; then \
	        echo "lane-lp-views-bad: the views with $$damage passed"; exit 1; \
	    fi; \
	    echo "$$damage:"; grep -E '^(LEF|largest|  miss|lane_views)' $(VIEWS_BAD)/$$damage.log || tail -3 $(VIEWS_BAD)/$$damage.log; \
	done
	grep -qx '  miss: LEF differs in PIN clk_dsp' $(VIEWS_BAD)/moved_pin.log
	grep -qx 'lane_views: MISS on 1 items' $(VIEWS_BAD)/moved_pin.log
	grep -q '^  miss: cfg_valid capacitance typ ' $(VIEWS_BAD)/high_capacitance.log
	grep -qx 'lane_views: MISS on 1 items' $(VIEWS_BAD)/high_capacitance.log
	echo "lane-lp-views-bad: failed on the moved pin and on the high capacitance, as it must"


# clk_dsp window: the earliest and latest lane sink at each corner, from release 1.1's flat clock
# tree (its top's sign-off run on release 1.0's lane), and the lane's own clock tree against it

WINDOW_DIR := $(CHECKS_LP)/window
WINDOW_CORNERS := slow typ fast
WINDOW_TOP_SIGNOFF ?= $(BUILD)/signoff/str_top_eco
WINDOW_LANE_SIGNOFF ?= $(LANE_SIGNOFF)
WINDOW_REPORT ?= $(BUILD)/eco/checks/clock_tree
LANE_LP_WINDOW ?= $(WINDOW_DIR)/window.txt

window_levels = LEVEL=$(1) MODE=$(2) CORNER=$(3) TOP_NETLIST=$(WINDOW_TOP_SIGNOFF)/layout/final.v \
    TOP_SPEF=$(WINDOW_TOP_SIGNOFF)/parasitics/%.spef LANE_NETLIST=$(WINDOW_LANE_SIGNOFF)/layout/final.v \
    LANE_SPEF=$(WINDOW_LANE_SIGNOFF)/parasitics/%.spef
WINDOW_TOP_SINKS := $(foreach mode,wide narrow,$(foreach corner,$(WINDOW_CORNERS),$(WINDOW_DIR)/top_$(mode)_$(corner).sinks))
WINDOW_LANE_SINKS := $(foreach corner,$(WINDOW_CORNERS),$(WINDOW_DIR)/lane_$(corner).sinks)
WINDOW_SCRIPTS := scripts/clock_tree.tcl scripts/sta_levels.tcl

$(WINDOW_TOP_SINKS): $(WINDOW_DIR)/top_%.sinks: $(WINDOW_SCRIPTS) $(WINDOW_TOP_SIGNOFF)/layout/final.v \
    $(WINDOW_LANE_SIGNOFF)/layout/final.v $(wildcard constraints/str_top_*.sdc)
	mkdir -p $(WINDOW_DIR)
	stem=$*; $(call window_levels,top,$${stem%_*},$${stem#*_}) ARRIVALS=$(WINDOW_DIR)/top_$*.arrivals SINKS=$@ \
	    $(CHECK_STA) scripts/clock_tree.tcl > $(WINDOW_DIR)/top_$*.log 2>&1 || { tail -3 $(WINDOW_DIR)/top_$*.log; false; }
	tail -1 $(WINDOW_DIR)/top_$*.log

$(WINDOW_LANE_SINKS): $(WINDOW_DIR)/lane_%.sinks: $(WINDOW_SCRIPTS) $(WINDOW_LANE_SIGNOFF)/layout/final.v \
    $(wildcard constraints/str_lane_*.sdc)
	mkdir -p $(WINDOW_DIR)
	$(call window_levels,lane,wide,$*) SINKS=$@ \
	    $(CHECK_STA) scripts/clock_tree.tcl > $(WINDOW_DIR)/lane_$*.log 2>&1 || { tail -3 $(WINDOW_DIR)/lane_$*.log; false; }
	tail -1 $(WINDOW_DIR)/lane_$*.log

$(WINDOW_DIR)/window.txt: scripts/boundary/window.tcl $(WINDOW_TOP_SINKS) $(WINDOW_LANE_SINKS) \
    $(wildcard $(WINDOW_REPORT)/top_*.log)
	tclsh scripts/boundary/window.tcl $(WINDOW_DIR) $(WINDOW_REPORT) $@

.PHONY: lane-lp-window lane-lp-clock-tree lane-lp-clock-tree-bad
lane-lp-window: $(WINDOW_DIR)/window.txt
	grep '^window ' $<

# SIGNOFF_FOLDER WINDOW OUTPUT: the lane's clock-tree check at each corner, then its sinks against
# the window. Wide and narrow share the lane's tree.
lane_window_check = mkdir -p $(3); \
    status=0; \
    for corner in $(WINDOW_CORNERS); do \
        log=$(3)/lane_wide_$$corner.log; \
        sinks=$(3)/lane_wide_$$corner.sinks; \
        rm -f $$sinks; \
        LEVEL=lane MODE=wide CORNER=$$corner LANE_NETLIST=$(1)/layout/final.v LANE_SPEF=$(1)/parasitics/%.spef \
            SINKS=$$sinks $(CHECK_STA) scripts/clock_tree.tcl > $$log 2>&1 || status=1; \
        sed -n '/^sinks counted/,$$p' $$log | grep -v '^FIGURE' || true; \
        grep '^Error' $$log || true; \
        tclsh scripts/boundary/window_check.tcl $(2) $$corner $$sinks 2>&1 | tee $(3)/window_$$corner.log || status=1; \
    done; \
    exit $$status

lane-lp-clock-tree: $(LANE_LP_WINDOW)
	$(call lane_window_check,$(LANE_LP_SIGNOFF),$(LANE_LP_WINDOW),$(CHECKS_LP)/clock_tree)

# Release 1.0's lane against a damaged window: 1 ns later at slow, 1 ns earlier at fast, and a
# skew bound of 0.1 ns at typ. The target passes only when each corner fails on its damage
# while the lane's own figures are met.
CLOCK_TREE_BAD := $(CHECKS_LP)/clock_tree_bad

lane-lp-clock-tree-bad: $(LANE_LP_WINDOW)
	rm -rf $(CLOCK_TREE_BAD)
	mkdir -p $(CLOCK_TREE_BAD)
	awk '$$1 == "window" && $$2 == "slow" {$$3 += 1; $$4 += 1} \
	    $$1 == "window" && $$2 == "fast" {$$3 -= 1; $$4 -= 1} \
	    $$1 == "window" && $$2 == "typ" {$$5 = 0.1} {print}' $(LANE_LP_WINDOW) > $(CLOCK_TREE_BAD)/window.txt
	if ( $(call lane_window_check,$(LANE_SIGNOFF),$(CLOCK_TREE_BAD)/window.txt,$(CLOCK_TREE_BAD)) ) \
	    > $(CLOCK_TREE_BAD)/run.log 2>&1; then \
	    echo "lane-lp-clock-tree-bad: release 1.0's lane passed the damaged window"; exit 1; \
	fi
	grep -E '^(clock_tree|clock_window|Error)' $(CLOCK_TREE_BAD)/run.log
	[ $$(grep -c '^clock_tree lane wide [a-z]*: met$$' $(CLOCK_TREE_BAD)/run.log) = 3 ]
	grep -qE '^clock_window slow: MISS, earliest [^;]*$$' $(CLOCK_TREE_BAD)/run.log
	grep -qE '^clock_window typ: MISS, skew [^;]*$$' $(CLOCK_TREE_BAD)/run.log
	grep -qE '^clock_window fast: MISS, latest [^;]*$$' $(CLOCK_TREE_BAD)/run.log
	echo "lane-lp-clock-tree-bad: each corner failed on its damaged bound, as it must"
