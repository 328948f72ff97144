# str_top on ORFS, lanes as hardened blocks
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export TOP_FLOW = $(PROJECT_ROOT)/flow/str_top
export DESIGN_NAME = str_top
export DESIGN_NICKNAME = str_top
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist

include $(PROJECT_ROOT)/flow/common/ihp.mk

# Lane views: the lane flow's abstract once it exists, else the stand-in from the planned outline
LANE_ABSTRACT = $(PROJECT_ROOT)/build/str_lane/results/ihp-sg13g2/str_lane/base
LANE_STANDIN = $(PROJECT_ROOT)/build/str_top/lane_standin
export LANE_VIEWS ?= $(if $(wildcard $(LANE_ABSTRACT)/str_lane.lef),$(LANE_ABSTRACT),$(LANE_STANDIN))
export ADDITIONAL_LEFS += $(LANE_VIEWS)/str_lane.lef
export ADDITIONAL_LIBS += $(LANE_VIEWS)/str_lane_slow.lib
export SLOW_LIB_FILES += $(LANE_VIEWS)/str_lane_slow.lib
export FAST_LIB_FILES += $(LANE_VIEWS)/str_lane_fast.lib
export TYP_LIB_FILES += $(LANE_VIEWS)/str_lane_typ.lib
# The stand-in views have no layout, so the GDS then leaves the lanes empty
ifneq ($(wildcard $(LANE_VIEWS)/6_final.gds),)
export ADDITIONAL_GDS += $(LANE_VIEWS)/6_final.gds
else
export GDS_ALLOW_EMPTY = str_lane
endif

# Sources
# The lane is read from its Liberty as a black box, so of its RTL only the package is needed.
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/lane/str_lane_pkg.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(TOP_FLOW)/flow.sdc
export FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 8680

# Floorplan
# The outline follows the lane's: two columns around a 300 um spine, a 230 um strip in the
# north, 40 um between the lane rows, 25 um of edge beside and 29 um below the lanes.
# floorplan.tcl places the lanes from these figures and checks every channel. The lane's
# abstract blocks every layer up to TopMetal1, so the top routes only in the spine, the
# strip and the channels. With a 150 um spine about 600 nets crossed the tap level against
# some 420 vertical tracks, and above the FIFO a 180 um strip left 35 um for the port logic
# and the FIFO's pins (run top_03).
LANE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(LANE_VIEWS)/str_lane.lef 2>/dev/null)
LANE_WIDTH = $(or $(word 1,$(LANE_SIZE)),2060.16)
LANE_HEIGHT = $(or $(word 2,$(LANE_SIZE)),990.36)
DIE_WIDTH := $(shell awk 'BEGIN {printf "%.2f", int((2 * $(LANE_WIDTH) + 300 + 2 * 25) / 0.48 + 0.5) * 0.48}')
DIE_HEIGHT := $(shell awk 'BEGIN {printf "%.2f", int((2 * $(LANE_HEIGHT) + 40 + 230 + 29) / 0.42 + 0.5) * 0.42}')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 5.28 7.56 $(shell awk 'BEGIN {printf "%.2f", $(DIE_WIDTH) - 5.28}') $(shell awk 'BEGIN {printf "%.2f", $(DIE_HEIGHT) - 7.56}')
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
# Every macro is placed by script. The macro placer still runs and must then find room
# for the cells, which the stock 40 um halos around the lanes would leave none of.
export MACRO_PLACE_HALO = 1 1
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/channels.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export MAX_ROUTING_LAYER = TopMetal1

# Scan
# Flops become scan flops before the grid is built, and chains are stitched once placed
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/placed.tcl

# Placement
# The strip and spine are mostly empty, so a low density keeps the port logic near its pins
export PLACE_DENSITY = 0.45
# Repair buffers inside a region join its group ahead of legalization
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/region_members.tcl
# Setup repair on the legal placement, then the checks
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl

# Repair margins
# Repair at global routing left seven merge outputs at up to 401 fF against the 300 fF
# limit and four pins 1.5% over the slew limit once routed and extracted (run top_05).
export CAP_MARGIN = 40
export SLEW_MARGIN = 20

# Clock tree
# Our own trunk feeds the lanes, and the tree builder grows only the top's own trees
# below it. The insertion is then balanced to the lanes and repair runs on the real
# port budgets.
export PRE_CTS_TCL = $(TOP_FLOW)/clock_trunk.tcl
export POST_CTS_TCL = $(TOP_FLOW)/clock_balance.tcl
# With the tree built, scan_mode selects the clocks ahead of the port budgets' reference
# pins, where the flow's metric reports never end.
export SKIP_REPORT_METRICS = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
