# Release 1.4: each slot's sample count stops at 8,191 and a sample beyond marks it lost, on
# release 1.3's patched sources

# Release 1.1's and release 1.3's patches and then those in eco/count apply to a copy of the
# released sources in build/count/src, where the patched model writes the cases.
COUNT := $(BUILD)/count
COUNT_SRC := $(COUNT)/src
COUNT_PATCHES := eco/count/model.patch eco/count/tb.patch eco/count/rtl.patch

.PHONY: count-sources
count-sources:
	rm -rf $(COUNT_SRC)
	mkdir -p $(COUNT_SRC)/tests
	cp -r rtl tb model $(COUNT_SRC)/
	cp -r tests/cases $(COUNT_SRC)/tests/
	for patch in $(ECO_PATCHES) $(REPAIR_PATCHES) $(COUNT_PATCHES); do \
	    if [ -s $$patch ]; then patch -s -p1 -d $(COUNT_SRC) --no-backup-if-mismatch < $$patch; fi; \
	done
	cd $(COUNT_SRC) && $(PYTHON) model/gen_cases.py > cases.log
	@echo "count-sources: $(COUNT_SRC) patched with $(ECO_PATCHES) $(REPAIR_PATCHES) $(COUNT_PATCHES)"

# Lane ------------------------------------------------------------------------

# The lane is implemented again from the patched RTL by release 1.2's flow, in a folder of its
# own, as release 1.3's was
COUNT_LANE := $(BUILD)/str_lane_count
COUNT_LANE_RESULTS := $(COUNT_LANE)/results/ihp-sg13g2/str_lane/base
COUNT_LANE_SIGNOFF := $(BUILD)/signoff/str_lane_count
COUNT_LANE_VARS = LANE_LP=$(COUNT_LANE) LANE_LP_JSON=designs/str_lane_count.json \
    LANE_LP_RESULTS=$(COUNT_LANE_RESULTS) LANE_LP_SIGNOFF=$(COUNT_LANE_SIGNOFF) \
    LANE_LP_ORFS_EXTRA=LANE_BOUNDARY_DIODES=1

.PHONY: lane-count-place lane-count lane-count-check lane-count-early lane-count-signoff
lane-count-place: count-sources
	$(MAKE) --no-print-directory lane-lp-place $(COUNT_LANE_VARS)

lane-count: count-sources
	$(MAKE) --no-print-directory lane-lp-abstract $(COUNT_LANE_VARS)

lane-count-check:
	$(MAKE) --no-print-directory lane-lp-check $(COUNT_LANE_VARS)

lane-count-early:
	signoff run signoff/str_lane_count.toml --early $(COUNT_LANE_RESULTS)/3_place.odb \
	    --out $(BUILD)/signoff/str_lane_count.early

lane-count-signoff: lane-count
	taskset -c $(FLOW_CPUS) signoff run signoff/str_lane_count.toml

# Top ------------------------------------------------------------------------

# Release 1.3's routed top is kept whole over the new lane. Its filled database goes through
# the flow's final report and GDS again with the new lane's views, and its routed timing is
# taken in every mode. The top's own RTL is release 1.3's, so no cell of it changes.
COUNT_TOP_FLOW = $(abspath $(COUNT)/top)
COUNT_TOP_RESULTS = $(COUNT_TOP_FLOW)/results/ihp-sg13g2/str_top/count
COUNT_TOP_REPORTS = $(COUNT_TOP_FLOW)/reports/ihp-sg13g2/str_top/count
COUNT_TOP_SIGNOFF = $(BUILD)/signoff/str_top_count
COUNT_LANE_VIEWS = $(abspath $(COUNT_LANE_RESULTS))
COUNT_TOP_ORFS = $(STR_TOP_ORFS) WORK_HOME=$(COUNT_TOP_FLOW) FLOW_VARIANT=count NUM_CORES=$(ECO_THREADS) \
    LANE_VIEWS=$(COUNT_LANE_VIEWS)
COUNT_TOP_IN = $(REPAIR_TOP_RESULTS)/6_1_fill.odb $(REPAIR_TOP_RESULTS)/6_1_fill.sdc $(REPAIR_TOP_RESULTS)/5_route.sdc \
    $(addprefix $(COUNT_LANE_VIEWS)/,str_lane.lef str_lane_slow.lib str_lane_typ.lib str_lane_fast.lib 6_final.gds) \
    flow/repair/top_timing.tcl \
    constraints/str_top_common.sdc constraints/str_top_wide.sdc constraints/str_top_narrow.sdc constraints/str_top_shift.sdc

.PHONY: count-top run-count-top count-top-signoff
count-top: repair-top lane-count
	@$(STAGE) $(COUNT)/top.stamp $(COUNT_TOP_IN) -- $(MAKE) --no-print-directory run-count-top

run-count-top:
	rm -rf $(COUNT_TOP_FLOW)
	mkdir -p $(COUNT_TOP_RESULTS) $(COUNT_TOP_REPORTS)
	cp $(REPAIR_TOP_RESULTS)/6_1_fill.odb $(REPAIR_TOP_RESULTS)/6_1_fill.sdc $(REPAIR_TOP_RESULTS)/5_route.sdc \
	    $(COUNT_TOP_RESULTS)/
	$(COUNT_TOP_ORFS) do-6_final.sdc do-6_report do-gds
	for mode in wide narrow shift; do \
	    for corner in slow fast; do \
	        MODE=$$mode CORNER=$$corner RESULTS=$(COUNT_TOP_RESULTS) LANE_VIEWS=$(COUNT_LANE_VIEWS) PROJECT_ROOT=$(CURDIR) \
	            $(STR_TOP_OPENROAD) flow/repair/top_timing.tcl > $(COUNT_TOP_REPORTS)/timing_$${mode}_$$corner.log; \
	        grep '^routed' $(COUNT_TOP_REPORTS)/timing_$${mode}_$$corner.log; \
	    done; \
	done | tee $(COUNT_TOP_REPORTS)/timing.txt

