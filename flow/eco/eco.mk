# Release 1.1: event reports that name the refused start, as an ECO on release 1.0's top

# The released RTL, bench, model and cases stay as they are. The patches in eco/ are
# applied to a copy in build/eco/src, and the cases are written there by the patched model.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/model.patch eco/tb.patch eco/rtl.patch

.PHONY: eco-sources
eco-sources:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	    if [ -s $$patch ]; then patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch; fi; \
	done
	cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py > cases.log
	@echo "eco-sources: $(ECO_SRC) patched with $(ECO_PATCHES)"

# Patched top, synthesized as the release was, for the ECO's cones and for equivalence
ECO_SYNTH_WORK := $(CURDIR)/$(ECO)/synth_work
ECO_RTL = $(CURDIR)/$(ECO_SRC)/rtl/lane/str_lane_pkg.sv $(sort $(wildcard $(CURDIR)/$(ECO_SRC)/rtl/common/*.sv)) \
    $(sort $(wildcard $(CURDIR)/$(ECO_SRC)/rtl/top/*.sv))

.PHONY: eco-synth
eco-synth: eco-sources
	rm -rf $(ECO_SYNTH_WORK) $(ECO)/synth
	$(STR_TOP_ORFS) WORK_HOME=$(ECO_SYNTH_WORK) VERILOG_FILES="$(ECO_RTL)" do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(ECO)/synth
	cp $(ECO_SYNTH_WORK)/results/ihp-sg13g2/str_top/base/1_2_yosys.v $(ECO)/synth/1_2_yosys.v
	awk '/cells$$/ {print "str_top patched cells:", $$1; exit}' $(ECO_SYNTH_WORK)/reports/ihp-sg13g2/str_top/base/synth_stat.txt
	rm -rf $(ECO_SYNTH_WORK)_queue
	$(STR_TOP_ORFS) WORK_HOME=$(ECO_SYNTH_WORK)_queue DESIGN_NAME=str_event_queue DESIGN_NICKNAME=str_event_queue \
	    VERILOG_FILES="$(CURDIR)/$(ECO_SRC)/rtl/top/str_event_queue.sv" SDC_FILE=$(CURDIR)/flow/eco/event_queue.sdc \
	    do-yosys-canonicalize do-yosys
	cp $(ECO_SYNTH_WORK)_queue/results/ihp-sg13g2/str_event_queue/base/1_2_yosys.v $(ECO)/synth/event_queue.v

# The ECO on the released top's routed database, as a flow variant of its own
ECO_FLOW := $(CURDIR)/$(ECO)/flow
ECO_RESULTS := $(ECO_FLOW)/results/ihp-sg13g2/str_top/eco
RELEASE_TOP := $(STR_TOP_RESULTS)
# The router's result depends on its thread count, so the ECO runs on eight threads wherever it runs
ECO_THREADS := 8
ECO_ORFS = $(STR_TOP_ORFS) WORK_HOME=$(ECO_FLOW) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS)
ECO_CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(LANE_RESULTS)/str_lane_slow.lib
# Synthesis of the patched RTL merges and names three registers as the release did not
ECO_ALIASES := 'u_report_merge.last_grant[0]$$_DFFE_PN0P_=u_report_merge.source[0]$$_DFFE_PN0P_' \
    'u_report_merge.last_grant[1]$$_DFFE_PN0P_=u_report_merge.source[1]$$_DFFE_PN0P_' \
    '_7354_=u_report_fifo.write_pair[6]$$_DFFE_PN0P_'

# The queue's new registers read the slot table's new event registers, the released
# event_valid and the queue's pop, which is taken as the inverse of the released net
# that toggles read_index[0]
ECO_UNIT_PORTS := push=event_valid pop=enable \
    $(foreach i,0 1 2,'push_slot[$(i)]=\u_slot_table.event_slot[$(i)]') \
    $(foreach i,0 1,'push_reason[$(i)]=\u_slot_table.event_reason[$(i)]' 'push_sf[$(i)]=u_slot_table.event_sf[$(i)]') \
    $(foreach i,0 1 2 3 4,'push_channel[$(i)]=u_slot_table.event_channel[$(i)]')

# The spine above the merge region, from the lanes' inner edges, holds under a third of its
# rows in cells between y = 1,446 and 1,750 um, where the new queue cells are placed
ECO_FENCE := 2254 1446 2553 1750

# Released gates on the merge's worst paths that are sized up in place (flow/eco/eco.tcl)
ECO_RESIZE := _3277_ sg13g2_nand2_2 _5328_ sg13g2_nor3_2

.PHONY: eco-cones eco-route
eco-cones:
	mkdir -p $(ECO_RESULTS) $(ECO)/logs
	$(PYTHON) flow/eco/cones.py --released $(RELEASE_TOP)/6_final.v --patched $(ECO)/synth/1_2_yosys.v \
	    --unit $(ECO)/synth/event_queue.v --unit-prefix u_report_merge.u_events. $(addprefix --unit-port ,$(ECO_UNIT_PORTS)) \
	    --liberty $(ECO_CELL_LIBS) $(addprefix --alias ,$(ECO_ALIASES)) \
	    --term 'u_report_merge.u_events.read_index[0]$$_DFFE_PN0P_' --tcl $(ECO)/cones.tcl | tee $(ECO)/logs/cones.log

eco-route: eco-cones
	cp $(RELEASE_TOP)/6_final.odb $(ECO_RESULTS)/0_release.odb
	cp $(RELEASE_TOP)/6_final.sdc $(ECO_RESULTS)/0_release.sdc
	$(ECO_ORFS) ECO_CONES=$(CURDIR)/$(ECO)/cones.tcl \
	    ECO_CHAIN_AFTER='u_slot_table.event_slot[0]' ECO_ANCHOR=u_report_merge.u_events \
	    ECO_FENCE='$(ECO_FENCE)' ECO_RESIZE='$(ECO_RESIZE)' ECO_CLOCK_AVOID='u_report_merge.u_events.read_index*' \
	    ECO_RELEASE_CHAINS=$(STR_TOP_WORK)/reports/ihp-sg13g2/str_top/base/scan_chains.txt \
	    RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=5_eco run

# Final report and GDS of the ECO, as the flow makes them
.PHONY: eco-final
eco-final:
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds

# The whole ECO from the released top, each stage run when the content of its inputs
# changes: the patched synthesis, then the cones, placement, routing, report and GDS
ECO_SYNTH_IN = $(ECO_PATCHES) flow/eco/event_queue.sdc flow/str_top/config.mk flow/common/ihp.mk \
    flow/common/post_synth.tcl flow/str_top/flow.sdc constraints/str_top_common.sdc constraints/str_top_wide.sdc \
    $(STR_TOP_RTL)
ECO_ROUTE_IN = $(ECO)/synth.stamp flow/eco/cones.py flow/eco/eco.tcl $(RELEASE_TOP)/6_final.odb \
    $(RELEASE_TOP)/6_final.v $(RELEASE_TOP)/6_final.sdc $(STR_TOP_WORK)/reports/ihp-sg13g2/str_top/base/scan_chains.txt

.PHONY: eco eco-signoff
eco:
	@$(STAGE) $(ECO)/synth.stamp $(ECO_SYNTH_IN) -- $(MAKE) --no-print-directory eco-synth
	@$(STAGE) $(ECO)/route.stamp $(ECO_ROUTE_IN) -- $(MAKE) --no-print-directory eco-route eco-final

# What make signoff runs for release 1.1, after release 1.0
ECO_SIGNOFF_STEPS = eco-signoff

# Release 1.1's whole sign-off run, into build/signoff/str_top_eco
eco-signoff: eco
	taskset -c $(STR_TOP_CPUS) signoff run signoff/str_top_eco.toml

# Function checks of the patched design: lock, design, bench, coverage and mutants
.PHONY: eco-function
eco-function: eco-sources
	signoff run signoff/str_top_eco.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/str_top_eco.function

# The patched testbench on the released RTL, where every case of release 1.1 must fail with errors of its
# own. Verilator builds it as sign-off does (--binary --timing, random initial values), with the kit's SRAM
# models and flow/eco/kit_cells.sv for the four kit cells. A run stops after 20 errors unless +error_limit
# says otherwise, so the limit is lifted to reach the later cases of each run. The target fails when the
# testbench cannot be built, or a run ends without BENCH FAIL.
BENCH_CPUS ?= 8-11
ECO_RELEASED := $(ECO)/released_bench
ECO_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ECO_NEW_RUNS := stop_start mode_change reset_dsp reset_sys
ECO_NEW_CASES := stop_start/queue_full stop_start/pop_sweep mode_change/refusing reset_dsp/after_burst \
    reset_sys/refusals_after_reset $(foreach i,1 2 3 4 5 6 7 8,stop_start/ring_$(i))

.PHONY: eco-bench-released
eco-bench-released: eco-sources
	rm -rf $(ECO_RELEASED)
	mkdir -p $(ECO_RELEASED)
	taskset -c $(BENCH_CPUS) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique -j 4 --Mdir $(ECO_RELEASED)/obj --top-module str_tb -o bench \
	    flow/eco/kit_cells.sv $(ECO_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	    $(ECO_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(ECO_SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	    $(ECO_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	    $(call design_files,$(TOP_JSON)) $(ECO_SRC)/tb/str_tb.sv > $(ECO_RELEASED)/build.log 2>&1 \
	    || { tail -n 20 $(ECO_RELEASED)/build.log; exit 1; }
	for run in $(ECO_NEW_RUNS); do \
	    taskset -c $(BENCH_CPUS) $(ECO_RELEASED)/obj/bench +verilator+seed+1 +test=$$run +error_limit=100000 \
	        +period_ns=8.680556 > $(ECO_RELEASED)/$$run.log 2>&1 || true; \
	    if ! grep -q '^BENCH FAIL' $(ECO_RELEASED)/$$run.log; then \
	        echo "eco-bench-released: run $$run ended without BENCH FAIL"; exit 1; \
	    fi; \
	done
	for name in $(ECO_NEW_CASES); do \
	    if ! grep -q "^ERROR at .* in $$name:" $(ECO_RELEASED)/*.log; then \
	        echo "eco-bench-released: $$name passed on the released RTL"; exit 1; \
	    fi; \
	    grep -h -m 1 "^ERROR at .* in $$name:" $(ECO_RELEASED)/*.log; \
	done
	@echo "eco-bench-released: every case of release 1.1 fails on the released RTL ($(ECO_RELEASED))"

# The project's checks on release 1.1: the ECO's database and its whole sign-off run, the patched
# RTL, and release 1.0's lane. Every result goes under build/eco, apart from release 1.0's.
# The RTL runs read build/eco/src, which make eco-sources writes, and sign-off of the ECO reads
# it too, so these targets do not rewrite it.
ECO_SIGNOFF := $(BUILD)/signoff/str_top_eco
ECO_CHECKS := $(ECO)/checks
ECO_CHAINS := $(ECO_FLOW)/reports/ihp-sg13g2/str_top/eco/scan_chains.txt
ECO_NETLIST_PAIR = $(ECO_RESULTS)/6_final.v $(LANE_RESULTS)/6_final.v
ECO_DESIGN := DESIGN_JSON=designs/str_top_eco.json
ECO_SWITCHOVER = taskset -c $(CHECK_CPUS) scripts/switchover/run.sh --release 1.1 --jobs 3
# Those that read the sign-off folder come first, since a new sign-off run empties it
ECO_CHECK_STEPS := eco-flat-timing eco-clock-tree eco-switchover-sdf eco-channel-widths eco-scan-shift \
    eco-four-state eco-four-state-netlist eco-switchover eco-switchover-netlist

# make signoff runs them after the ECO's sign-off, except the netlist run without delays, which
# the run with extracted delays replaces there as it does for release 1.0
ECO_SIGNOFF_STEPS += $(filter-out eco-switchover-netlist,$(ECO_CHECK_STEPS))

.PHONY: eco-checks $(ECO_CHECK_STEPS) eco-switchover-bad
eco-checks:
	status=0; \
	for step in $(ECO_CHECK_STEPS); do \
	    $(MAKE) --no-print-directory $$step || { echo "make eco-checks: $$step failed" >&2; status=1; }; \
	done; \
	exit $$status

eco-channel-widths:
	mkdir -p $(ECO_CHECKS)
	$(MAKE) --no-print-directory channel-widths TOP_DB=$(ECO_RESULTS)/6_final.odb | tee $(ECO_CHECKS)/channel_widths.log

eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing CHECKS=$(ECO_CHECKS) TOP_SIGNOFF=$(ECO_SIGNOFF)

eco-clock-tree:
	$(MAKE) --no-print-directory clock-tree CHECKS=$(ECO_CHECKS) TOP_SIGNOFF=$(ECO_SIGNOFF)

eco-scan-shift:
	taskset -c $(CHECK_CPUS) scripts/scan_shift/run.sh --top str_top --out $(ECO)/scan_shift \
	    --lane-chains $(SCAN_LANE_CHAINS) --top-chains $(ECO_CHAINS) $(ECO_RESULTS)/6_final.v $(SCAN_LANE_NETLIST)

eco-four-state:
	$(ECO_DESIGN) taskset -c $(CHECK_CPUS) scripts/four_state/run.sh --out $(ECO)/four_state

eco-four-state-netlist:
	taskset -c $(CHECK_CPUS) scripts/four_state/run.sh --out $(ECO)/four_state_netlist $(ECO_NETLIST_PAIR)

eco-switchover:
	$(ECO_DESIGN) $(ECO_SWITCHOVER) --out $(ECO)/switchover

eco-switchover-netlist:
	$(ECO_SWITCHOVER) --out $(ECO)/switchover_netlist $(ECO_NETLIST_PAIR)

eco-switchover-sdf:
	$(ECO_SWITCHOVER) --sdf --top-signoff $(ECO_SIGNOFF) --lane-signoff $(LANE_SIGNOFF) --out $(ECO)/switchover_sdf

# The timed switchover with the wide enable 200 ns late, which must fail on short phases in
# phase 6, and the strict antenna deck on the ECO's GDS, as for release 1.0
.PHONY: eco-switchover-sdf-late eco-antenna-strict
eco-switchover-sdf-late:
	if $(ECO_SWITCHOVER) --sdf --top-signoff $(ECO_SIGNOFF) --lane-signoff $(LANE_SIGNOFF) --late-enable 200 \
	    --corners slow --phase-list 6 --out $(ECO)/switchover_sdf_late; then \
	    echo "eco-switchover-sdf-late: the run with a late enable passed"; exit 1; \
	fi
	grep -E '^(FAIL|ERROR at)' $(ECO)/switchover_sdf_late/slow/phase_6.log
	grep -q '^FAIL min_phase: ' $(ECO)/switchover_sdf_late/slow/phase_6.log
	echo "eco-switchover-sdf-late: failed on short phases, as it must"

eco-antenna-strict:
	$(ANTENNA_STRICT) --out $(ECO)/antenna_strict $(ECO_RESULTS)/6_final.gds str_top

# The patched RTL judged by release 1.0's event reports, whose fields are 0. Every event report
# then differs, and the target passes only when the run fails on them.
eco-switchover-bad:
	if $(ECO_DESIGN) taskset -c $(CHECK_CPUS) scripts/switchover/run.sh --release 1.0 --phase-list 0 \
	    --out $(ECO)/switchover_bad; then \
	    echo "eco-switchover-bad: the patched RTL passed with release 1.0's event reports"; exit 1; \
	fi
	grep -m 1 '^ERROR at .*: event report' $(ECO)/switchover_bad/phase_0.log
	grep '^FAIL event_reports: ' $(ECO)/switchover_bad/phase_0.log
	echo "eco-switchover-bad: failed on the event reports, as it must"

# Release 1.1's hand-off views, into build/handoff_1_1: the ECO's top with its whole sign-off
# run, release 1.0's lane, and the patched RTL and cases for the switchover test
ECO_HANDOFF := $(BUILD)/handoff_1_1

.PHONY: eco-handoff
eco-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF=$(ECO_HANDOFF) HANDOFF_TOP=$(ECO_RESULTS) \
	    HANDOFF_TOP_SIGNOFF=$(ECO_SIGNOFF) HANDOFF_SOURCES=$(ECO_SRC) HANDOFF_RELEASE=1.1 HANDOFF_TARGET=eco-handoff
