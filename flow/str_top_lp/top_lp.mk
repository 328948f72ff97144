# Release 1.2: release 1.1's routed top on the lane implemented again for power

# The new lane's flow results and its whole sign-off run
LANE_LP_RESULTS ?= $(BUILD)/str_lane_lp/results/ihp-sg13g2/str_lane/base
LANE_LP_SIGNOFF ?= $(BUILD)/signoff/str_lane_lp
LANE_LP_CHAINS = $(subst /results/,/reports/,$(LANE_LP_RESULTS))/scan_chains.txt

# Release 1.2's own outputs. The scripts of the checks take only folders under build/.
LP ?= $(BUILD)/lp
LP_CHECKS = $(LP)/checks

# The top's database is release 1.1's, and must stay so byte for byte
LP_TOP_ODB = $(ECO_RESULTS)/6_final.odb
LP_TOP_ODB_SHA1 := d4950554536185bca2955ab1578d1cec2d62a59e
LP_TOP_ODB_CHECK = sha1=$$(sha1sum < $(LP_TOP_ODB) | cut -d' ' -f1); \
    if [ "$$sha1" != $(LP_TOP_ODB_SHA1) ]; then \
        echo "$@: $(LP_TOP_ODB) has SHA-1 $$sha1, not release 1.1's $(LP_TOP_ODB_SHA1)"; exit 1; \
    fi; \
    echo "$@: top database $(LP_TOP_ODB) is release 1.1's ($$sha1)"


# Top GDS --------------------------------------------------------------------

# The GDS is merged from the database's DEF with the new lane's GDS, by the flow's own
# step in a flow variant of its own. The results folder also links the database and its
# netlist, so that it serves make handoff as a whole top.
LP_TOP = $(LP)/top
LP_TOP_RESULTS = $(abspath $(LP_TOP))/results/ihp-sg13g2/str_top/lp
LP_TOP_LOGS = $(LP_TOP)/logs/ihp-sg13g2/str_top/lp
LP_TOP_ORFS = $(STR_TOP_ORFS) WORK_HOME=$(abspath $(LP_TOP)) FLOW_VARIANT=lp LANE_VIEWS=$(abspath $(LANE_LP_RESULTS))

