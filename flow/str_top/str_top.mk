# str_top: the top with the lanes as hardened blocks, synthesis to GDS

# Each stage runs when the content of its inputs changes (flow/common/stage.sh), and its
# inputs hold the stamp of the stage before, as in the lane flow. The lane views are
# inputs of synthesis, so new views rebuild the top from the start.

STR_TOP_WORK = $(CURDIR)/build/str_top
STR_TOP_RESULTS = $(STR_TOP_WORK)/results/ihp-sg13g2/str_top/base
STR_TOP_STANDIN = $(STR_TOP_WORK)/lane_standin
STR_TOP_LANE_ABSTRACT = $(CURDIR)/build/str_lane/results/ihp-sg13g2/str_lane/base
# The lane writes its views one session a corner, so they count only once all are written
STR_TOP_LANE_VIEWS = $(if $(wildcard $(CURDIR)/build/str_lane/abstract.stamp),$(STR_TOP_LANE_ABSTRACT),$(STR_TOP_STANDIN))
STR_TOP_THREADS ?= 4
STR_TOP_CPUS ?= 8-11
STR_TOP_ORFS = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL taskset -c $(STR_TOP_CPUS) make --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/str_top/config.mk WORK_HOME=$(STR_TOP_WORK) \
	PROJECT_ROOT=$(CURDIR) NUM_CORES=$(STR_TOP_THREADS) LANE_VIEWS=$(STR_TOP_LANE_VIEWS)
STR_TOP_OPENROAD = taskset -c $(STR_TOP_CPUS) openroad -exit -no_init -threads $(STR_TOP_THREADS)

# Stage inputs
STR_TOP_VIEWS = $(addprefix $(STR_TOP_LANE_VIEWS)/,str_lane.lef str_lane_slow.lib str_lane_typ.lib str_lane_fast.lib)
STR_TOP_RTL = rtl/lane/str_lane_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
STR_TOP_SYNTH_IN = flow/str_top/config.mk flow/common/ihp.mk flow/common/stage.sh flow/common/post_synth.tcl \
	flow/common/cell_count.tcl flow/common/wire_rc.tcl flow/str_top/flow.sdc constraints/str_top_common.sdc constraints/str_top_wide.sdc \
	$(STR_TOP_RTL) $(STR_TOP_VIEWS)
STR_TOP_FLOORPLAN_IN = $(STR_TOP_WORK)/synth.stamp flow/common/tracks.tcl flow/common/fastroute.tcl \
	flow/common/checks.tcl flow/common/post_pdn.tcl flow/str_top/floorplan.tcl flow/str_top/channels.tcl \
	flow/str_top/pdn.tcl flow/str_top/pins.tcl flow/str_top/scan_replace.tcl
STR_TOP_PLACE_IN = $(STR_TOP_WORK)/floorplan.stamp flow/common/scan.tcl flow/str_top/placed.tcl \
	flow/str_top/merge_region.tcl flow/str_top/port_regions.tcl flow/str_top/scan_stitch.tcl \
	flow/str_top/region_members.tcl flow/str_top/place_repair.tcl flow/str_top/place_checks.tcl
STR_TOP_CTS_IN = $(STR_TOP_WORK)/place.stamp flow/str_top/clock_trunk.tcl flow/str_top/clock_balance.tcl \
	flow/str_top/scan_restitch.tcl flow/common/scan.tcl flow/common/post_cts.tcl
STR_TOP_GRT_IN = $(STR_TOP_WORK)/cts.stamp flow/str_top/global_route.tcl flow/common/global_route.tcl
STR_TOP_ROUTE_IN = $(STR_TOP_WORK)/grt.stamp
STR_TOP_FINAL_IN = $(STR_TOP_WORK)/route.stamp $(wildcard $(STR_TOP_LANE_VIEWS)/6_final.gds)
STR_TOP_SIGNOFF_IN = $(STR_TOP_WORK)/final.stamp signoff/str_top.toml signoff/str_top.limits.toml signoff/pending \
	constraints/str_top_common.sdc constraints/str_top_wide.sdc constraints/str_top_narrow.sdc \
	constraints/str_top_shift.sdc $(TOP_JSON) $(call design_files,$(TOP_JSON)) \
	$(wildcard $(STR_TOP_LANE_ABSTRACT)/6_final.gds $(STR_TOP_LANE_ABSTRACT)/str_lane*.lib $(STR_TOP_LANE_ABSTRACT)/str_lane.lef)

.PHONY: str_top-standin str_top-synth str_top-floorplan str_top-place str_top-cts str_top-grt str_top-route \
	str_top str_top-signoff str_top-timing str_top-early str_top-picture str_top-routed-picture str_top-clean

# Stand-in lane views from the lane's outline, used until the lane flow has written its abstract
STR_TOP_LANE_OUTLINE = $(shell awk '$$2 == "DIE_AREA" {print "--width", $$6, "--height", $$7}' flow/str_lane/config.mk)

str_top-standin:
	python3 flow/str_top/lane_abstract.py $(STR_TOP_LANE_OUTLINE) --out $(STR_TOP_STANDIN)

str_top-synth: str_top-standin
	@$(STAGE) $(STR_TOP_WORK)/synth.stamp $(STR_TOP_SYNTH_IN) -- $(MAKE) --no-print-directory run-str_top-synth
	@echo "str_top lane views: $(STR_TOP_LANE_VIEWS)"

