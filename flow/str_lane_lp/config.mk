# str_lane of release 1.2: release 1.0's lane flow with clock gates from synthesis
include $(dir $(lastword $(MAKEFILE_LIST)))../str_lane/config.mk

export LANE_LP_FLOW = $(PROJECT_ROOT)/flow/str_lane_lp

# Synthesis
# A group of at least CLOCK_GATE_MIN_REGISTERS registers on one clock and one
# enable takes a clock gate in place of its feedback multiplexers.
export SYNTH_SCRIPT = $(LANE_LP_FLOW)/synth.tcl
export CLOCK_GATE_MIN_REGISTERS ?= 8

# Floorplan
# The boundary's cells come from release 1.0's routed lane (LANE_BOUNDARY,
# written by boundary_capture.tcl) and are fixed once the macros are placed,
# since the macro placer refuses fixed cells. The flow's own port buffers are
# not wanted.
export POST_MACRO_PLACE_TCL = $(LANE_LP_FLOW)/boundary.tcl
export DONT_BUFFER_PORTS = 1

# Placement
export PRE_GLOBAL_PLACE_TCL = $(LANE_LP_FLOW)/freeze.tcl
export POST_GLOBAL_PLACE_TCL = $(LANE_LP_FLOW)/scan.tcl

# Clock tree and repair
# Release 1.0's tree was built of sg13g2_buf_16 alone, a leaf driving three to
# eight flops with half their clock power again. Here buffers come no larger
# than sg13g2_buf_8, with the root as released, and no dummy loads. These
# arguments replace CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE, so they repeat them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
    -sink_clustering_size $(CTS_CLUSTER_SIZE) -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -dont_use_dummy_load
export POST_CTS_TCL = $(LANE_LP_FLOW)/cts.tcl

# Routing
# Diodes after detailed routing come from antenna_eco.tcl, a step of its own.
export PRE_GLOBAL_ROUTE_TCL = $(LANE_LP_FLOW)/global_route.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
