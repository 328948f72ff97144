# Release 1.2: the lane implemented again for power, from the same RTL, under release 1.1's top

# Every stage runs when the content of its inputs changes, as release 1.0's lane does. The
# boundary's cells, read from release 1.0's routed lane, stand in release_boundary.tcl, so
# that the flow runs through placement without release 1.0's lane (CI), and make
# lane-lp-boundary writes the file again from that lane and fails if it differs.
LANE_LP := $(BUILD)/str_lane_lp
LANE_LP_RESULTS ?= $(LANE_LP)/results/ihp-sg13g2/str_lane/base
LANE_LP_SIGNOFF ?= $(BUILD)/signoff/str_lane_lp
LANE_LP_JSON := designs/str_lane_lp.json
LANE_LP_BOUNDARY := flow/str_lane_lp/release_boundary.tcl
LANE_LP_TOP_METAL := flow/str_lane_lp/top_port_metal.txt
LANE_LP_ORFS := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL taskset -c $(FLOW_CPUS) make --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/str_lane_lp/config.mk WORK_HOME=$(CURDIR)/$(LANE_LP) \
    DESIGN_JSON=$(CURDIR)/$(LANE_LP_JSON) LANE_BOUNDARY=$(CURDIR)/$(LANE_LP_BOUNDARY) \
    LANE_TOP_METAL=$(CURDIR)/$(LANE_LP_TOP_METAL) $(LANE_LP_ORFS_EXTRA)

# Another lane built by this flow (release 1.3) adds its own settings here
LANE_LP_ORFS_EXTRA ?=
LANE_LP_CONFIG := flow/str_lane_lp/config.mk flow/str_lane_lp/synth.tcl $(LANE_CONFIG)
LANE_LP_SYNTH_IN = $(LANE_LP_CONFIG) $(LANE_SDC) $(LANE_LP_JSON) $(call design_files,$(LANE_LP_JSON))
LANE_LP_FLOORPLAN_IN = $(LANE_LP)/synth.stamp $(LANE_LP_BOUNDARY) flow/str_lane_lp/boundary.tcl \
    $(filter-out $(LANE)/synth.stamp,$(LANE_FLOORPLAN_IN))
LANE_LP_PLACE_IN = $(LANE_LP)/floorplan.stamp flow/common/scan.tcl flow/str_lane_lp/freeze.tcl \
    flow/str_lane_lp/scan.tcl flow/str_lane/place.tcl
LANE_LP_CTS_IN = $(LANE_LP)/place.stamp flow/common/post_cts.tcl flow/str_lane_lp/cts.tcl
LANE_LP_GRT_IN = $(LANE_LP)/cts.stamp flow/common/global_route.tcl flow/common/hold_fast.tcl \
    flow/str_lane_lp/global_route.tcl flow/str_lane_lp/antennas.tcl
LANE_LP_ROUTE_IN = $(LANE_LP)/grt.stamp flow/str_lane_lp/antenna_eco.tcl $(LANE_LP_TOP_METAL)
LANE_LP_FINAL_IN = $(LANE_LP)/route.stamp

.PHONY: lane-lp-boundary lane-lp-top-metal lane-lp-synth lane-lp-floorplan lane-lp-place lane-lp-cts lane-lp-grt lane-lp-route lane-lp
lane-lp-boundary: lane
	mkdir -p $(LANE_LP)
	RELEASE_DB=$(LANE_RESULTS)/6_final.odb LANE_BOUNDARY=$(LANE_LP)/release_boundary.tcl LIBS="$(SLOW_LIBS)" \
	    $(OPENROAD) flow/str_lane_lp/boundary_capture.tcl > $(LANE_LP)/boundary.log
	diff $(LANE_LP_BOUNDARY) $(LANE_LP)/release_boundary.tcl
	@echo "lane-lp-boundary: $(LANE_LP_BOUNDARY) is release 1.0's lane boundary"

