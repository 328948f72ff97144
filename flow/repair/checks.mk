# Release 1.3's checks: the repaired lane against release 1.0's boundary, and the project's
# checks on the repaired top over it. Every result goes under build/repair. A later release
# that keeps this top runs the same checks on its own folders by setting the variables below
# on make's command line (flow/count/count.mk).
REPAIR_TOP_JSON ?= designs/str_top_repair.json
REPAIR_RELEASE_NAME ?= 1.3
REPAIR_HANDOFF_TARGET ?= repair-handoff

REPAIR_CHECKS = $(REPAIR)/checks
REPAIR_TOP_SIGNOFF ?= $(BUILD)/signoff/str_top_repair
REPAIR_LEVELS = CHECKS=$(REPAIR_CHECKS) TOP_SIGNOFF=$(REPAIR_TOP_SIGNOFF) LANE_SIGNOFF=$(REPAIR_LANE_SIGNOFF)
REPAIR_LANE_CHECKS = $(REPAIR_LANE_VARS) CHECKS_LP=$(REPAIR_CHECKS)/lane
REPAIR_NETLIST_PAIR = $(REPAIR_TOP_RESULTS)/6_final.v $(REPAIR_LANE_RESULTS)/6_final.v
REPAIR_LANE_CHAINS = $(subst /results/,/reports/,$(REPAIR_LANE_RESULTS))/scan_chains.txt
REPAIR_SWITCHOVER = taskset -c $(CHECK_CPUS) scripts/switchover/run.sh --release $(LP_SWITCHOVER_RELEASE) --jobs 3
REPAIR_SWITCHOVER_SDF = $(REPAIR_SWITCHOVER) --sdf --top-signoff $(REPAIR_TOP_SIGNOFF) --lane-signoff $(REPAIR_LANE_SIGNOFF)

# Those that read a sign-off folder come first, since a new sign-off run empties it
REPAIR_LANE_CHECK_STEPS := lane-repair-boundary-check lane-repair-utilization lane-repair-clock-tree \
    lane-repair-views lane-repair-arcs
REPAIR_CHECK_STEPS := repair-flat-timing repair-pin-groups repair-scan-en-settling repair-clock-tree \
    repair-switchover-sdf repair-switchover-sdf-late repair-handoff repair-smp-arcs-check \
    repair-channel-widths repair-scan-shift \
    repair-four-state repair-four-state-netlist repair-switchover repair-switchover-netlist repair-antenna-strict

.PHONY: repair-checks $(REPAIR_LANE_CHECK_STEPS) $(REPAIR_CHECK_STEPS)
repair-checks:
	status=0; \
	for step in $(REPAIR_LANE_CHECK_STEPS) $(REPAIR_CHECK_STEPS); do \
	    $(MAKE) --no-print-directory $$step || { echo "make repair-checks: $$step failed" >&2; status=1; }; \
	done; \
	exit $$status

# Lane
lane-repair-boundary-check:
	$(MAKE) --no-print-directory lane-lp-boundary-check $(REPAIR_LANE_CHECKS)

lane-repair-utilization:
	$(MAKE) --no-print-directory lane-utilization LANE_DB=$(REPAIR_LANE_RESULTS)/6_final.odb

lane-repair-clock-tree:
	$(MAKE) --no-print-directory lane-lp-clock-tree $(REPAIR_LANE_CHECKS)

lane-repair-views:
	$(MAKE) --no-print-directory lane-lp-views $(REPAIR_LANE_CHECKS)

lane-repair-arcs:
	$(MAKE) --no-print-directory lane-lp-arcs $(REPAIR_LANE_CHECKS)

# Top
repair-flat-timing:
	$(MAKE) --no-print-directory flat-timing $(REPAIR_LEVELS)

repair-pin-groups:
	$(MAKE) --no-print-directory pin-groups $(REPAIR_LEVELS)

repair-scan-en-settling:
	$(MAKE) --no-print-directory scan-en-settling $(REPAIR_LEVELS)

repair-clock-tree:
	$(MAKE) --no-print-directory clock-tree $(REPAIR_LEVELS)

repair-switchover-sdf:
	$(REPAIR_SWITCHOVER_SDF) --out $(REPAIR)/switchover_sdf

# With the wide enable 200 ns late the run must fail on short phases in phase 6
repair-switchover-sdf-late:
	if $(REPAIR_SWITCHOVER_SDF) --late-enable 200 --corners slow --phase-list 6 --out $(REPAIR)/switchover_sdf_late; then \
	    echo "$@: the run with a late enable passed"; exit 1; \
	fi
	grep -E '^(FAIL|ERROR at)' $(REPAIR)/switchover_sdf_late/slow/phase_6.log
	grep -q '^FAIL min_phase: ' $(REPAIR)/switchover_sdf_late/slow/phase_6.log
	echo "$@: failed on short phases, as it must"

repair-channel-widths:
	mkdir -p $(REPAIR_CHECKS)
	$(MAKE) --no-print-directory channel-widths TOP_DB=$(REPAIR_TOP_RESULTS)/6_final.odb | tee $(REPAIR_CHECKS)/channel_widths.log

