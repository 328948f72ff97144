# str_lane on ORFS
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export LANE_FLOW = $(PROJECT_ROOT)/flow/str_lane
export DESIGN_NAME = str_lane
export DESIGN_NICKNAME = str_lane
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist

include $(PROJECT_ROOT)/flow/common/ihp.mk

# Sources
# The file list is the one in the design description, so the flow and the
# testbench read the same RTL.
DESIGN_JSON ?= $(PROJECT_ROOT)/designs/str_lane.json
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE = $(LANE_FLOW)/flow.sdc
export FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 8680

# Floorplan
# Core of 2,208.48 x 1,069.74 um (283 rows), sized for 52% after routing as
# the run records derive it. Its margins (10.08 um at the sides, 11.34 um
# below, 11.76 um above) put the core, the rows and the middle of the pin edge,
# where clk_dsp is, on the track grid.
export DIE_AREA = 0 0 2228.64 1092.84
export CORE_AREA = 10.08 11.34 2218.56 1081.08
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export TAPCELL_TCL = $(LANE_FLOW)/rows.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
export IO_CONSTRAINTS = $(LANE_FLOW)/pins.tcl
export MAX_ROUTING_LAYER = Metal5

# Placement
# Scan chains are stitched once the cells have their places.
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/scan.tcl
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW)/place.tcl

# Clock tree and repair
export POST_CTS_TCL = $(LANE_FLOW)/cts.tcl