# The top's metal on each lane input, which the lane's antenna step adds, is read from release
# 1.1's top and stands in top_port_metal.txt, so the lane needs no top to be built. make
# lane-lp-top-metal writes it again and fails if it differs.
lane-lp-top-metal:
	@$(LP_TOP_ODB_CHECK)
	mkdir -p $(LANE_LP)
	TOP_DB=$(LP_TOP_ODB) OUTPUT=$(LANE_LP)/top_port_metal.txt $(OPENROAD) flow/str_lane_lp/top_port_metal.tcl \
	    > $(LANE_LP)/top_port_metal.log
	diff $(LANE_LP_TOP_METAL) $(LANE_LP)/top_port_metal.txt
	@echo "lane-lp-top-metal: $(LANE_LP_TOP_METAL) is release 1.1's top"

lane-lp-synth:
	@$(STAGE) $(LANE_LP)/synth.stamp $(LANE_LP_SYNTH_IN) -- $(MAKE) --no-print-directory run-lane-lp-synth

lane-lp-floorplan: lane-lp-synth
	@$(STAGE) $(LANE_LP)/floorplan.stamp $(LANE_LP_FLOORPLAN_IN) -- $(MAKE) --no-print-directory run-lane-lp-floorplan

lane-lp-place: lane-lp-floorplan
	@$(STAGE) $(LANE_LP)/place.stamp $(LANE_LP_PLACE_IN) -- $(MAKE) --no-print-directory run-lane-lp-place

lane-lp-cts: lane-lp-place
	@$(STAGE) $(LANE_LP)/cts.stamp $(LANE_LP_CTS_IN) -- $(MAKE) --no-print-directory run-lane-lp-cts

lane-lp-grt: lane-lp-cts
	@$(STAGE) $(LANE_LP)/grt.stamp $(LANE_LP_GRT_IN) -- $(MAKE) --no-print-directory run-lane-lp-grt

lane-lp-route: lane-lp-grt
	@$(STAGE) $(LANE_LP)/route.stamp $(LANE_LP_ROUTE_IN) -- $(MAKE) --no-print-directory run-lane-lp-route

lane-lp: lane-lp-route
	@$(STAGE) $(LANE_LP)/final.stamp $(LANE_LP_FINAL_IN) -- $(MAKE) --no-print-directory run-lane-lp-final

.PHONY: run-lane-lp-synth run-lane-lp-floorplan run-lane-lp-place run-lane-lp-cts \
    run-lane-lp-grt run-lane-lp-route run-lane-lp-final
run-lane-lp-synth:
	$(LANE_LP_ORFS) clean_synth
	$(LANE_LP_ORFS) do-yosys-canonicalize
	$(LANE_LP_ORFS) do-yosys
	$(LANE_LP_ORFS) do-1_synth

run-lane-lp-floorplan:
	$(LANE_LP_ORFS) clean_floorplan
	$(LANE_LP_ORFS) do-floorplan

run-lane-lp-place:
	$(LANE_LP_ORFS) clean_place
	$(LANE_LP_ORFS) do-place

run-lane-lp-cts:
	$(LANE_LP_ORFS) clean_cts
	$(LANE_LP_ORFS) do-cts

run-lane-lp-grt:
	$(LANE_LP_ORFS) clean_route
	$(LANE_LP_ORFS) do-grt
	$(LANE_LP_ORFS) CORNERS=fast RUN_SCRIPT=$(CURDIR)/flow/common/hold_fast.tcl RUN_LOG_NAME_STEM=5_1_hold_fast run
	grep -q '^hold at the fast corner after repair' $(LANE_LP)/logs/ihp-sg13g2/str_lane/base/5_1_hold_fast.log

