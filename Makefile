# Ventotene-STR build, flow and checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

PYTHON := /usr/bin/python3
# Flow runs use eight threads on eight fixed cores, so they repeat exactly
THREADS := 8
FLOW_CPUS ?= 0-7
BUILD := build
STAGE := flow/common/stage.sh
OPENROAD := taskset -c $(FLOW_CPUS) $(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad -no_init -no_splash -threads $(THREADS) -exit

# Source files named by a design description
design_files = $(if $(wildcard $(1)),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

.PHONY: help
help:
	@echo "make rtl-lint        lint every level's RTL in Verilator and elaborate it in Yosys (slang)"
	@echo "make cases           write the testbench cases from the reference model"
	@echo "make lane-synth      synthesize str_lane"
	@echo "make lane-floorplan  floorplan, macros, rows, scan flops and power grid"
	@echo "make lane-place      pins, global placement, scan stitching, repair and legal placement"
	@echo "make lane-timing     placed timing of every mode at the slow corner"
	@echo "make lane-check      hold the placed lane to the floorplan and scan targets"
	@echo "make lane-early      signoff --early on the placed lane"
	@echo "make lane-picture    placement picture for the run records"
	@echo "make lane-cts        clock tree and repair"
	@echo "make lane-abstract   LEF and Liberty views of the lane for the top"
	@echo "make lane-grt        global routing"
	@echo "make lane-route      detailed routing"
	@echo "make lane            the lane to GDS"
	@echo "make ci              what CI runs"
	@echo "make mutant-proofs   equivalence proofs of the surviving mutants, caught mutants as controls"
	@echo "make lane-signoff    the lane's whole signoff run"
	@echo "make str_top         the top to GDS, on the lane's views"
	@echo "make str_top-signoff the top's whole signoff run"
	@echo "make flat-timing     both levels' final netlists and parasitics flat in sta, every mode, slow and fast"
	@echo "make clock-tree      clk_dsp insertion, skew and wide against narrow insertion (lane-clock-tree: the lane alone)"
	@echo "make lane-utilization, make channel-widths   floorplan figures of the routed levels"
	@echo "make scan-shift      shift through every chain on the final netlists"
	@echo "make antenna-strict  the strict antenna deck on the routed top's GDS (antenna-strict-bad: small layouts that it must fail)"
	@echo "make switchover, make four-state   the Icarus simulations (NETLIST=... for a netlist)"
	@echo "make switchover-sdf  the switchover simulation on both final netlists with SDF, slow and fast"
	@echo "                     (switchover-sdf-late: a late switch enable, which must fail)"
	@echo "make signoff         every level from a clean build to GDS, then signoff and the scripts above"
	@echo "make handoff         after make signoff: GDS, netlists, SPEF, LEF, Liberty, SDC, pin order and the switchover test in build/handoff"
	@echo "make top-views       the top's Liberty views with the sample bus's arcs, into TOP_VIEWS (make handoff's folder)"
	@echo "make smp-arcs-check  the sample bus's arcs in the top's views against flat timing, wide and narrow at slow and fast"


# RTL ------------------------------------------------------------------------

LANE_JSON ?= designs/str_lane.json
TOP_JSON ?= designs/str_top.json

# Kit cells and SRAMs stand in the lint as port-only modules taken from Liberty,
# because the kit's own models are built on UDPs that Verilator can't read.
LINT := $(BUILD)/lint
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: rtl-lint
rtl-lint:
	mkdir -p $(LINT)
	yosys -q -p "read_liberty -lib $(KIT_LIBS); write_verilog -noattr -blackboxes $(LINT)/kit_cells.v"
	printf '`verilator_config\nlint_off -file "$(CURDIR)/$(LINT)/kit_cells.v"\n' > $(LINT)/kit_cells.vlt
	@for json in $(LANE_JSON) $(TOP_JSON); do \
	    top=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $$json); \
	    files=$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $$json); \
	    echo "== $$top: verilator -Wall"; \
	    verilator --lint-only -Wall -Wno-fatal --timing --top-module $$top \
	        $(LINT)/kit_cells.vlt $(LINT)/kit_cells.v $$files; \
	    echo "== $$top: yosys read_slang"; \
	    yosys -q -p "read_liberty -lib $(KIT_LIBS); read_slang --top $$top $$files; hierarchy -top $$top"; \
	done