# The routed top with its plain squares over 50 um outlined, for the run records
.PHONY: repair-channel-picture
repair-channel-picture:
	mkdir -p $(REPAIR_CHECKS)
	DESIGN_DB=$(REPAIR_TOP_RESULTS)/6_final.odb BOXES=$(REPAIR_CHECKS)/top.boxes $(CHECK_OPENROAD) flow/common/picture.tcl > /dev/null
	DESIGN_DB=$(REPAIR_TOP_RESULTS)/6_final.odb SQUARES=$(REPAIR_CHECKS)/squares.boxes \
	    $(CHECK_OPENROAD) -python scripts/channel_widths.py > /dev/null || true
	test -f $(REPAIR_CHECKS)/squares.boxes
	cat $(REPAIR_CHECKS)/squares.boxes >> $(REPAIR_CHECKS)/top.boxes
	klayout -zz -rd boxes=$(REPAIR_CHECKS)/top.boxes -rd image=$(REPAIR_CHECKS)/channels.png -rd width=800 \
	    -r flow/common/picture.py

# 18 chains: four in each lane and two in the top
repair-scan-shift:
	taskset -c $(CHECK_CPUS) scripts/scan_shift/run.sh --top str_top --out $(REPAIR)/scan_shift \
	    --lane-chains $(REPAIR_LANE_CHAINS) --top-chains $(REPAIR_TOP_CHAINS) $(REPAIR_NETLIST_PAIR)

repair-four-state:
	DESIGN_JSON=$(REPAIR_TOP_JSON) taskset -c $(CHECK_CPUS) scripts/four_state/run.sh --out $(REPAIR)/four_state

repair-four-state-netlist:
	taskset -c $(CHECK_CPUS) scripts/four_state/run.sh --out $(REPAIR)/four_state_netlist $(REPAIR_NETLIST_PAIR)

repair-switchover:
	DESIGN_JSON=$(REPAIR_TOP_JSON) $(REPAIR_SWITCHOVER) --out $(REPAIR)/switchover

repair-switchover-netlist:
	$(REPAIR_SWITCHOVER) --out $(REPAIR)/switchover_netlist $(REPAIR_NETLIST_PAIR)

repair-antenna-strict:
	$(ANTENNA_STRICT) --out $(REPAIR)/antenna_strict $(REPAIR_TOP_RESULTS)/6_final.gds str_top

# Hand-off ---------------------------------------------------------------------

# Release 1.3's views, into build/handoff_1_3: the repaired top with its sign-off run, the
# repaired lane, and the repaired RTL and cases for the switchover test, whose event reports
# carry release 1.1's fields. The lane's files in the folder are held to the repaired lane's.
REPAIR_HANDOFF ?= $(BUILD)/handoff_1_3

.PHONY: repair-handoff repair-smp-arcs-check
repair-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF=$(REPAIR_HANDOFF) HANDOFF_TOP=$(REPAIR_TOP_RESULTS) \
	    HANDOFF_TOP_SIGNOFF=$(REPAIR_TOP_SIGNOFF) HANDOFF_SOURCES=$(REPAIR_SRC) HANDOFF_RELEASE=$(REPAIR_RELEASE_NAME) \
	    HANDOFF_TARGET=$(REPAIR_HANDOFF_TARGET) HANDOFF_SWITCHOVER_RELEASE=$(LP_SWITCHOVER_RELEASE) HANDOFF_CPUS=$(CHECK_CPUS) \
	    LANE_RESULTS=$(REPAIR_LANE_RESULTS) LANE_SIGNOFF=$(REPAIR_LANE_SIGNOFF)
	cmp $(REPAIR_HANDOFF)/str_top.gds $(REPAIR_TOP_RESULTS)/6_final.gds
	cmp $(REPAIR_HANDOFF)/str_lane/str_lane.gds $(REPAIR_LANE_RESULTS)/6_final.gds
	cmp $(REPAIR_HANDOFF)/str_lane/str_lane.lef $(REPAIR_LANE_RESULTS)/str_lane.lef
	for corner in slow typ fast; do \
	    cmp $(REPAIR_HANDOFF)/str_lane/str_lane_$$corner.lib $(REPAIR_LANE_RESULTS)/str_lane_$$corner.lib; \
	done
	cmp $(REPAIR_HANDOFF)/str_lane/str_lane.v $(REPAIR_LANE_SIGNOFF)/layout/final.v
	grep -- '^    scripts/switchover/run.sh --release $(LP_SWITCHOVER_RELEASE)$$' $(REPAIR_HANDOFF)/README.rst
	echo "$@: the folder holds the top GDS and the lane of release $(REPAIR_RELEASE_NAME)"

repair-smp-arcs-check:
	$(MAKE) --no-print-directory smp-arcs-check SMP_VIEWS=$(REPAIR_HANDOFF) SMP_CHECK=$(REPAIR_CHECKS)/smp_arcs $(REPAIR_LEVELS)
