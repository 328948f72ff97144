# Release 1.3 top: mode control repaired as an ECO on release 1.1's routed top

# Each step runs when the content of its inputs changes (flow/common/stage.sh), and each
# step's inputs hold the stamp of the step before. The steps read build/repair/src as
# make repair-sources leaves it and never write it.
REPAIR_RTL = $(abspath $(REPAIR_SRC)/rtl/lane/str_lane_pkg.sv $(sort $(wildcard $(REPAIR_SRC)/rtl/common/*.sv)) \
    $(sort $(wildcard $(REPAIR_SRC)/rtl/top/*.sv)))
REPAIR_RELEASE := $(ECO_RESULTS)
REPAIR_RELEASE_CHAINS := $(ECO_CHAINS)

# The repaired lane's views and GDS. Until that lane is built, another release's lane
# (the LEF is the same in all) can be named on the command line.
REPAIR_LANE_VIEWS ?= $(abspath $(BUILD)/str_lane_repair/results/ihp-sg13g2/str_lane/base)
REPAIR_LANE_FILES = $(addprefix $(REPAIR_LANE_VIEWS)/,str_lane.lef str_lane_slow.lib str_lane_typ.lib \
    str_lane_fast.lib 6_final.gds)

.PHONY: repair-synth repair-cones repair-top run-repair-synth run-repair-cones run-repair-top

# Patched top, synthesized as release 1.1's was
REPAIR_SYNTH_WORK = $(abspath $(REPAIR)/synth_work)
REPAIR_SYNTH_IN = flow/str_top/config.mk flow/common/ihp.mk flow/common/post_synth.tcl flow/common/cell_count.tcl \
    flow/str_top/flow.sdc constraints/str_top_common.sdc constraints/str_top_wide.sdc $(REPAIR_RTL)

repair-synth:
	@$(STAGE) $(REPAIR)/synth.stamp $(REPAIR_SYNTH_IN) -- $(MAKE) --no-print-directory run-repair-synth

run-repair-synth:
	rm -rf $(REPAIR_SYNTH_WORK) $(REPAIR)/synth
	$(STR_TOP_ORFS) WORK_HOME=$(REPAIR_SYNTH_WORK) VERILOG_FILES="$(REPAIR_RTL)" do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(REPAIR)/synth
	cp $(REPAIR_SYNTH_WORK)/results/ihp-sg13g2/str_top/base/1_2_yosys.v $(REPAIR)/synth/1_2_yosys.v
	awk '/cells$$/ {print "str_top repaired cells:", $$1; exit}' $(REPAIR_SYNTH_WORK)/reports/ihp-sg13g2/str_top/base/synth_stat.txt

# Mode control's changed registers take next-state cones built whole from the repaired
# netlist, and the released gates that then drive nothing are removed. Synthesis names a
# few merged registers elsewhere otherwise than the release did, and they are paired by
# function. New names start with repair_, since release 1.1 holds eco_ names already.
REPAIR_CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(REPAIR_LANE_VIEWS)/str_lane_slow.lib
REPAIR_CONES_IN = $(REPAIR)/synth.stamp flow/eco/cones.py $(REPAIR_RELEASE)/6_final.v $(REPAIR_LANE_VIEWS)/str_lane_slow.lib

repair-cones: repair-synth
	@$(STAGE) $(REPAIR)/cones.stamp $(REPAIR_CONES_IN) -- $(MAKE) --no-print-directory run-repair-cones

run-repair-cones:
	mkdir -p $(REPAIR)/logs
	$(PYTHON) flow/eco/cones.py --released $(REPAIR_RELEASE)/6_final.v --patched $(REPAIR)/synth/1_2_yosys.v \
	    --liberty $(REPAIR_CELL_LIBS) --rebuild 'u_mode_control.*' --match-renamed --prefix repair \
	    --tcl $(REPAIR)/cones.tcl | tee $(REPAIR)/logs/cones.log

# The ECO on a copy of release 1.1's routed database, as a flow variant of its own, then
# the flow's final report and GDS with the repaired lane, and routed timing of every mode
REPAIR_TOP_FLOW = $(abspath $(REPAIR)/top)
REPAIR_TOP_RESULTS ?= $(REPAIR_TOP_FLOW)/results/ihp-sg13g2/str_top/repair
REPAIR_TOP_REPORTS = $(REPAIR_TOP_FLOW)/reports/ihp-sg13g2/str_top/repair
REPAIR_TOP_ORFS = $(STR_TOP_ORFS) WORK_HOME=$(REPAIR_TOP_FLOW) FLOW_VARIANT=repair NUM_CORES=$(ECO_THREADS) \
    LANE_VIEWS=$(REPAIR_LANE_VIEWS)
REPAIR_TOP_IN = $(REPAIR)/cones.stamp flow/repair/top_eco.tcl flow/repair/top_timing.tcl \
    $(REPAIR_RELEASE)/6_final.odb $(REPAIR_RELEASE)/6_final.sdc $(REPAIR_RELEASE)/6_final.spef \
    $(REPAIR_RELEASE_CHAINS) $(REPAIR_LANE_FILES) \
    constraints/str_top_common.sdc constraints/str_top_wide.sdc constraints/str_top_narrow.sdc constraints/str_top_shift.sdc

repair-top: repair-cones
	@$(STAGE) $(REPAIR)/top.stamp $(REPAIR_TOP_IN) -- $(MAKE) --no-print-directory run-repair-top

run-repair-top:
	rm -rf $(REPAIR_TOP_FLOW)
	mkdir -p $(REPAIR_TOP_RESULTS) $(REPAIR_TOP_REPORTS)
	cp $(REPAIR_RELEASE)/6_final.odb $(REPAIR_TOP_RESULTS)/0_release.odb
	cp $(REPAIR_RELEASE)/6_final.sdc $(REPAIR_TOP_RESULTS)/0_release.sdc
	cp $(REPAIR_RELEASE)/6_final.spef $(REPAIR_TOP_RESULTS)/0_release.spef
	cp $(REPAIR_RELEASE_CHAINS) $(REPAIR_TOP_REPORTS)/scan_chains.txt
	$(REPAIR_TOP_ORFS) REPAIR_CONES=$(abspath $(REPAIR)/cones.tcl) REPAIR_ANCHOR=u_mode_control \
	    RUN_SCRIPT=$(CURDIR)/flow/repair/top_eco.tcl RUN_LOG_NAME_STEM=5_repair run
	cp $(REPAIR_TOP_RESULTS)/6_1_fill.sdc $(REPAIR_TOP_RESULTS)/5_route.sdc
	$(REPAIR_TOP_ORFS) do-6_final.sdc do-6_report do-gds
	for mode in wide narrow shift; do \
	    for corner in slow fast; do \
	        MODE=$$mode CORNER=$$corner RESULTS=$(REPAIR_TOP_RESULTS) LANE_VIEWS=$(REPAIR_LANE_VIEWS) PROJECT_ROOT=$(CURDIR) \
	            $(STR_TOP_OPENROAD) flow/repair/top_timing.tcl > $(REPAIR_TOP_REPORTS)/timing_$${mode}_$$corner.log; \
	        grep '^routed' $(REPAIR_TOP_REPORTS)/timing_$${mode}_$$corner.log; \
	    done; \
	done | tee $(REPAIR_TOP_REPORTS)/timing.txt