.PHONY: cases
cases:
	$(PYTHON) model/gen_cases.py


# Lane flow ------------------------------------------------------------------

# A stage runs when the content of its inputs changes (flow/common/stage.sh),
# never because of file dates. Each stage's inputs hold the stamp of the one
# before, so a change runs everything after it.

LANE := $(BUILD)/str_lane
LANE_RESULTS := $(LANE)/results/ihp-sg13g2/str_lane/base
LANE_ORFS := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL taskset -c $(FLOW_CPUS) make --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/str_lane/config.mk WORK_HOME=$(CURDIR)/$(LANE) \
    DESIGN_JSON=$(CURDIR)/$(LANE_JSON)

LANE_CONFIG := flow/str_lane/config.mk flow/common/ihp.mk flow/common/stage.sh flow/common/post_synth.tcl \
    flow/common/cell_count.tcl flow/common/wire_rc.tcl
LANE_SDC := flow/str_lane/flow.sdc constraints/str_lane_common.sdc
LANE_MODES := constraints/str_lane_wide.sdc constraints/str_lane_narrow.sdc constraints/str_lane_shift.sdc

LANE_SYNTH_IN = $(LANE_CONFIG) $(LANE_SDC) $(LANE_JSON) $(call design_files,$(LANE_JSON))
LANE_FLOORPLAN_IN = $(LANE)/synth.stamp flow/common/tracks.tcl flow/common/fastroute.tcl \
    flow/common/checks.tcl flow/common/post_pdn.tcl flow/str_lane/floorplan.tcl flow/str_lane/macros.tcl \
    flow/str_lane/rows.tcl flow/str_lane/pdn.tcl flow/str_lane/pins.tcl
LANE_PLACE_IN = $(LANE)/floorplan.stamp flow/common/scan.tcl flow/str_lane/scan.tcl flow/str_lane/place.tcl
LANE_CTS_IN = $(LANE)/place.stamp flow/common/post_cts.tcl flow/str_lane/cts.tcl
LANE_GRT_IN = $(LANE)/cts.stamp flow/common/global_route.tcl flow/common/hold_fast.tcl
LANE_ROUTE_IN = $(LANE)/grt.stamp
LANE_FINAL_IN = $(LANE)/route.stamp

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane
lane-synth:
	@$(STAGE) $(LANE)/synth.stamp $(LANE_SYNTH_IN) -- $(MAKE) --no-print-directory run-lane-synth

lane-floorplan: lane-synth
	@$(STAGE) $(LANE)/floorplan.stamp $(LANE_FLOORPLAN_IN) -- $(MAKE) --no-print-directory run-lane-floorplan

lane-place: lane-floorplan
	@$(STAGE) $(LANE)/place.stamp $(LANE_PLACE_IN) -- $(MAKE) --no-print-directory run-lane-place

lane-cts: lane-place
	@$(STAGE) $(LANE)/cts.stamp $(LANE_CTS_IN) -- $(MAKE) --no-print-directory run-lane-cts

lane-grt: lane-cts
	@$(STAGE) $(LANE)/grt.stamp $(LANE_GRT_IN) -- $(MAKE) --no-print-directory run-lane-grt

lane-route: lane-grt
	@$(STAGE) $(LANE)/route.stamp $(LANE_ROUTE_IN) -- $(MAKE) --no-print-directory run-lane-route

lane: lane-route
	@$(STAGE) $(LANE)/final.stamp $(LANE_FINAL_IN) -- $(MAKE) --no-print-directory run-lane-final

.PHONY: run-lane-synth run-lane-floorplan run-lane-place run-lane-cts run-lane-grt run-lane-route run-lane-final
run-lane-synth:
	$(LANE_ORFS) clean_synth
	$(LANE_ORFS) do-yosys-canonicalize
	$(LANE_ORFS) do-yosys
	$(LANE_ORFS) do-1_synth

run-lane-floorplan:
	$(LANE_ORFS) clean_floorplan
	$(LANE_ORFS) do-floorplan

run-lane-place:
	$(LANE_ORFS) clean_place
	$(LANE_ORFS) do-place

run-lane-cts:
	$(LANE_ORFS) clean_cts
	$(LANE_ORFS) do-cts