run-lane-lp-route:
	$(LANE_LP_ORFS) do-5_2_route
	$(LANE_LP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/str_lane_lp/antenna_eco.tcl RUN_LOG_NAME_STEM=5_2_antenna_eco run
	grep -q '^Antennas: .* no violation left' $(LANE_LP)/logs/ihp-sg13g2/str_lane/base/5_2_antenna_eco.log
	$(LANE_LP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

run-lane-lp-final:
	$(LANE_LP_ORFS) clean_finish
	$(LANE_LP_ORFS) do-finish
	$(LANE_LP_ORFS) do-gds

# Views for the top, one session a corner, from the routed lane
.PHONY: lane-lp-abstract run-lane-lp-abstract
lane-lp-abstract: lane-lp
	@$(STAGE) $(LANE_LP)/abstract.stamp $(LANE_LP)/final.stamp -- $(MAKE) --no-print-directory run-lane-lp-abstract

run-lane-lp-abstract:
	for corner in slow fast typ; do \
	    $(LANE_LP_ORFS) ABSTRACT_SOURCE=6_final CORNERS=$$corner do-generate_abstract; \
	done

# The boundary's cells against release 1.0's, on the placed, clocked or final lane (LANE_LP_STAGE)
LANE_LP_STAGE ?= 6_final
.PHONY: lane-lp-boundary-check lane-lp-boundary-check-bad
lane-lp-boundary-check:
	LANE_BOUNDARY=$(LANE_LP_BOUNDARY) DESIGN_DB=$(LANE_LP_RESULTS)/$(LANE_LP_STAGE).odb \
	    $(OPENROAD) flow/str_lane_lp/boundary_check.tcl

# Release 1.0's placed lane, whose port registers and hold delays are not yet where routing left
# them, must fail
lane-lp-boundary-check-bad:
	if LANE_BOUNDARY=$(LANE_LP_BOUNDARY) DESIGN_DB=$(LANE_RESULTS)/3_place.odb \
	    $(OPENROAD) flow/str_lane_lp/boundary_check.tcl > $(LANE_LP)/boundary_check_bad.log; then \
	    echo "lane-lp-boundary-check-bad: release 1.0's placed lane passed"; exit 1; fi
	grep -m 3 '^miss' $(LANE_LP)/boundary_check_bad.log
	tail -1 $(LANE_LP)/boundary_check_bad.log

# Power estimate before routing, on the released workload's activity, against release 1.0's lane at
# the same stage (LANE_LP_STAGE: 3_place or 4_cts)
TYP_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
POWER_ESTIMATE = MODE_SDC=constraints/str_lane_wide.sdc FLOW_COMMON=flow/common LIBS="$(TYP_LIBS)" \
    ACTIVITY=$(BUILD)/signoff/str_lane/activity/activity.tcl $(OPENROAD) flow/str_lane_lp/power_estimate.tcl

.PHONY: lane-lp-power-estimate
lane-lp-power-estimate:
	mkdir -p $(LANE_LP)/power
	DESIGN_DB=$(LANE_RESULTS)/$(LANE_LP_STAGE).odb $(POWER_ESTIMATE) > $(LANE_LP)/power/release_$(LANE_LP_STAGE).log
	DESIGN_DB=$(LANE_LP_RESULTS)/$(LANE_LP_STAGE).odb $(POWER_ESTIMATE) > $(LANE_LP)/power/lane_$(LANE_LP_STAGE).log
	grep -h '^estimate:' $(LANE_LP)/power/release_$(LANE_LP_STAGE).log $(LANE_LP)/power/lane_$(LANE_LP_STAGE).log

# Placed timing, the floorplan and scan check, and the early sign-off of the placed lane
.PHONY: lane-lp-check lane-lp-early lane-lp-signoff
lane-lp-check: lane-lp-place
	env DESIGN_DB=$(LANE_LP_RESULTS)/3_place.odb FLOW_CONFIG=flow/str_lane_lp/config.mk \
	    $(OPENROAD) scripts/check_floorplan.tcl

lane-lp-early: lane-lp-place
	signoff run signoff/str_lane_lp.toml --early $(LANE_LP_RESULTS)/3_place.odb --out $(BUILD)/signoff/str_lane_lp.early

# The lane's whole sign-off run, into build/signoff/str_lane_lp
lane-lp-signoff: lane-lp
	taskset -c $(FLOW_CPUS) signoff run signoff/str_lane_lp.toml

lane-lp-utilization:
	$(MAKE) --no-print-directory lane-utilization LANE_DB=$(LANE_LP_RESULTS)/6_final.odb

# Trial, outside the flow: release 1.0's wires on every net between boundary cells and ports,
# laid on a copy of the routed lane, which then runs to its views. ROUTER_NETS names port nets
# left to the router (ROUTES_TRIAL names the trial). The views and arcs checks report on it in
# build/checks_lp/ROUTES_TRIAL; the target fails only if a step or check cannot run.
ROUTES_TRIAL ?= routes_trial
ROUTER_NETS ?=
LANE_LP_TRIAL = $(BUILD)/str_lane_lp_$(ROUTES_TRIAL)
LANE_LP_TRIAL_RESULTS = $(LANE_LP_TRIAL)/results/ihp-sg13g2/str_lane/base
LANE_LP_TRIAL_CHECKS = $(BUILD)/checks_lp/$(ROUTES_TRIAL)
LANE_LP_TRIAL_ORFS = $(subst WORK_HOME=$(CURDIR)/$(LANE_LP),WORK_HOME=$(CURDIR)/$(LANE_LP_TRIAL),$(LANE_LP_ORFS))

.PHONY: lane-lp-routes-trial
lane-lp-routes-trial: lane-lp
	rm -rf $(LANE_LP_TRIAL) $(LANE_LP_TRIAL_CHECKS)
	cp -a $(LANE_LP) $(LANE_LP_TRIAL)
	$(LANE_LP_TRIAL_ORFS) RELEASED_DEF=$(abspath $(LANE_RESULTS))/6_final.def ROUTER_NETS='$(ROUTER_NETS)' \
	    RUN_SCRIPT=$(CURDIR)/flow/str_lane_lp/boundary_routes.tcl RUN_LOG_NAME_STEM=5_2_boundary_routes run
	grep -q '^Boundary routes: every copied net carries' $(LANE_LP_TRIAL)/logs/ihp-sg13g2/str_lane/base/5_2_boundary_routes.log
	$(LANE_LP_TRIAL_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(LANE_LP_TRIAL_ORFS) clean_finish
	$(LANE_LP_TRIAL_ORFS) do-finish
	for corner in slow fast typ; do \
	    $(LANE_LP_TRIAL_ORFS) ABSTRACT_SOURCE=6_final CORNERS=$$corner do-generate_abstract; \
	done
	mkdir -p $(LANE_LP_TRIAL_CHECKS)
	tclsh scripts/boundary/lane_views.tcl $(LANE_RESULTS) $(LANE_LP_TRIAL_RESULTS) > $(LANE_LP_TRIAL_CHECKS)/lane_views.log 2>&1 || true
	tail -1 $(LANE_LP_TRIAL_CHECKS)/lane_views.log \
	    | grep -E '^lane_views: LEF identical, [0-9]+ of [0-9]+ pin capacitance figures beyond their bound$$'
	$(ARCS_COMPARE) --new $(LANE_LP_TRIAL_RESULTS) --slacks $(LANE_LP_ARCS) > $(LANE_LP_TRIAL_CHECKS)/compare.txt 2>&1 || true
	tail -1 $(LANE_LP_TRIAL_CHECKS)/compare.txt | grep -E '^lane_lp_arcs: [0-9]+ of [0-9]+ pins at a corner beyond their bound; ' \
	    | cut -c1-120

# What make signoff runs for release 1.2: the lane to GDS with its views and sign-off run beside
# releases 1.0 and 1.1, then after release 1.1 the boundary checks against release 1.0's lane and
# release 1.1's flat timing, and the top with the new lane
LP_LANE_SIGNOFF_STEPS = lane-lp-boundary lane-lp-abstract lane-lp-check lane-lp-signoff lane-lp-boundary-check \
    lane-lp-utilization
LP_SIGNOFF_STEPS = lane-lp-top-metal lane-lp-views lane-lp-arcs lane-lp-clock-tree $(LP_TOP_SIGNOFF_STEPS)