str_top-floorplan: str_top-synth
	@$(STAGE) $(STR_TOP_WORK)/floorplan.stamp $(STR_TOP_FLOORPLAN_IN) -- $(MAKE) --no-print-directory run-str_top-floorplan

str_top-place: str_top-floorplan
	@$(STAGE) $(STR_TOP_WORK)/place.stamp $(STR_TOP_PLACE_IN) -- $(MAKE) --no-print-directory run-str_top-place

str_top-cts: str_top-place
	@$(STAGE) $(STR_TOP_WORK)/cts.stamp $(STR_TOP_CTS_IN) -- $(MAKE) --no-print-directory run-str_top-cts

str_top-grt: str_top-cts
	@$(STAGE) $(STR_TOP_WORK)/grt.stamp $(STR_TOP_GRT_IN) -- $(MAKE) --no-print-directory run-str_top-grt

str_top-route: str_top-grt
	@$(STAGE) $(STR_TOP_WORK)/route.stamp $(STR_TOP_ROUTE_IN) -- $(MAKE) --no-print-directory run-str_top-route

str_top: str_top-route
	@$(STAGE) $(STR_TOP_WORK)/final.stamp $(STR_TOP_FINAL_IN) -- $(MAKE) --no-print-directory run-str_top-final

# The whole sign-off run on the final top, into build/signoff/str_top
str_top-signoff: str_top
	@$(STAGE) $(STR_TOP_WORK)/signoff.stamp $(STR_TOP_SIGNOFF_IN) -- taskset -c $(STR_TOP_CPUS) signoff run signoff/str_top.toml

.PHONY: run-str_top-synth run-str_top-floorplan run-str_top-place run-str_top-cts run-str_top-grt \
	run-str_top-route run-str_top-final
run-str_top-synth:
	$(STR_TOP_ORFS) clean_synth
	$(STR_TOP_ORFS) do-yosys-canonicalize
	$(STR_TOP_ORFS) do-yosys
	$(STR_TOP_ORFS) do-1_synth
	awk '/cells$$/ {print "str_top cells:", $$1; exit}' $(STR_TOP_WORK)/reports/ihp-sg13g2/str_top/base/synth_stat.txt

run-str_top-floorplan:
	$(STR_TOP_ORFS) clean_floorplan
	$(STR_TOP_ORFS) do-floorplan

run-str_top-place:
	$(STR_TOP_ORFS) clean_place
	$(STR_TOP_ORFS) do-place

run-str_top-cts:
	$(STR_TOP_ORFS) clean_cts
	$(STR_TOP_ORFS) do-cts

run-str_top-grt:
	$(STR_TOP_ORFS) clean_route
	$(STR_TOP_ORFS) do-grt

run-str_top-route:
	$(STR_TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

run-str_top-final:
	$(STR_TOP_ORFS) clean_finish
	$(STR_TOP_ORFS) do-finish
	$(STR_TOP_ORFS) do-gds

# Placed timing at the slow corner in each mode
str_top-timing: str_top-place
	for mode in wide narrow shift; do \
		MODE=$$mode DATABASE=$(STR_TOP_RESULTS)/3_place.odb LANE_VIEWS=$(STR_TOP_LANE_VIEWS) PROJECT_ROOT=$(CURDIR) \
			$(STR_TOP_OPENROAD) flow/str_top/placed_timing.tcl > $(STR_TOP_WORK)/placed_timing_$$mode.log || exit 1; \
		grep "^placed" $(STR_TOP_WORK)/placed_timing_$$mode.log; \
	done

# Constraints and exceptions of every mode on the synthesized netlist
# Without the lane's abstract the lane paths are judged against the stand-in
str_top-early: str_top-synth
	signoff run signoff/str_top.toml --early $(STR_TOP_RESULTS)/1_2_yosys.v \
		$(if $(filter $(STR_TOP_STANDIN),$(STR_TOP_LANE_VIEWS)),-D lane=build/str_top/lane_standin)

str_top-clean:
	rm -rf $(STR_TOP_WORK)

# Pictures of the placed and the routed top
str_top-picture: str_top-place
	mkdir -p $(STR_TOP_WORK)/pictures
	DESIGN_DB=$(STR_TOP_RESULTS)/3_place.odb BOXES=$(STR_TOP_WORK)/pictures/placed.boxes \
		$(STR_TOP_OPENROAD) flow/common/picture.tcl > /dev/null
	klayout -zz -rd boxes=$(STR_TOP_WORK)/pictures/placed.boxes -rd image=$(STR_TOP_WORK)/pictures/placed.png \
		-rd width=900 -r flow/common/picture.py

str_top-routed-picture: str_top
	mkdir -p $(STR_TOP_WORK)/pictures
	DESIGN_DB=$(STR_TOP_RESULTS)/6_final.odb BOXES=$(STR_TOP_WORK)/pictures/routed.boxes \
		$(STR_TOP_OPENROAD) flow/common/picture.tcl > /dev/null
	klayout -zz -rd boxes=$(STR_TOP_WORK)/pictures/routed.boxes -rd image=$(STR_TOP_WORK)/pictures/routed.png \
		-rd width=900 -r flow/common/picture.py
