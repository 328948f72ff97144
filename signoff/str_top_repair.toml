include = "signoff/str_top.limits.toml"
name = "str_top_repair"
design = "designs/str_top_repair.json"
patience = 4

# Release 1.3 is an ECO on release 1.1's routed top, whose mode control is repaired, over
# the lane implemented again from the repaired RTL
[vars]
top = "build/repair/top/results/ihp-sg13g2/str_top/repair"
release = "build/eco/flow/results/ihp-sg13g2/str_top/eco"
lane = "build/str_lane_repair/results/ihp-sg13g2/str_lane/base"
lane_signoff = "build/signoff/str_lane_repair"

[files]
synth = "build/repair/synth/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

[[mode]]
name = "wide"
sdc = ["constraints/str_top_wide.sdc"]

[[mode]]
name = "narrow"
sdc = ["constraints/str_top_narrow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/str_top_shift.sdc"]

# Mode select, clk_sys, on the report bus's budget
[[timing.port]]
name = ["sys_narrow", "sys_smp_narrow"]
modes = ["wide", "narrow"]
input_ns = [0.2, 9.0]

[[timing.port]]
name = ["sys_narrow_ack"]
modes = ["wide", "narrow"]
output_ns = [0.2, 9.0]

# Scan shift, every data port on scan_clk
[[timing.port]]
name = ["smp_*", "rpt_ready", "sys_narrow", "sys_smp_narrow", "scan_in*"]
modes = ["shift"]
input_ns = [0.3, 10.0]

[[timing.port]]
name = ["rpt_valid", "rpt_data*", "sys_narrow_ack", "scan_out*"]
modes = ["shift"]
output_ns = [0.2, 10.0]

# Only new cells are placed, around the locked release. The released cells of mode
# control's next-state logic that the ECO leaves without a load are removed.
[frozen]
start = "$release/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_3669_", "_3670_", "_3671_", "_3672_", "_3750_", "_3761_", "_6336_"]
reason = "the ECO removes the seven released gates of mode control's next-state logic that its rebuilt cones leave without a load (build/repair/logs/cones.log)"

# ECO bounds, set from the released mode control before the first trial. Synthesized
# alone, str_mode_control has 16 flops and 33 other cells, so its whole next-state logic
# can come new: 33 cells, with room for the buffers and hold cells that the repair may
# add, at most 100 cells added and 50 removed, none resized or moved.
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 50

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Nets routed again: the new nets (at most one for each new cell, 100) and the released
# nets whose wires a whole global route after the edits changes, which release 1.1's ECO
# put at 0.4 for each new net; 300 leaves room for the router's neighbours.
[[goal]]
figure = "nets_rerouted"
max = 400

# No worse than release 1.0's +0.240 ns, as for release 1.1
[[goal]]
figure = "setup_slack_wide_slow_1p08V_125C_ns"
min = 0.240

# Report FIFO
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Window and FFT banks inside the lanes
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The lane of release 1.3, judged by its own whole run
[[macro]]
name = "str_lane"
lef = "$lane/str_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/str_lane_slow.lib", typical = "$lane/str_lane_typ.lib", fast = "$lane/str_lane_fast.lib" }
report = "$lane_signoff/report.json"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_sys_n", "rst_dsp_n"]
modes = ["wide", "narrow"]
reason = "asynchronous resets from the SoC, released by a reset synchronizer in each clock domain; rst_dsp_n also reaches clk_sys as a level through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_sys_n", "rst_dsp_n"]
modes = ["shift"]
reason = "in test mode every reset synchronizer is bypassed and the tester holds both resets high while shifting"

# Scan inputs outside shift
[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["wide", "narrow"]
reason = "chain inputs carry nothing while scan_en is low, and the lanes take them on their own scan flops"

[[crossing]]
scheme = "reset"
from = ["u_mode_control.hold_sample_side*"]
modes = ["wide", "narrow"]
reason = "mode control holds the sample side in reset while clk_dsp may change, through the clk_dsp reset synchronizer"

# Report FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_report_fifo.write_gray*"]
stages = 3
reason = "write pointer in Gray code, pairs of words, into clk_sys"

[[crossing]]
scheme = "synchroniser"
from = ["u_report_fifo.read_gray*"]
reason = "read pointer in Gray code, pairs of words, into clk_dsp"

# Mode control and the sample side
[[crossing]]
scheme = "synchroniser"
from = ["u_mode_control.change_request*", "u_mode_control.input_open*"]
reason = "mode-control levels into clk_dsp: refuse starts, open the sample input"

[[crossing]]
scheme = "synchroniser"
from = ["u_slot_table.input_closed*"]
reason = "the sample side's closed-and-idle level into clk_sys"

[[crossing]]
scheme = "synchroniser"
from = ["u_mode_control.select_narrow*"]
reason = "requested source into the clk_w and clk_n domains of the clock switch"

# Clock switch
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.enable_wide*", "u_clock_switch.enable_narrow*"]
reason = "each source's enable is seen by the other source and by mode control before anything changes"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the top's registers at the floorplan and the two top chains are stitched after placement"

# The kit's extra rules are left out, as a release run does above 10,000 cells
[decks]
extra_rules = false