run-lane-grt:
	$(LANE_ORFS) clean_route
	$(LANE_ORFS) do-grt
	$(LANE_ORFS) CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/common/hold_fast.tcl RUN_LOG_NAME_STEM=5_1_hold_fast run
	grep -q '^hold at the fast corner after repair' $(LANE)/logs/ihp-sg13g2/str_lane/base/5_1_hold_fast.log

run-lane-route:
	$(LANE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

run-lane-final:
	$(LANE_ORFS) clean_finish
	$(LANE_ORFS) do-finish
	$(LANE_ORFS) do-gds

# Lane views for the top, one session a corner
# With several corners loaded, the fast view takes the slow clock-to-output
# and hides hold misses at the top. The views come from the routed lane.
.PHONY: lane-abstract run-lane-abstract
lane-abstract: lane
	@$(STAGE) $(LANE)/abstract.stamp $(LANE)/final.stamp -- $(MAKE) --no-print-directory run-lane-abstract

run-lane-abstract:
	for corner in slow fast typ; do \
	    $(LANE_ORFS) ABSTRACT_SOURCE=6_final CORNERS=$$corner do-generate_abstract; \
	done

# Placed timing, every mode at the slow corner
SLOW_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: lane-timing run-lane-timing
lane-timing: lane-place
	@$(STAGE) $(LANE)/timing.stamp $(LANE)/place.stamp $(LANE_MODES) flow/common/timing.tcl -- \
	    $(MAKE) --no-print-directory run-lane-timing
	@grep -A2 '^==' $(LANE)/timing/placed.rpt

run-lane-timing:
	mkdir -p $(LANE)/timing
	rm -f $(LANE)/timing/placed.rpt
	for sdc in $(LANE_MODES); do \
	    DESIGN_DB=$(LANE_RESULTS)/3_place.odb MODE_SDC=$$sdc LIBS="$(SLOW_LIBS)" REPORT=$(LANE)/timing/placed.rpt \
	        $(OPENROAD) flow/common/timing.tcl > $(LANE)/timing/$$(basename $$sdc .sdc).log; \
	done

# Floorplan and scan targets on the placed lane
.PHONY: lane-check
lane-check: lane-place
	env DESIGN_DB=$(LANE_RESULTS)/3_place.odb FLOW_CONFIG=flow/str_lane/config.mk \
	    $(OPENROAD) scripts/check_floorplan.tcl

# Placement picture for the run records
.PHONY: lane-picture
lane-picture: lane-place
	mkdir -p $(LANE)/pictures
	DESIGN_DB=$(LANE_RESULTS)/3_place.odb BOXES=$(LANE)/pictures/placed.boxes $(OPENROAD) flow/common/picture.tcl > /dev/null
	klayout -zz -rd boxes=$(LANE)/pictures/placed.boxes -rd image=$(LANE)/pictures/placed.png -rd width=800 \
	    -r flow/common/picture.py

.PHONY: lane-early
lane-early: lane-place
	signoff run signoff/str_lane.toml --early $(LANE_RESULTS)/3_place.odb --out $(BUILD)/signoff/str_lane.early


# Top flow -------------------------------------------------------------------

# The top level's own targets, str_top-synth to str_top-early among them
ifneq ($(wildcard flow/str_top/str_top.mk),)
include flow/str_top/str_top.mk
else
.PHONY: str_top-early
str_top-early:
	@echo "flow/str_top/str_top.mk is missing, so the top cannot be judged" >&2
	@false
endif


# Checks ---------------------------------------------------------------------

# The switchover and four-state simulations, flat timing, clock tree and floorplan figures
include scripts/checks.mk

# Scan shift through every chain
include scripts/scan.mk

# Release 1.1's ECO on the released top
include flow/eco/eco.mk

# Release 1.2: the lane again for power, its boundary checks, and the top with the new lane
include flow/str_lane_lp/lane_lp.mk
include scripts/boundary.mk
include scripts/arcs.mk
include flow/str_top_lp/top_lp.mk

# Release 1.3: repairs of the lane and the top
include flow/repair/repair.mk

# Release 1.4: the lane's sample count stops at its largest value
include flow/count/count.mk

.PHONY: signoff-function
signoff-function:
	signoff run signoff/str_lane.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/str_lane.function
	signoff run signoff/str_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/str_top.function

# Equivalence proofs of the surviving mutants, with caught mutants as controls
.PHONY: mutant-proofs repair-mutant-proofs
mutant-proofs:
	MUTANTS_WORK=$(BUILD)/mutants scripts/mutants/run.sh

# The same proofs on release 1.3's repaired RTL, whose scheduler is part of the engine unit
repair-mutant-proofs: repair-sources
	MUTANTS_WORK=$(REPAIR)/mutants MUTANTS_SOURCES=$(REPAIR_SRC) scripts/mutants/run.sh

.PHONY: ci
# make ci runs its parts side by side, each pinned to cores of its own (15 in all), so that
# it takes about as long as its longest part: the function checks of each configuration
# (lock, design, bench, coverage, mutants), release 1.4's lane flow through global placement
# with its early sign-off and floorplan check, the top's synthesis and early sign-off, and the
# reference model's unit tests. -k lets every part finish, and any failed part fails make ci.
# On a machine with fewer than 15 cores, every part shares all of them.
CI_CORES := $(shell nproc)
ifeq ($(shell [ $(CI_CORES) -ge 15 ] && echo 15),15)
CI_LANE_CPUS ?= 0-1
CI_TOP_CPUS ?= 2-4
CI_ECO_CPUS ?= 5-6
CI_COUNT_LANE_CPUS ?= 7-8
CI_COUNT_TOP_CPUS ?= 9-11
CI_FLOW_CPUS ?= 12-14
else
CI_LANE_CPUS ?= 0-$(shell expr $(CI_CORES) - 1)
CI_TOP_CPUS ?= $(CI_LANE_CPUS)
CI_ECO_CPUS ?= $(CI_LANE_CPUS)
CI_COUNT_LANE_CPUS ?= $(CI_LANE_CPUS)
CI_COUNT_TOP_CPUS ?= $(CI_LANE_CPUS)
CI_FLOW_CPUS ?= $(CI_LANE_CPUS)
endif
CI_FUNCTION = lock,design,bench,coverage,mutants
cpu_count = $(shell taskset -c $(1) nproc)

ci:
	$(MAKE) --no-print-directory -k -j 8 --output-sync=recurse ci-lane-function ci-top-function ci-eco-function \
	    ci-count-lane-function ci-count-top-function ci-lane-flow ci-top-early model-tests

.PHONY: ci-lane-function ci-top-function ci-eco-function ci-count-lane-function ci-count-top-function \
    ci-lane-flow ci-top-early
ci-lane-function:
	@echo "ci: lane function checks on cores $(CI_LANE_CPUS), started $$(date +%T)"
	taskset -c $(CI_LANE_CPUS) signoff run signoff/str_lane.toml --only $(CI_FUNCTION) \
	    -j $(call cpu_count,$(CI_LANE_CPUS)) --out $(BUILD)/signoff/str_lane.function
	@echo "ci: lane function checks ended $$(date +%T)"

ci-top-function:
	@echo "ci: top function checks on cores $(CI_TOP_CPUS), started $$(date +%T)"
	taskset -c $(CI_TOP_CPUS) signoff run signoff/str_top.toml --only $(CI_FUNCTION) \
	    -j $(call cpu_count,$(CI_TOP_CPUS)) --out $(BUILD)/signoff/str_top.function
	@echo "ci: top function checks ended $$(date +%T)"

ci-eco-function: eco-sources
	@echo "ci: release 1.1 function checks on cores $(CI_ECO_CPUS), started $$(date +%T)"
	taskset -c $(CI_ECO_CPUS) signoff run signoff/str_top_eco.toml --only $(CI_FUNCTION) \
	    -j $(call cpu_count,$(CI_ECO_CPUS)) --out $(BUILD)/signoff/str_top_eco.function
	@echo "ci: release 1.1 function checks ended $$(date +%T)"

# Release 1.4's sources are written once, before both of its parts start. Release 1.4's
# patches follow release 1.3's, so its bench runs release 1.3's new cases as well.
ci-count-lane-function: count-sources
	@echo "ci: release 1.4 lane function checks on cores $(CI_COUNT_LANE_CPUS), started $$(date +%T)"
	taskset -c $(CI_COUNT_LANE_CPUS) signoff run signoff/str_lane_count.toml --only $(CI_FUNCTION) \
	    -j $(call cpu_count,$(CI_COUNT_LANE_CPUS)) --out $(BUILD)/signoff/str_lane_count.function
	@echo "ci: release 1.4 lane function checks ended $$(date +%T)"

ci-count-top-function: count-sources
	@echo "ci: release 1.4 top function checks on cores $(CI_COUNT_TOP_CPUS), started $$(date +%T)"
	taskset -c $(CI_COUNT_TOP_CPUS) signoff run signoff/str_top_count.toml --only $(CI_FUNCTION) \
	    -j $(call cpu_count,$(CI_COUNT_TOP_CPUS)) --out $(BUILD)/signoff/str_top_count.function
	@echo "ci: release 1.4 top function checks ended $$(date +%T)"

# Release 1.4's lane flow and the top's synthesis share the flow's cores: the top's synthesis
# runs on one core while the lane places.
ci-lane-flow: count-sources
	@echo "ci: release 1.4's lane flow on cores $(CI_FLOW_CPUS), started $$(date +%T)"
	$(MAKE) --no-print-directory lane-lp-place $(COUNT_LANE_VARS) FLOW_CPUS=$(CI_FLOW_CPUS)
	taskset -c $(CI_FLOW_CPUS) $(MAKE) --no-print-directory lane-count-early
	$(MAKE) --no-print-directory lane-lp-check $(COUNT_LANE_VARS) FLOW_CPUS=$(CI_FLOW_CPUS)
	@echo "ci: lane flow ended $$(date +%T)"

ci-top-early:
	@echo "ci: top synthesis on cores $(CI_FLOW_CPUS), started $$(date +%T)"
	taskset -c $(CI_FLOW_CPUS) $(MAKE) --no-print-directory str_top-early STR_TOP_CPUS=$(CI_FLOW_CPUS)
	@echo "ci: top synthesis ended $$(date +%T)"

# The reference model's unit tests under pytest, on the released model and on the patched
# models of releases 1.1 (build/eco/src), 1.3 (build/repair/src) and 1.4 (build/count/src),
# each with the project's FFT accuracy test on the same model.
# scripts/model_tests/listed_misses.py runs each listed miss as a strict expected failure: it
# is reported with its reason, and a pass fails the target.
MODEL_TESTS = PYTHONDONTWRITEBYTECODE=1 PYTHONPATH=$(CURDIR)/scripts/model_tests \
    $(PYTHON) -m pytest -p listed_misses -p no:cacheprovider -q -rfExX
FFT_ACCURACY = scripts/model_tests/test_fft_accuracy.py
.PHONY: model-tests model-tests-bad
model-tests: eco-sources repair-sources count-sources
	$(MODEL_TESTS) model/test_model.py $(FFT_ACCURACY) --model-dir=model
	$(MODEL_TESTS) $(ECO_SRC)/model/test_model.py $(FFT_ACCURACY) --model-dir=$(ECO_SRC)/model
	$(MODEL_TESTS) $(REPAIR_SRC)/model/test_model.py $(FFT_ACCURACY) --model-dir=$(REPAIR_SRC)/model
	$(MODEL_TESTS) $(COUNT_SRC)/model/test_model.py $(FFT_ACCURACY) --model-dir=$(COUNT_SRC)/model

# A copy of the released model whose butterflies drop one more bit from the sum path, beside
# the package that sets its FFT width. The FFT accuracy test must report its SF7 to SF9
# maximum and its RMS cases as failed, not as listed misses.
MODEL_TESTS_BAD = $(BUILD)/model_tests_bad
model-tests-bad:
	rm -rf $(MODEL_TESTS_BAD)
	mkdir -p $(MODEL_TESTS_BAD)/rtl/lane
	cp -r model $(MODEL_TESTS_BAD)/
	cp rtl/lane/str_lane_pkg.sv $(MODEL_TESTS_BAD)/rtl/lane/
	perl -0p -e '$$cut += s/saturate\(u_(re|im) >> 1, width\)/saturate(u_$$1 >> 2 << 1, width)/g;' \
	    -e 'END { exit($$cut != 2) }' model/str_model.py > $(MODEL_TESTS_BAD)/model/str_model.py
	status=0; \
	$(MODEL_TESTS) $(MODEL_TESTS_BAD)/model/test_model.py $(FFT_ACCURACY) --model-dir=$(MODEL_TESTS_BAD)/model \
	    > $(MODEL_TESTS_BAD)/pytest.log 2>&1 || status=$$?; \
	grep -E '^(XFAIL|XPASS|ERROR)|^E +AssertionError: SF[0-9]+ trial 0|^[0-9]+ failed' $(MODEL_TESTS_BAD)/pytest.log \
	    | cut -c1-100; \
	[ $$status = 1 ] || { echo "model-tests-bad: status $$status from pytest, not 1"; exit 1; }
	maximum=$$(grep -Ec '^FAILED .*::test_fft_max_error\[sf[789]-' $(MODEL_TESTS_BAD)/pytest.log); \
	rms=$$(grep -c '^FAILED .*::test_fft_rms_error\[' $(MODEL_TESTS_BAD)/pytest.log); \
	[ $$((maximum + rms)) -gt 0 ] || { echo "model-tests-bad: no SF7 to SF9 maximum or RMS case failed"; exit 1; }; \
	echo "model-tests-bad: $$maximum SF7 to SF9 maximum cases and $$rms RMS cases failed, as they must"

# Hand-off views of the block, into build/handoff, from the final databases of both levels
# and their whole sign-off runs. It builds nothing, so it runs after make signoff, and it
# fails when a view is missing or is not the file that sign-off read.
# The defaults are release 1.0's. Another release of the top sets its database folder, its
# sign-off folder, the folder of its RTL and cases, and its name (make eco-handoff). Another
# lane sets LANE_RESULTS and LANE_SIGNOFF.
HANDOFF := $(BUILD)/handoff
# Cores of its own, so that a hand-off can run beside a flow run
HANDOFF_CPUS ?= 12-14
HANDOFF_OPENROAD = taskset -c $(HANDOFF_CPUS) openroad -no_init -no_splash -threads 1 -exit
HANDOFF_TOP ?= $(STR_TOP_RESULTS)
HANDOFF_DB = $(HANDOFF_TOP)/6_final.odb
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/str_top
HANDOFF_SOURCES ?= .
HANDOFF_RELEASE ?= 1.0
HANDOFF_SWITCHOVER_RELEASE ?= $(HANDOFF_RELEASE)
HANDOFF_COMMIT ?= HEAD
HANDOFF_TARGET ?= handoff

.PHONY: handoff
handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs
	DESIGN_DB=$(HANDOFF_DB) PIN_ORDER=$(HANDOFF)/str_top_pins.csv $(HANDOFF_OPENROAD) scripts/pin_order.tcl \
	    > $(HANDOFF)/logs/pin_order.log || { tail -3 $(HANDOFF)/logs/pin_order.log; false; }
	DESIGN_DB=$(HANDOFF_DB) LEF=$(HANDOFF)/str_top.lef $(HANDOFF_OPENROAD) scripts/handoff/top_lef.tcl \
	    > $(HANDOFF)/logs/top_lef.log || { tail -3 $(HANDOFF)/logs/top_lef.log; false; }
	$(MAKE) --no-print-directory top-views TOP_VIEWS=$(HANDOFF)
	$(PYTHON) scripts/handoff/collect.py $(HANDOFF) --build $(BUILD) --top-results $(HANDOFF_TOP) \
	    --top-signoff $(HANDOFF_TOP_SIGNOFF) --lane-results $(LANE_RESULTS) --lane-signoff $(LANE_SIGNOFF) \
	    --sources $(HANDOFF_SOURCES) --release $(HANDOFF_RELEASE) --switchover-release $(HANDOFF_SWITCHOVER_RELEASE) \
	    --commit $(HANDOFF_COMMIT) --target $(HANDOFF_TARGET)

# The top's Liberty views, one session a mode and corner, into TOP_VIEWS.
# write_timing_model leaves the sample bus without arcs in wide and narrow mode, so
# smp_arcs.tcl adds them from sign-off timing in a session of its own. In shift the
# sample pins are scan_clk data, and write_timing_model writes their arcs itself.
TOP_VIEWS ?= $(HANDOFF)
HANDOFF_SPEF ?= $(HANDOFF_TOP_SIGNOFF)/parasitics

.PHONY: top-views
top-views:
	mkdir -p $(TOP_VIEWS)/logs
	for mode in wide narrow shift; do for corner in slow typ fast; do \
	    view="DESIGN_DB=$(HANDOFF_DB) MODE_SDC=constraints/str_top_$$mode.sdc CORNER=$$corner LANE_VIEWS=$(LANE_RESULTS) \
	        SPEF=$$(ls $(HANDOFF_SPEF)/$${corner}_*.spef) LIBERTY=$(TOP_VIEWS)/str_top_$${mode}_$$corner.lib"; \
	    log=$(TOP_VIEWS)/logs/str_top_$${mode}_$$corner.log; \
	    env $$view $(HANDOFF_OPENROAD) scripts/handoff/top_views.tcl > $$log || { tail -3 $$log; false; }; \
	    tail -1 $$log; \
	    if [ $$mode != shift ]; then \
	        log=$(TOP_VIEWS)/logs/str_top_$${mode}_$${corner}_smp.log; \
	        env $$view $(HANDOFF_OPENROAD) scripts/handoff/smp_arcs.tcl > $$log || { tail -3 $$log; false; }; \
	        tail -1 $$log; \
	    fi; \
	done; done

# The lane's whole sign-off run, into build/signoff/str_lane
.PHONY: lane-signoff
lane-signoff: lane
	taskset -c $(FLOW_CPUS) signoff run signoff/str_lane.toml

# Every level from a clean build to GDS, then sign-off and the project's own checks,
# for release 1.0, then for release 1.1's ECO on its top, then for release 1.2's lane and
# the top with it, then for release 1.3's lane and the ECO on release 1.1's top over it, and
# last for release 1.4's lane under release 1.3's top.
# The lane's sign-off runs beside its views and the top's build, on the lane's cores,
# and the top's sign-off, which reads the lane's verdict, follows both. Release 1.2's lane
# needs only release 1.0's lane, so its flow, views and sign-off run beside release 1.0's
# top and release 1.1, and the rest of release 1.2 follows release 1.1. Release 1.3's lane
# follows release 1.2's in the same way, and its top follows release 1.2. Release 1.4's lane
# follows release 1.3's, and its top, which is release 1.3's, follows release 1.3.
# Each step runs even when one before it fails, and the target fails if any did.
SIGNOFF_CHECKS := lane-utilization channel-widths flat-timing lane-clock-tree clock-tree scan-shift \
    switchover four-state switchover-sdf four-state-netlist

.PHONY: signoff
signoff:
	status=0; \
	rm -f $(BUILD)/signoff.failed; \
	for step in lane lane-check; do \
	    $(MAKE) --no-print-directory $$step || { echo "make signoff: $$step failed" >&2; status=1; }; \
	done; \
	{ for step in $(LP_LANE_SIGNOFF_STEPS) $(REPAIR_LANE_SIGNOFF_STEPS) $(COUNT_LANE_SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory $$step || echo $$step >> $(BUILD)/signoff.failed; \
	done; } > $(BUILD)/signoff_lane_lp.log 2>&1 & \
	lane_lp=$$!; \
	{ $(MAKE) --no-print-directory lane-signoff || echo lane-signoff >> $(BUILD)/signoff.failed; } & \
	lane_signoff=$$!; \
	for step in lane-abstract str_top; do \
	    $(MAKE) --no-print-directory $$step || { echo "make signoff: $$step failed" >&2; status=1; }; \
	done; \
	wait $$lane_signoff; \
	for step in str_top-signoff $(SIGNOFF_CHECKS) $(ECO_SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory $$step || { echo "make signoff: $$step failed" >&2; status=1; }; \
	done; \
	wait $$lane_lp; \
	cat $(BUILD)/signoff_lane_lp.log; \
	for step in $(LP_SIGNOFF_STEPS) $(REPAIR_SIGNOFF_STEPS) $(COUNT_SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory $$step || { echo "make signoff: $$step failed" >&2; status=1; }; \
	done; \
	if [ -f $(BUILD)/signoff.failed ]; then sed 's/^/make signoff: /; s/$$/ failed/' $(BUILD)/signoff.failed >&2; status=1; fi; \
	exit $$status
