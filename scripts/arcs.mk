# Release 1.2: a report of the new lane's timing arcs against release 1.0's, and of the bound
# that release 1.1's flat slack gives each pin

LANE_LP_RESULTS ?= $(BUILD)/str_lane_lp/results/ihp-sg13g2/str_lane/base
LANE_RELEASED_VIEWS := $(BUILD)/str_lane/results/ihp-sg13g2/str_lane/base
LANE_LP_ARCS ?= $(CHECKS_LP)/arcs
ARCS_CPUS ?= $(CHECK_CPUS)
ARCS_STA = taskset -c $(ARCS_CPUS) sta -no_init -no_splash -threads 2 -exit

# Flat slack through every lane pin in release 1.1: the ECO's top on release 1.0's lane, both from
# their own sign-off runs, one sta session per mode and corner (make -j runs them side by side)
ARCS_TOP_SIGNOFF := $(BUILD)/signoff/str_top_eco
ARCS_LANE_SIGNOFF := $(BUILD)/signoff/str_lane
PIN_SLACKS := $(foreach mode,wide narrow shift,$(foreach corner,slow typ fast,$(LANE_LP_ARCS)/slacks_$(mode)_$(corner).tsv))

$(PIN_SLACKS): $(LANE_LP_ARCS)/slacks_%.tsv: scripts/arcs/pin_slacks.tcl scripts/sta_levels.tcl \
    $(ARCS_TOP_SIGNOFF)/layout/final.v $(ARCS_LANE_SIGNOFF)/layout/final.v $(wildcard constraints/str_top_*.sdc)
	mkdir -p $(LANE_LP_ARCS)
	stem=$*; LEVEL=top MODE=$${stem%_*} CORNER=$${stem#*_} \
	    TOP_NETLIST=$(ARCS_TOP_SIGNOFF)/layout/final.v TOP_SPEF=$(ARCS_TOP_SIGNOFF)/parasitics/%.spef \
	    LANE_NETLIST=$(ARCS_LANE_SIGNOFF)/layout/final.v LANE_SPEF=$(ARCS_LANE_SIGNOFF)/parasitics/%.spef \
	    PIN_SLACKS=$@ $(ARCS_STA) scripts/arcs/pin_slacks.tcl > $(LANE_LP_ARCS)/slacks_$*.log 2>&1 \
	    || { grep -E '^Error' $(LANE_LP_ARCS)/slacks_$*.log; tail -n 3 $(LANE_LP_ARCS)/slacks_$*.log; false; }
	grep '^pin_slacks' $(LANE_LP_ARCS)/slacks_$*.log

.PHONY: lane-lp-pin-slacks lane-lp-arcs lane-lp-arcs-bad
lane-lp-pin-slacks: $(PIN_SLACKS)

# Every arc of the new lane's views at slow, typical and fast against release 1.0's. A pin
# beyond its bound is marked, and the target fails only when a view or table cannot be read or
# matched. With LANE_LP_RESULTS=$(LANE_RELEASED_VIEWS) every change is zero.
ARCS_COMPARE = PYTHONDONTWRITEBYTECODE=1 $(PYTHON) scripts/arcs/compare_views.py --released $(LANE_RELEASED_VIEWS)

lane-lp-arcs: $(PIN_SLACKS)
	$(ARCS_COMPARE) --new $(LANE_LP_RESULTS) --slacks $(LANE_LP_ARCS) --table $(LANE_LP_ARCS)/arcs.tsv \
	    | tee $(LANE_LP_ARCS)/compare.txt

# Damaged copies of release 1.0's views. The report must mark exactly the moved arcs of the
# first copy and still pass:
#   slow, an input's setup constraint 40 ps larger, beyond the 30 ps bound
#   fast, one output 20 ps earlier and another 20 ps later, both with their hold slack lowered
#   to 15 ps in a copy of the slack tables, since release 1.1 leaves every pin 80 ps or more
#   of hold at fast and the slack bound would otherwise never decide. Only the earlier one is marked.
# It must fail on a second copy, which lacks one output's arc at typical and one input at slow,
# and on a third, in which a table line of one output is cut short at typical.
LANE_LP_ARCS_BAD ?= $(CHECKS_LP)/arcs_bad
ARCS_BAD_INPUT := smp_iq[5]
ARCS_BAD_EARLY := rpt_data[5]
ARCS_BAD_LATE := rpt_data[6]
ARCS_BAD_DROPPED := scan_out[2]
ARCS_BAD_DROPPED_PIN := cfg_valid
ARCS_BAD_CUT := rpt_data[7]

lane-lp-arcs-bad: $(PIN_SLACKS)
	rm -rf $(LANE_LP_ARCS_BAD)/damaged $(LANE_LP_ARCS_BAD)/dropped $(LANE_LP_ARCS_BAD)/cut
	$(PYTHON) scripts/arcs/damage_views.py --views $(LANE_RELEASED_VIEWS) --slacks $(LANE_LP_ARCS) \
	    --out $(LANE_LP_ARCS_BAD)/damaged \
	    --shift slow '$(ARCS_BAD_INPUT)' setup_rising +0.040 \
	    --shift fast '$(ARCS_BAD_EARLY)' rising_edge -0.020 --slack fast '$(ARCS_BAD_EARLY)' hold 0.015 \
	    --shift fast '$(ARCS_BAD_LATE)' rising_edge +0.020 --slack fast '$(ARCS_BAD_LATE)' hold 0.015
	$(PYTHON) scripts/arcs/damage_views.py --views $(LANE_RELEASED_VIEWS) \
	    --out $(LANE_LP_ARCS_BAD)/dropped --drop typ '$(ARCS_BAD_DROPPED)' rising_edge --drop-pin slow '$(ARCS_BAD_DROPPED_PIN)'
	$(PYTHON) scripts/arcs/damage_views.py --views $(LANE_RELEASED_VIEWS) \
	    --out $(LANE_LP_ARCS_BAD)/cut --cut typ '$(ARCS_BAD_CUT)' values
	status=0; \
	$(ARCS_COMPARE) --new $(LANE_LP_ARCS_BAD)/damaged/views --slacks $(LANE_LP_ARCS_BAD)/damaged/slacks \
	    > $(LANE_LP_ARCS_BAD)/damaged.txt || status=$$?; \
	grep -E ' over$$|^lane_lp_arcs' $(LANE_LP_ARCS_BAD)/damaged.txt || true; \
	[ $$status = 0 ] || { echo "lane-lp-arcs-bad: status $$status on the moved arcs, not 0"; exit 1; }; \
	marked=$$(awk '$$NF == "over" {print $$1, $$2}' $(LANE_LP_ARCS_BAD)/damaged.txt | sort | paste -sd,); \
	[ "$$marked" = 'fast $(ARCS_BAD_EARLY),slow $(ARCS_BAD_INPUT)' ] \
	    || { echo "lane-lp-arcs-bad: marked '$$marked', not the two damaged arcs"; exit 1; }
	status=0; \
	$(ARCS_COMPARE) --new $(LANE_LP_ARCS_BAD)/dropped/views --slacks $(LANE_LP_ARCS) \
	    > $(LANE_LP_ARCS_BAD)/dropped.txt 2>&1 || status=$$?; \
	grep -E '^(unmatched|lane_lp_arcs)' $(LANE_LP_ARCS_BAD)/dropped.txt || true; \
	[ $$status = 2 ] || { echo "lane-lp-arcs-bad: status $$status on the views without an arc and a pin, not 2"; exit 1; }; \
	grep -qF 'unmatched: typ $(ARCS_BAD_DROPPED) rising_edge from clk_dsp only in the released view' \
	    $(LANE_LP_ARCS_BAD)/dropped.txt || { echo "lane-lp-arcs-bad: the missing arc is not named"; exit 1; }; \
	grep -qF 'unmatched: slow pin $(ARCS_BAD_DROPPED_PIN) only in the released view' \
	    $(LANE_LP_ARCS_BAD)/dropped.txt || { echo "lane-lp-arcs-bad: the missing pin is not named"; exit 1; }
	status=0; \
	$(ARCS_COMPARE) --new $(LANE_LP_ARCS_BAD)/cut/views --slacks $(LANE_LP_ARCS) \
	    > $(LANE_LP_ARCS_BAD)/cut.txt 2>&1 || status=$$?; \
	grep '^lane_lp_arcs' $(LANE_LP_ARCS_BAD)/cut.txt || tail -3 $(LANE_LP_ARCS_BAD)/cut.txt; \
	[ $$status = 2 ] || { echo "lane-lp-arcs-bad: status $$status on the views with a cut line, not 2"; exit 1; }; \
	grep -qE '^lane_lp_arcs: FAIL, cannot compare at typ: .*str_lane_typ.lib:[0-9]+: $(subst [,\[,$(subst ],\],$(ARCS_BAD_CUT))) ' \
	    $(LANE_LP_ARCS_BAD)/cut.txt || { echo "lane-lp-arcs-bad: the cut line is not named"; exit 1; }
	@echo "lane-lp-arcs-bad: the moved arcs are marked, and the views without an arc or a pin and with a cut line fail, as they must"


# Tables of the new lane's pin capacitances and arcs against release 1.0's for the integration
# notes, from the views and arcs reports. LANE_LP_RUN names the lane run in LANE_LP_RESULTS.
DIFFERENCE_TABLES := doc/generated/lane_lp_differences.rst

.PHONY: lane-lp-difference-tables
lane-lp-difference-tables:
	test -n '$(LANE_LP_RUN)' || { echo "$@: LANE_LP_RUN must name the lane run in $(LANE_LP_RESULTS)"; exit 1; }
	$(MAKE) --no-print-directory lane-lp-views lane-lp-arcs
	mkdir -p $(dir $(DIFFERENCE_TABLES))
	$(PYTHON) scripts/arcs/difference_tables.py --run $(LANE_LP_RUN) --views $(CHECKS_LP)/lane_views.log \
	    --arcs $(LANE_LP_ARCS)/compare.txt --tables $(LANE_LP_ARCS)/arcs.tsv \
	    --command 'make $@ $(MAKEOVERRIDES)' --out $(DIFFERENCE_TABLES)
