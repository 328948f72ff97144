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
	for corner in slow typ fast; do for mode in wide narrow shift; do \
	    log=$(CHECKS)/flat_timing/$${mode}_$$corner.log; \
	    $(call check_levels,top,$$mode,$$corner) $(CHECK_STA) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(flat|boundary|flat_timing|no parasitics|Error)' $$log || true; \
	done; done; \
	exit $$status

# The sample bus's arcs in the top's Liberty views against flat timing, wide and narrow at
# slow and fast. SMP_VIEWS holds str_top_MODE_CORNER.lib (make handoff's folder by default).
# The flat tables are kept in SMP_CHECK until a netlist or script changes, so give another
# release's views a folder of their own.
SMP_VIEWS ?= $(HANDOFF)
SMP_CHECK ?= $(CHECKS)/smp_arcs
SMP_FLAT := $(foreach mode,wide narrow,$(foreach corner,slow fast,$(SMP_CHECK)/flat_$(mode)_$(corner).tcl))

$(SMP_FLAT): $(SMP_CHECK)/flat_%.tcl: scripts/handoff/smp_arcs_flat.tcl scripts/sta_levels.tcl $(TOP_NETLIST) $(LANE_NETLIST) \
    constraints/str_top_common.sdc constraints/str_top_wide.sdc constraints/str_top_narrow.sdc
	mkdir -p $(SMP_CHECK)
	stem=$*; $(call check_levels,top,$${stem%_*},$${stem#*_}) FLAT_SLACKS=$@ \
	    $(CHECK_STA) scripts/handoff/smp_arcs_flat.tcl > $(SMP_CHECK)/flat_$*.log 2>&1 || { tail -3 $(SMP_CHECK)/flat_$*.log; false; }
	tail -1 $(SMP_CHECK)/flat_$*.log

.PHONY: smp-arcs-check
smp-arcs-check: $(SMP_FLAT)
	status=0; \
	for corner in slow fast; do for mode in wide narrow; do \
	    log=$(SMP_CHECK)/check_$${mode}_$$corner.log; \
	    MODE=$$mode CORNER=$$corner LIBERTY=$(SMP_VIEWS)/str_top_$${mode}_$$corner.lib FLAT_SLACKS=$(SMP_CHECK)/flat_$${mode}_$$corner.tcl \
	        WORK=$(SMP_CHECK) $(CHECK_STA) scripts/handoff/smp_arcs_check.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(smp_arcs_check|Error)' $$log || { echo "smp-arcs-check: $$log has no verdict"; status=1; }; \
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

# The switchover and four-state simulations on the final netlists without delays, the top's with four
# copies of the lane's
NETLIST_PAIR ?= $(STR_TOP_RESULTS)/6_final.v $(LANE_RESULTS)/6_final.v

.PHONY: switchover-netlist four-state-netlist
switchover-netlist:
	taskset -c $(CHECK_CPUS) scripts/switchover/run.sh --jobs 3 --out $(BUILD)/switchover_netlist $(NETLIST_PAIR)

four-state-netlist:
	taskset -c $(CHECK_CPUS) scripts/four_state/run.sh --out $(BUILD)/four_state_netlist $(NETLIST_PAIR)

# The switchover simulation on the sign-off netlists of both levels, with SDF written from their
# extraction, slow and fast
SWITCHOVER_SDF = scripts/switchover/run.sh --sdf --jobs 3 --top-signoff $(TOP_SIGNOFF) --lane-signoff $(LANE_SIGNOFF)

.PHONY: switchover-sdf switchover-sdf-late
switchover-sdf:
	taskset -c $(CHECK_CPUS) $(SWITCHOVER_SDF) --out $(BUILD)/switchover_sdf

# The same with the switch's wide enable 200 ns late at its gate, which must give short phases
# in phase 6. The target passes only when that run fails on them.
switchover-sdf-late:
	if taskset -c $(CHECK_CPUS) $(SWITCHOVER_SDF) --late-enable 200 --corners slow --phase-list 6 \
	    --out $(BUILD)/switchover_sdf_late; then \
	    echo "switchover-sdf-late: the run with a late enable passed"; exit 1; \
	fi
	grep -E '^(FAIL|ERROR at)' $(BUILD)/switchover_sdf_late/slow/phase_6.log
	grep -q '^FAIL min_phase: ' $(BUILD)/switchover_sdf_late/slow/phase_6.log
	echo "switchover-sdf-late: failed on short phases, as it must"

# Antennas in the routed top's GDS with a stricter copy of the kit's deck. The lane's abstract
# carries no antenna values, so a net across a lane's edge shows only in the GDS.
ANTENNA_CPUS ?= $(CHECK_CPUS)
ANTENNA_GDS ?= $(STR_TOP_RESULTS)/6_final.gds
ANTENNA_STRICT = CPUS=$(ANTENNA_CPUS) scripts/antenna/strict.sh

.PHONY: antenna-strict antenna-strict-bad
antenna-strict:
	$(ANTENNA_STRICT) --out $(BUILD)/antenna_strict $(ANTENNA_GDS) str_top

# Small layouts from kit cells, written at run time. The strict deck must fail on an inverter's
# input that its driver joins only through Metal3 and on one without a driver, where the kit's
# deck fails only the second. It must pass both with a diode, and list a ratio of about 210
# without failing it.
ANTENNA_BAD := $(BUILD)/antenna_bad
antenna-strict-bad:
	rm -rf $(ANTENNA_BAD)
	mkdir -p $(ANTENNA_BAD)
	taskset -c $(ANTENNA_CPUS) klayout -b -rd out=$(ANTENNA_BAD) -r scripts/antenna/bad_input.py
	status=0; \
	$(ANTENNA_STRICT) --out $(ANTENNA_BAD)/strict $(ANTENNA_BAD)/antenna_bad.gds antenna_bad \
	    | tee $(ANTENNA_BAD)/strict.txt || status=$$?; \
	[ $$status = 1 ] || { echo "antenna-strict-bad: status $$status from the strict deck, not 1"; exit 1; }
	status=0; \
	$(ANTENNA_STRICT) --plain --out $(ANTENNA_BAD)/plain $(ANTENNA_BAD)/antenna_bad.gds antenna_bad \
	    | tee $(ANTENNA_BAD)/plain.txt || status=$$?; \
	[ $$status -le 1 ] || { echo "antenna-strict-bad: no verdict from the kit's deck"; exit 1; }
	$(ANTENNA_STRICT) --out $(ANTENNA_BAD)/control $(ANTENNA_BAD)/antenna_control.gds antenna_control
	$(ANTENNA_STRICT) --out $(ANTENNA_BAD)/allowance $(ANTENNA_BAD)/antenna_allowance.gds antenna_allowance \
	    | tee $(ANTENNA_BAD)/allowance.txt
	strict=$$(awk '/^FAIL strict deck: / {print $$6}' $(ANTENNA_BAD)/strict.txt); \
	plain=$$(awk '/^(PASS|FAIL) plain deck: / {print $$6}' $(ANTENNA_BAD)/plain.txt); \
	listed=$$(awk '/^PASS strict deck: / {print $$4}' $(ANTENNA_BAD)/allowance.txt); \
	echo "antenna-strict-bad: $$strict failing items with the strict deck, $$plain with the kit's deck," \
	    "$$listed listed within the allowance"; \
	[[ $$strict =~ ^[0-9]+$$ && $$plain =~ ^[0-9]+$$ && $$listed =~ ^[0-9]+$$ ]] \
	    || { echo "antenna-strict-bad: a verdict line is missing"; exit 1; }; \
	((plain < strict && listed > 0)) || { echo "antenna-strict-bad: the strict deck shows nothing more"; exit 1; }; \
	echo "antenna-strict-bad: the strict deck failed the bad layout and passed the control, as it must"