count-top-signoff: count-top
	taskset -c $(STR_TOP_CPUS) signoff run signoff/str_top_count.toml

# Checks ----------------------------------------------------------------------

# Release 1.3's checks, on this release's lane, top, sign-off runs and sources, with every
# result under build/count and the hand-off in build/handoff_1_4
COUNT_AS_REPAIR = REPAIR=$(COUNT) REPAIR_SRC=$(COUNT_SRC) REPAIR_LANE=$(COUNT_LANE) \
    REPAIR_LANE_RESULTS=$(COUNT_LANE_RESULTS) REPAIR_LANE_SIGNOFF=$(COUNT_LANE_SIGNOFF) \
    REPAIR_LANE_JSON=designs/str_lane_count.json REPAIR_LANE_VIEWS=$(COUNT_LANE_VIEWS) \
    REPAIR_TOP_RESULTS=$(COUNT_TOP_RESULTS) REPAIR_TOP_SIGNOFF=$(COUNT_TOP_SIGNOFF) \
    REPAIR_TOP_JSON=designs/str_top_count.json REPAIR_HANDOFF=$(BUILD)/handoff_1_4 \
    REPAIR_RELEASE_NAME=1.4 REPAIR_HANDOFF_TARGET=count-handoff

COUNT_LANE_CHECK_STEPS := $(subst lane-repair-,lane-count-,$(REPAIR_LANE_CHECK_STEPS))
COUNT_CHECK_STEPS := $(subst repair-,count-,$(REPAIR_CHECK_STEPS))

.PHONY: count-checks count-channel-picture $(COUNT_LANE_CHECK_STEPS) $(COUNT_CHECK_STEPS)
count-checks:
	status=0; \
	for step in $(COUNT_LANE_CHECK_STEPS) $(COUNT_CHECK_STEPS); do \
	    $(MAKE) --no-print-directory $$step || { echo "make count-checks: $$step failed" >&2; status=1; }; \
	done; \
	exit $$status

$(COUNT_LANE_CHECK_STEPS) $(COUNT_CHECK_STEPS) count-channel-picture:
	$(MAKE) --no-print-directory $(subst count-,repair-,$@) $(COUNT_AS_REPAIR)

# What make signoff runs for release 1.4: the lane beside release 1.3's, and the top with
# its sign-off and checks after release 1.3
COUNT_LANE_SIGNOFF_STEPS = count-sources lane-count lane-count-signoff
COUNT_SIGNOFF_STEPS = count-top-signoff $(COUNT_LANE_CHECK_STEPS) \
    $(filter-out count-switchover-netlist,$(COUNT_CHECK_STEPS))

# Testbench ------------------------------------------------------------------

# The patched testbench and cases on release 1.3's RTL, which every new case must fail. The
# RTL of release 1.3 is the patched copy with eco/count/rtl.patch taken out again.
COUNT_RELEASED := $(COUNT)/released_bench
COUNT_NEW_RUNS := config
COUNT_NEW_CASES := overrun_service/count_loss overrun_service/count_in_service

.PHONY: count-bench-released count-mutant-proofs
count-bench-released: count-sources
	rm -rf $(COUNT_RELEASED)
	mkdir -p $(COUNT_RELEASED)
	cp -r $(COUNT_SRC) $(COUNT_RELEASED)/src
	patch -s -R -p1 -d $(COUNT_RELEASED)/src --no-backup-if-mismatch < eco/count/rtl.patch
	taskset -c $(BENCH_CPUS) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique -j 4 --Mdir $(COUNT_RELEASED)/obj --top-module str_tb -o bench \
	    flow/eco/kit_cells.sv $(ECO_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	    $(ECO_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(ECO_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	    $(ECO_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	    $(subst $(COUNT_SRC)/,$(COUNT_RELEASED)/src/,$(call design_files,designs/str_top_count.json)) \
	    $(COUNT_RELEASED)/src/tb/str_tb.sv > $(COUNT_RELEASED)/build.log 2>&1 \
	    || { tail -n 20 $(COUNT_RELEASED)/build.log; exit 1; }
	for run in $(COUNT_NEW_RUNS); do \
	    taskset -c $(BENCH_CPUS) $(COUNT_RELEASED)/obj/bench +verilator+seed+1 +test=$$run +error_limit=100000 \
	        +period_ns=8.680556 > $(COUNT_RELEASED)/$$run.log 2>&1 || true; \
	    if ! grep -q '^BENCH FAIL' $(COUNT_RELEASED)/$$run.log; then \
	        echo "count-bench-released: run $$run ended without BENCH FAIL"; exit 1; \
	    fi; \
	done
	for name in $(COUNT_NEW_CASES); do \
	    if ! grep -q "^ERROR at .* in $$name" $(COUNT_RELEASED)/*.log; then \
	        echo "count-bench-released: $$name passed on release 1.3's RTL"; exit 1; \
	    fi; \
	    grep -h -m 1 "^ERROR at .* in $$name" $(COUNT_RELEASED)/*.log | cut -c1-160; \
	done
	@echo "count-bench-released: every new case of release 1.4 fails on release 1.3's RTL ($(COUNT_RELEASED))"

# Equivalence proofs of the surviving mutants on release 1.4's RTL
count-mutant-proofs: count-sources
	MUTANTS_WORK=$(COUNT)/mutants MUTANTS_SOURCES=$(COUNT_SRC) scripts/mutants/run.sh
