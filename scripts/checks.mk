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

# Worst flat setup and hold through each group of lane pins. A log without its four group
# lines and a verdict fails the target, so a session that stops early cannot pass.
.PHONY: pin-groups pin-groups-bad pin-groups-table lp-pin-groups eco-pin-groups
pin-groups:
	mkdir -p $(CHECKS)/pin_groups
	status=0; \
	for corner in slow typ fast; do for mode in wide narrow shift; do \
	    log=$(CHECKS)/pin_groups/$${mode}_$$corner.log; \
	    $(call check_levels,top,$$mode,$$corner) $(CHECK_STA) scripts/pin_groups.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(pin_group|no parasitics|Error)' $$log || true; \
	    lines=$$(grep -c "^pin_group $$mode $$corner " $$log || true); \
	    if [ "$$lines" != 4 ] || ! grep -q "^pin_groups $$mode $$corner: " $$log; then \
	        echo "pin-groups: $$log is incomplete ($$lines of 4 group lines)"; status=1; \
	    fi; \
	done; done; \
	exit $$status

# The top's netlist with every lane's sample and configuration inputs left open, in wide mode at
# the slow corner. The top's SPEF no longer fits that netlist, so the top is read without it. The
# run must fail on the inputs group.
PIN_GROUPS_BAD = $(CHECKS)/pin_groups_bad
pin-groups-bad:
	rm -rf $(PIN_GROUPS_BAD)
	mkdir -p $(PIN_GROUPS_BAD)
	perl -0p -e '$$cut += s/\.(smp_iq|smp_valid|cfg_data|cfg_slot|cfg_valid)\((\{[^}]*\}|[^()]*)\)/.$$1()/g;' \
	    -e 'END { exit($$cut != 20) }' $(TOP_NETLIST) > $(PIN_GROUPS_BAD)/open_inputs.v
	status=0; \
	LEVEL=top MODE=wide CORNER=slow TOP_NETLIST=$(PIN_GROUPS_BAD)/open_inputs.v TOP_SPEF=none \
	    LANE_NETLIST=$(LANE_NETLIST) LANE_SPEF=$(LANE_SPEF) \
	    $(CHECK_STA) scripts/pin_groups.tcl > $(PIN_GROUPS_BAD)/wide_slow.log 2>&1 || status=$$?; \
	grep -E '^(pin_group|Error)' $(PIN_GROUPS_BAD)/wide_slow.log || true; \
	[ $$status != 0 ] || { echo "pin-groups-bad: the run passed with the lanes' inputs open"; exit 1; }
	grep -q '^pin_groups wide slow: MISS, inputs has no setup path; inputs has no hold path' $(PIN_GROUPS_BAD)/wide_slow.log \
	    || { echo "pin-groups-bad: the run failed, but not on the inputs group"; exit 1; }
	echo "pin-groups-bad: failed on the open inputs, as it must"

# Release 1.1 (the ECO's top with release 1.0's lane) and release 1.2 (the same top with the
# new lane), in the folders that eco.mk and top_lp.mk set. A CHECKS given on the command line
# does not reach these targets, so another folder is chosen with ECO_CHECKS or LP_CHECKS.
lp-pin-groups:
	$(MAKE) --no-print-directory pin-groups $(LP_LEVELS)

eco-pin-groups:
	$(MAKE) --no-print-directory pin-groups CHECKS=$(ECO_CHECKS) TOP_SIGNOFF=$(ECO_SIGNOFF)

PIN_GROUPS_TABLE ?= $(LP_CHECKS)/pin_groups_table.rst
pin-groups-table:
	$(PYTHON) scripts/pin_groups_table.py $(ECO_CHECKS)/pin_groups $(LP_CHECKS)/pin_groups -o $(PIN_GROUPS_TABLE)

# scan_en from the top's port to every scan flop and clock gate of both levels, in test mode
# at slow, typical and fast. Flat timing holds scan_en by case analysis, so it has no path there.
.PHONY: scan-en-settling scan-en-settling-bad lp-scan-en-settling eco-scan-en-settling
scan-en-settling:
	mkdir -p $(CHECKS)/scan_en_settling
	status=0; \
	for corner in slow typ fast; do \
	    log=$(CHECKS)/scan_en_settling/$$corner.log; \
	    $(call check_levels,top,shift,$$corner) $(CHECK_STA) scripts/scan_en_settling.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(scan_en|no parasitics|Error)' $$log || true; \
	    grep -q '^scan_en settles within ' $$log || { echo "scan-en-settling: $$log has no result"; status=1; }; \
	done; \
	exit $$status

# u_lane0's scan_en left open in the top's netlist, read without the top's SPEF as above. The
# run must fail on the scan flops that scan_en no longer reaches.
SCAN_EN_BAD = $(CHECKS)/scan_en_settling_bad
scan-en-settling-bad:
	rm -rf $(SCAN_EN_BAD)
	mkdir -p $(SCAN_EN_BAD)
	perl -0p -e '$$cut += s/(str_lane u_lane0 \([^;]*?\.scan_en\()[^()]*\)/$$1)/;' \
	    -e 'END { exit($$cut != 1) }' $(TOP_NETLIST) > $(SCAN_EN_BAD)/open_scan_en.v
	status=0; \
	LEVEL=top MODE=shift CORNER=slow TOP_NETLIST=$(SCAN_EN_BAD)/open_scan_en.v TOP_SPEF=none \
	    LANE_NETLIST=$(LANE_NETLIST) LANE_SPEF=$(LANE_SPEF) \
	    $(CHECK_STA) scripts/scan_en_settling.tcl > $(SCAN_EN_BAD)/slow.log 2>&1 || status=$$?; \
	grep -E '^(scan_en|Error)' $(SCAN_EN_BAD)/slow.log || true; \
	[ $$status != 0 ] || { echo "scan-en-settling-bad: the run passed with u_lane0's scan_en open"; exit 1; }
	grep -q '^Error: .*scan_en reaches .* of .* scan flop enables' $(SCAN_EN_BAD)/slow.log \
	    || { echo "scan-en-settling-bad: the run failed, but not on the open scan_en"; exit 1; }
	echo "scan-en-settling-bad: failed on u_lane0's scan flops, as it must"

lp-scan-en-settling:
	$(MAKE) --no-print-directory scan-en-settling $(LP_LEVELS)

eco-scan-en-settling:
	$(MAKE) --no-print-directory scan-en-settling CHECKS=$(ECO_CHECKS) TOP_SIGNOFF=$(ECO_SIGNOFF)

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

# A miss listed in signoff/pending under channel-widths is printed and does not stop make
channel-widths:
	status=0; \
	DESIGN_DB=$(TOP_DB) $(CHECK_OPENROAD) -python scripts/channel_widths.py || status=$$?; \
	if [ $$status = 1 ] && grep -q '^channel-widths ' signoff/pending; then \
	    echo "channel-widths: MISS listed in signoff/pending"; status=0; \
	fi; \
	exit $$status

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
