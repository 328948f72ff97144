# Release 1.3: the overrun flag judged through the service (lane) and a withdrawn mode request
# (top), on release 1.1's patched sources

# Release 1.1's patches and then those in eco/repair apply to a copy of the released sources in
# build/repair/src, and the repaired model writes the cases there. The copy is made apart from
# release 1.1's build/eco/src, so that both can be written side by side.
REPAIR := $(BUILD)/repair
REPAIR_SRC := $(REPAIR)/src
REPAIR_PATCHES := eco/repair/model.patch eco/repair/tb.patch eco/repair/rtl.patch

.PHONY: repair-sources
repair-sources:
	rm -rf $(REPAIR_SRC)
	mkdir -p $(REPAIR_SRC)/tests
	cp -r rtl tb model $(REPAIR_SRC)/
	cp -r tests/cases $(REPAIR_SRC)/tests/
	for patch in $(ECO_PATCHES) $(REPAIR_PATCHES); do \
	    if [ -s $$patch ]; then patch -s -p1 -d $(REPAIR_SRC) --no-backup-if-mismatch < $$patch; fi; \
	done
	cd $(REPAIR_SRC) && $(PYTHON) model/gen_cases.py > cases.log
	@echo "repair-sources: $(REPAIR_SRC) patched with $(ECO_PATCHES) $(REPAIR_PATCHES)"

# Lane ------------------------------------------------------------------------

# The lane is implemented again from the repaired RTL by release 1.2's flow, in a folder of its
# own. Every stage runs when the content of its inputs changes, the repaired sources included.
REPAIR_LANE := $(BUILD)/str_lane_repair
REPAIR_LANE_RESULTS := $(REPAIR_LANE)/results/ihp-sg13g2/str_lane/base
REPAIR_LANE_SIGNOFF := $(BUILD)/signoff/str_lane_repair
REPAIR_LANE_JSON ?= designs/str_lane_repair.json
REPAIR_LANE_VARS = LANE_LP=$(REPAIR_LANE) LANE_LP_JSON=$(REPAIR_LANE_JSON) \
    LANE_LP_RESULTS=$(REPAIR_LANE_RESULTS) LANE_LP_SIGNOFF=$(REPAIR_LANE_SIGNOFF) \
    LANE_LP_ORFS_EXTRA=LANE_BOUNDARY_DIODES=1

.PHONY: lane-repair-place lane-repair lane-repair-check lane-repair-early lane-repair-signoff
lane-repair-place: repair-sources
	$(MAKE) --no-print-directory lane-lp-place $(REPAIR_LANE_VARS)

lane-repair: repair-sources
	$(MAKE) --no-print-directory lane-lp-abstract $(REPAIR_LANE_VARS)

lane-repair-check:
	$(MAKE) --no-print-directory lane-lp-check $(REPAIR_LANE_VARS)

lane-repair-early:
	signoff run signoff/str_lane_repair.toml --early $(REPAIR_LANE_RESULTS)/3_place.odb \
	    --out $(BUILD)/signoff/str_lane_repair.early

lane-repair-signoff: lane-repair
	taskset -c $(FLOW_CPUS) signoff run signoff/str_lane_repair.toml

# Top ------------------------------------------------------------------------

# The ECO on release 1.1's routed top, in a flow variant of its own over the repaired lane
# (flow/repair/top_eco.mk). Mode control gains no register, so the top's chains are
# release 1.1's.
REPAIR_TOP_CHAINS ?= $(ECO_CHAINS)

.PHONY: repair-top-signoff
repair-top-signoff: repair-top
	taskset -c $(STR_TOP_CPUS) signoff run signoff/str_top_repair.toml

# What make signoff runs for release 1.3: the lane beside release 1.2's lane, and the top with
# its sign-off and checks after release 1.2. The netlist run of the switchover simulation
# without delays is left out, since the run with extracted delays replaces it.
REPAIR_LANE_SIGNOFF_STEPS = repair-sources lane-repair lane-repair-signoff
REPAIR_SIGNOFF_STEPS = repair-top-signoff $(REPAIR_LANE_CHECK_STEPS) \
    $(filter-out repair-switchover-netlist,$(REPAIR_CHECK_STEPS))

# Checks ----------------------------------------------------------------------

include flow/repair/checks.mk

include flow/repair/top_eco.mk

# Testbench ------------------------------------------------------------------

# The repaired testbench and cases on release 1.1's RTL, which every new case must fail with
# errors of its own. The released RTL is the repaired copy with eco/repair/rtl.patch taken
# out again. Verilator builds the bench as sign-off does, as in eco-bench-released, and it reads
# the cases in build/repair/src.
REPAIR_RELEASED := $(REPAIR)/released_bench
REPAIR_NEW_RUNS := mode_change config
REPAIR_NEW_CASES := overrun_service/real_rate overrun_service/every_cycle mode_withdraw/

.PHONY: repair-bench-released
repair-bench-released: repair-sources
	rm -rf $(REPAIR_RELEASED)
	mkdir -p $(REPAIR_RELEASED)
	cp -r $(REPAIR_SRC) $(REPAIR_RELEASED)/src
	patch -s -R -p1 -d $(REPAIR_RELEASED)/src --no-backup-if-mismatch < eco/repair/rtl.patch
	taskset -c $(BENCH_CPUS) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique -j 4 --Mdir $(REPAIR_RELEASED)/obj --top-module str_tb -o bench \
	    flow/eco/kit_cells.sv $(ECO_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	    $(ECO_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(ECO_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	    $(ECO_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	    $(subst $(REPAIR_SRC)/,$(REPAIR_RELEASED)/src/,$(call design_files,designs/str_top_repair.json)) \
	    $(REPAIR_RELEASED)/src/tb/str_tb.sv > $(REPAIR_RELEASED)/build.log 2>&1 \
	    || { tail -n 20 $(REPAIR_RELEASED)/build.log; exit 1; }
	for run in $(REPAIR_NEW_RUNS); do \
	    taskset -c $(BENCH_CPUS) $(REPAIR_RELEASED)/obj/bench +verilator+seed+1 +test=$$run +error_limit=100000 \
	        +period_ns=8.680556 > $(REPAIR_RELEASED)/$$run.log 2>&1 || true; \
	    if ! grep -q '^BENCH FAIL' $(REPAIR_RELEASED)/$$run.log; then \
	        echo "repair-bench-released: run $$run ended without BENCH FAIL"; exit 1; \
	    fi; \
	done
	for name in $(REPAIR_NEW_CASES); do \
	    if ! grep -q "^ERROR at .* in $$name" $(REPAIR_RELEASED)/*.log; then \
	        echo "repair-bench-released: $$name passed on the released RTL"; exit 1; \
	    fi; \
	    grep -h -m 1 "^ERROR at .* in $$name" $(REPAIR_RELEASED)/*.log | cut -c1-160; \
	done
	@echo "repair-bench-released: every new case of release 1.3 fails on release 1.1's RTL ($(REPAIR_RELEASED))"
