# str_top: synthesis, floorplan and placement with the lanes as hardened blocks

STR_TOP_WORK = $(CURDIR)/build/str_top
STR_TOP_RESULTS = $(STR_TOP_WORK)/results/ihp-sg13g2/str_top/base
STR_TOP_STANDIN = $(STR_TOP_WORK)/lane_standin
STR_TOP_LANE_ABSTRACT = $(CURDIR)/build/str_lane/results/ihp-sg13g2/str_lane/base
STR_TOP_LANE_VIEWS = $(if $(wildcard $(STR_TOP_LANE_ABSTRACT)/str_lane.lef),$(STR_TOP_LANE_ABSTRACT),$(STR_TOP_STANDIN))
STR_TOP_THREADS ?= 4
STR_TOP_CPUS ?= 8-11
STR_TOP_ORFS = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL taskset -c $(STR_TOP_CPUS) make --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/str_top/config.mk WORK_HOME=$(STR_TOP_WORK) \
	PROJECT_ROOT=$(CURDIR) NUM_CORES=$(STR_TOP_THREADS) LANE_VIEWS=$(STR_TOP_LANE_VIEWS)
STR_TOP_OPENROAD = taskset -c $(STR_TOP_CPUS) openroad -exit -no_init -threads $(STR_TOP_THREADS)

.PHONY: str_top-standin str_top-synth str_top-floorplan str_top-place str_top-timing \
	str_top-early str_top-picture str_top-clean

# Stand-in lane views from the lane's outline, used until the lane flow has written its abstract
STR_TOP_LANE_OUTLINE = $(shell awk '$$2 == "DIE_AREA" {print "--width", $$6, "--height", $$7}' flow/str_lane/config.mk)

str_top-standin:
	python3 flow/str_top/lane_abstract.py $(STR_TOP_LANE_OUTLINE) --out $(STR_TOP_STANDIN)

str_top-synth: str_top-standin
	$(STR_TOP_ORFS) synth
	awk '/cells$$/ {print "str_top cells:", $$1; exit}' $(STR_TOP_WORK)/reports/ihp-sg13g2/str_top/base/synth_stat.txt

str_top-floorplan: str_top-synth
	$(STR_TOP_ORFS) floorplan

str_top-place: str_top-floorplan
	$(STR_TOP_ORFS) place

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

# Picture of the placed top
str_top-picture: str_top-place
	mkdir -p $(STR_TOP_WORK)/pictures
	DESIGN_DB=$(STR_TOP_RESULTS)/3_place.odb BOXES=$(STR_TOP_WORK)/pictures/placed.boxes \
		$(STR_TOP_OPENROAD) flow/common/picture.tcl > /dev/null
	klayout -zz -rd boxes=$(STR_TOP_WORK)/pictures/placed.boxes -rd image=$(STR_TOP_WORK)/pictures/placed.png \
		-rd width=900 -r flow/common/picture.py
