# ORFS settings shared by every level on IHP SG13G2
# A level's config.mk sets PROJECT_ROOT and SRAM_MACROS before including this file.

export PLATFORM = ihp-sg13g2
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common

# Runs must repeat exactly, so the thread count is pinned
export NUM_CORES = 8

# Tools from the ORFS install
export OPENROAD_EXE = $(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad
export OPENSTA_EXE = $(FLOW_HOME)/../tools/install/OpenROAD/bin/sta
export YOSYS_EXE = $(FLOW_HOME)/../tools/install/yosys/bin/yosys

# Libraries
# The flow times against the views that sign-off reads: the cells' Liberty of
# the flow platform (0.1.3), and the SRAMs' from the kit, whose figures equal
# the platform's copies (which the tools can't parse at one max_capacitance).
# Synthesis maps against the slow corner, where the design is closed.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# Synthesis
# ABC_AREA selects the script that maps for delay on this kit. ABC's buffers
# are removed at the floorplan, and cells are counted without them.
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export POST_SYNTH_TCL = $(FLOW_COMMON)/post_synth.tcl

# Wire parasitics for every stage's estimates, from the extraction rules
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/wire_rc.tcl

# Floorplan
export MAKE_TRACKS = $(FLOW_COMMON)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_COMMON)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export TIE_SEPARATION = 10
export POST_PDN_TCL = $(FLOW_COMMON)/post_pdn.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# Clock tree
# The kit's fanout limit of 8 binds the tree as well.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
# Hold repaired to 0.08 ns before routing still missed by up to 0.063 ns at
# the fast corner once extracted, so the flow keeps 0.15 ns.
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.0

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/global_route.tcl

# Finishing
# Decap cells placed after routing break spacing on this kit.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