# Without the lane's GDS the flow would leave the lanes empty, so it is checked first.
# The flow deletes routing obstructions before its final DEF. The released top has none,
# so the DEF written here must equal release 1.1's, and the GDS can differ only in the lane.
.PHONY: lp-top-gds
lp-top-gds:
	@$(LP_TOP_ODB_CHECK)
	test -s $(LANE_LP_RESULTS)/6_final.gds
	rm -rf $(LP_TOP)
	mkdir -p $(LP_TOP_RESULTS) $(LP_TOP_LOGS)
	ODB_FILE=$(LP_TOP_ODB) DEF_FILE=$(LP_TOP_RESULTS)/6_final.def \
	    $(STR_TOP_OPENROAD) -no_splash $(FLOW_HOME)/scripts/write_def.tcl > $(LP_TOP_LOGS)/write_def.log
	cmp $(LP_TOP_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def
	ln -s $(LP_TOP_ODB) $(LP_TOP_RESULTS)/6_final.odb
	ln -s $(ECO_RESULTS)/6_final.v $(LP_TOP_RESULTS)/6_final.v
	$(LP_TOP_ORFS) do-gds
	@$(LP_TOP_ODB_CHECK)
	sha1sum $(LP_TOP_RESULTS)/6_final.gds


# Sign-off -------------------------------------------------------------------

LP_TOP_SIGNOFF ?= $(BUILD)/signoff/str_top_lp
LP_SIGNOFF_VARS = -D lp=$(LP) -D lane=$(LANE_LP_RESULTS) -D lane_signoff=$(LANE_LP_SIGNOFF)

.PHONY: lp-top-signoff
lp-top-signoff: lp-top-gds
	taskset -c $(STR_TOP_CPUS) signoff run signoff/str_top_lp.toml $(LP_SIGNOFF_VARS) --out $(LP_TOP_SIGNOFF)


# Checks ---------------------------------------------------------------------

# The project's checks on release 1.2: release 1.1's top with its new GDS and sign-off run,
# the new lane, and release 1.1's RTL in build/eco/src, which make eco-sources writes.
# Those that read a sign-off folder come first, since a new sign-off run empties it.
LP_CHECK_STEPS := lp-flat-timing lp-pin-groups eco-pin-groups pin-groups-table lp-scan-en-settling \
    lp-clock-tree lp-switchover-sdf lp-switchover-sdf-late lp-handoff \
    lp-smp-arcs-check lp-channel-widths lp-scan-shift lp-four-state-netlist lp-switchover \
    lp-switchover-netlist lp-antenna-strict

# make signoff runs them after the lane's sign-off, except the RTL switchover, which release
# 1.1's steps have run on the same RTL, and the netlist run without delays, which the run with
# extracted delays replaces
LP_TOP_SIGNOFF_STEPS = lp-top-signoff $(filter-out lp-switchover lp-switchover-netlist,$(LP_CHECK_STEPS))

LP_LEVELS = CHECKS=$(LP_CHECKS) TOP_SIGNOFF=$(LP_TOP_SIGNOFF) LANE_SIGNOFF=$(LANE_LP_SIGNOFF)
LP_NETLIST_PAIR = $(ECO_RESULTS)/6_final.v $(LANE_LP_RESULTS)/6_final.v
# Event reports carry release 1.1's fields
LP_SWITCHOVER_RELEASE := 1.1
LP_SWITCHOVER = taskset -c $(CHECK_CPUS) scripts/switchover/run.sh --release $(LP_SWITCHOVER_RELEASE) --jobs 3
LP_SWITCHOVER_SDF = $(LP_SWITCHOVER) --sdf --top-signoff $(LP_TOP_SIGNOFF) --lane-signoff $(LANE_LP_SIGNOFF)

.PHONY: lp-checks $(LP_CHECK_STEPS)
lp-checks:
	status=0; \
	for step in $(LP_CHECK_STEPS); do \
	    $(MAKE) --no-print-directory $$step || { echo "make lp-checks: $$step failed" >&2; status=1; }; \
	done; \
	exit $$status

lp-flat-timing:
	$(MAKE) --no-print-directory flat-timing $(LP_LEVELS)

lp-clock-tree:
	$(MAKE) --no-print-directory clock-tree $(LP_LEVELS)

lp-switchover-sdf:
	$(LP_SWITCHOVER_SDF) --out $(LP)/switchover_sdf

# With the wide enable 200 ns late the run must fail on short phases in phase 6
lp-switchover-sdf-late:
	if $(LP_SWITCHOVER_SDF) --late-enable 200 --corners slow --phase-list 6 --out $(LP)/switchover_sdf_late; then \
	    echo "$@: the run with a late enable passed"; exit 1; \
	fi
	grep -E '^(FAIL|ERROR at)' $(LP)/switchover_sdf_late/slow/phase_6.log
	grep -q '^FAIL min_phase: ' $(LP)/switchover_sdf_late/slow/phase_6.log
	echo "$@: failed on short phases, as it must"

lp-smp-arcs-check:
	$(MAKE) --no-print-directory smp-arcs-check SMP_VIEWS=$(LP_HANDOFF) SMP_CHECK=$(LP_CHECKS)/smp_arcs $(LP_LEVELS)

lp-channel-widths:
	mkdir -p $(LP_CHECKS)
	$(MAKE) --no-print-directory channel-widths TOP_DB=$(LP_TOP_ODB) | tee $(LP_CHECKS)/channel_widths.log

# 18 chains: four in each lane and two in the top
lp-scan-shift:
	taskset -c $(CHECK_CPUS) scripts/scan_shift/run.sh --top str_top --out $(LP)/scan_shift \
	    --lane-chains $(LANE_LP_CHAINS) --top-chains $(ECO_CHAINS) $(LP_NETLIST_PAIR)

lp-four-state-netlist:
	taskset -c $(CHECK_CPUS) scripts/four_state/run.sh --out $(LP)/four_state_netlist $(LP_NETLIST_PAIR)

lp-switchover:
	DESIGN_JSON=designs/str_top_eco.json $(LP_SWITCHOVER) --out $(LP)/switchover

lp-switchover-netlist:
	$(LP_SWITCHOVER) --out $(LP)/switchover_netlist $(LP_NETLIST_PAIR)

lp-antenna-strict:
	$(ANTENNA_STRICT) --out $(LP)/antenna_strict $(LP_TOP_RESULTS)/6_final.gds str_top


# Hand-off -------------------------------------------------------------------

# Release 1.2's views, into build/handoff_1_2: the top with its new GDS and sign-off run, the
# new lane, and release 1.1's RTL and cases for the switchover test. The lane's views are read
# through LANE_RESULTS and LANE_SIGNOFF, and the lane's files in the folder are then held to the
# new lane's, so that views of another lane fail the target.
LP_HANDOFF = $(BUILD)/handoff_1_2

.PHONY: lp-handoff
lp-handoff:
	@$(LP_TOP_ODB_CHECK)
	$(MAKE) --no-print-directory handoff HANDOFF=$(LP_HANDOFF) HANDOFF_TOP=$(LP_TOP_RESULTS) \
	    HANDOFF_TOP_SIGNOFF=$(LP_TOP_SIGNOFF) HANDOFF_SOURCES=$(ECO_SRC) HANDOFF_RELEASE=1.2 HANDOFF_TARGET=lp-handoff \
	    HANDOFF_SWITCHOVER_RELEASE=$(LP_SWITCHOVER_RELEASE) HANDOFF_CPUS=$(CHECK_CPUS) \
	    LANE_RESULTS=$(LANE_LP_RESULTS) LANE_SIGNOFF=$(LANE_LP_SIGNOFF)
	cmp $(LP_HANDOFF)/str_top.gds $(LP_TOP_RESULTS)/6_final.gds
	cmp $(LP_HANDOFF)/str_lane/str_lane.gds $(LANE_LP_RESULTS)/6_final.gds
	cmp $(LP_HANDOFF)/str_lane/str_lane.lef $(LANE_LP_RESULTS)/str_lane.lef
	for corner in slow typ fast; do \
	    cmp $(LP_HANDOFF)/str_lane/str_lane_$$corner.lib $(LANE_LP_RESULTS)/str_lane_$$corner.lib; \
	done
	cmp $(LP_HANDOFF)/str_lane/str_lane.v $(LANE_LP_SIGNOFF)/layout/final.v
	grep -- '^    scripts/switchover/run.sh --release $(LP_SWITCHOVER_RELEASE)$$' $(LP_HANDOFF)/README.rst
	echo "$@: the folder holds the top GDS and the lane of release 1.2"
