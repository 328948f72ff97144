# Release 1.2's lane against the boundary that release 1.1's top was closed on

LANE_LP_RESULTS ?= $(BUILD)/str_lane_lp/results/ihp-sg13g2/str_lane/base
LANE_LP_SIGNOFF ?= $(BUILD)/signoff/str_lane_lp
CHECKS_LP ?= $(BUILD)/checks_lp


# Views: the LEF byte for byte, and a report of every pin's capacitance in the slow, typical and
# fast Liberty against release 1.0's, which lists capacitances beyond their bound without failing

.PHONY: lane-lp-views lane-lp-views-bad
lane-lp-views:
	mkdir -p $(CHECKS_LP)
	tclsh scripts/boundary/lane_views.tcl $(LANE_RESULTS) $(LANE_LP_RESULTS) 2>&1 | tee $(CHECKS_LP)/lane_views.log

# Release 1.0's views with one pin moved in the LEF, with cfg_valid left out of the typical
# Liberty, and with its capacitance line there cut short. The target passes only when the report
# fails on each damage and names it, and lists a capacitance 20% high without failing.
VIEWS_BAD := $(CHECKS_LP)/views_bad
VIEWS_DAMAGE = $(PYTHON) scripts/arcs/damage_views.py --views $(LANE_RESULTS)

lane-lp-views-bad:
	rm -rf $(VIEWS_BAD)
	tclsh scripts/boundary/damage_views.tcl $(LANE_RESULTS) $(VIEWS_BAD)/moved_pin $(VIEWS_BAD)/high_capacitance
	$(VIEWS_DAMAGE) --out $(VIEWS_BAD)/dropped_pin --drop-pin typ cfg_valid
	$(VIEWS_DAMAGE) --out $(VIEWS_BAD)/cut_line --cut typ cfg_valid capacitance
	for damage in moved_pin dropped_pin/views cut_line/views; do \
	    log=$(VIEWS_BAD)/$${damage%%/*}.log; \
	    if tclsh scripts/boundary/lane_views.tcl $(LANE_RESULTS) $(VIEWS_BAD)/$$damage > $$log 2>&1; then \
	        echo "lane-lp-views-bad: the views with $$damage passed"; exit 1; \
	    fi; \
	    echo "$$damage:"; grep -E '^(LEF|  fail|lane_views)|line [0-9]+: cannot read' $$log || tail -3 $$log; \
	done
	grep -qx '  fail: LEF differs in PIN clk_dsp' $(VIEWS_BAD)/moved_pin.log
	grep -qx 'lane_views: FAIL on 1 items' $(VIEWS_BAD)/moved_pin.log
	grep -qx "  fail: cfg_valid is missing from the new lane's str_lane_typ.lib" $(VIEWS_BAD)/dropped_pin.log
	grep -qx 'lane_views: FAIL on 1 items' $(VIEWS_BAD)/dropped_pin.log
	grep -q "^[^ ]*str_lane_typ.lib line [0-9]*: cannot read 'capacitance : 0.'$$" $(VIEWS_BAD)/cut_line.log
	tclsh scripts/boundary/lane_views.tcl $(LANE_RESULTS) $(VIEWS_BAD)/high_capacitance > $(VIEWS_BAD)/high_capacitance.log 2>&1
	grep -E '^(  over|lane_views)' $(VIEWS_BAD)/high_capacitance.log
	grep -q '^  over: cfg_valid capacitance typ ' $(VIEWS_BAD)/high_capacitance.log
	grep -qE '^lane_views: LEF identical, 1 of [0-9]+ pin capacitance figures beyond their bound$$' $(VIEWS_BAD)/high_capacitance.log
	echo "lane-lp-views-bad: failed on the moved pin, the missing pin and the cut line, and listed the high capacitance, as it must"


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

.PHONY: lane-lp-window lane-lp-clock-tree lane-lp-clock-tree-bad lane-lp-clock-tree-dead-bad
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

# NETLIST SPEF LOG: the lane's clk_dsp tree cells that reach no sink. The tree is the same at
# every corner, so the slow one serves.
lane_dead_check = status=0; \
    LEVEL=lane MODE=wide CORNER=slow LANE_NETLIST=$(1) LANE_SPEF=$(2) \
        $(CHECK_STA) scripts/clock_dead_cells.tcl > $(3) 2>&1 || status=1; \
    grep -E '^(clk_dsp tree|  dead|clock_tree|Error)' $(3) || tail -3 $(3); \
    exit $$status

# Release 1.0's lane keeps the tree builder's 400 dummy loads and nine buffers that reach no
# sink, so only release 1.2's lane is held to the dead-cell rule.
lane-lp-clock-tree: $(LANE_LP_WINDOW)
	status=0; \
	( $(call lane_window_check,$(LANE_LP_SIGNOFF),$(LANE_LP_WINDOW),$(CHECKS_LP)/clock_tree) ) || status=1; \
	( $(call lane_dead_check,$(LANE_LP_SIGNOFF)/layout/final.v,$(LANE_LP_SIGNOFF)/parasitics/%.spef,$(CHECKS_LP)/clock_tree/lane_dead_cells.log) ) \
	    || status=1; \
	exit $$status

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

# Release 1.0's lane with the output of one leaf buffer cut from its six registers. That lane
# already fails on its own dead cells, so the check runs on both netlists, and the target passes
# only when the damaged one fails with the cut buffer as its one further dead cell.
DEAD_BAD := $(CHECKS_LP)/clock_tree_dead_bad
DEAD_BAD_CELL := clkbuf_leaf_1_clk_dsp_regs

lane-lp-clock-tree-dead-bad:
	rm -rf $(DEAD_BAD)
	mkdir -p $(DEAD_BAD)
	sed 's/^\( sg13g2_buf_16 $(DEAD_BAD_CELL) (\.X(\)[^)]*)/\1)/' $(LANE_SIGNOFF)/layout/final.v > $(DEAD_BAD)/final.v
	[ $$(diff $(LANE_SIGNOFF)/layout/final.v $(DEAD_BAD)/final.v | grep -c '^>') = 1 ]
	( $(call lane_dead_check,$(LANE_SIGNOFF)/layout/final.v,$(LANE_SIGNOFF)/parasitics/%.spef,$(DEAD_BAD)/release_1_0.log) ) \
	    > /dev/null || true
	if ( $(call lane_dead_check,$(DEAD_BAD)/final.v,$(LANE_SIGNOFF)/parasitics/%.spef,$(DEAD_BAD)/damaged.log) ) > /dev/null; then \
	    echo "lane-lp-clock-tree-dead-bad: the lane with $(DEAD_BAD_CELL) cut passed"; exit 1; \
	fi
	for run in release_1_0 damaged; do \
	    grep '^  dead ' $(DEAD_BAD)/$$run.log > $(DEAD_BAD)/$$run.dead || true; \
	    echo "$$run:"; grep -E '^(clk_dsp tree|clock_tree|Error)' $(DEAD_BAD)/$$run.log || tail -3 $(DEAD_BAD)/$$run.log; \
	done
	diff $(DEAD_BAD)/release_1_0.dead $(DEAD_BAD)/damaged.dead | grep '^[<>]' | tee $(DEAD_BAD)/added.dead || true
	[ "$$(cat $(DEAD_BAD)/added.dead)" = ">   dead $(DEAD_BAD_CELL) sg13g2_buf_16" ]
	grep -qE '^clock_tree lane dead cells: [0-9]+, MISS$$' $(DEAD_BAD)/damaged.log
	echo "lane-lp-clock-tree-dead-bad: failed on the cut buffer, as it must"
