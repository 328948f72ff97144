include = "signoff/str_top.limits.toml"
name = "str_top_eco"
design = "designs/str_top_eco.json"
patience = 4

[vars]
top = "build/eco/flow/results/ihp-sg13g2/str_top/eco"
release = "build/str_top/results/ihp-sg13g2/str_top/base"
lane = "build/str_lane/results/ihp-sg13g2/str_lane/base"

[files]
synth = "build/eco/synth/1_2_yosys.v"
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

# Release 1.1 is an ECO on release 1.0's routed top. Only new and resized cells are placed,
# around the locked release.
[frozen]
start = "$release/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO removes no released cell, so nothing is excepted (trial route eco_01, cells_removed 0)"

# ECO bounds, set from the budget and the trial route of run eco_01 before the first
# whole sign-off run: 103 new flops with 95 tie cells, the copied queue cones, 11 term
# gates, 13 clock leaves, buffers, and two released gates sized up in place.
[[goal]]
figure = "cells_added"
max = 950

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

# Nets routed again: taken a second time, before the whole run of eco_03, from the trial
# route of the whole global route after the edits (recorded in clean_01, 6_1_fill.odb
# SHA-1 8652b344). The first bound, 200, came from eco_01's trial, which had left the new
# nets without wires, so it counted only released nets (164, with a fifth of room). Every
# route of the patch counts each new net, so the bound is
#   the patched netlist's new nets, exactly                       890
#   + released nets whose wires the trial changed, 358 (1,248 by
#     sign-off's figure less the 890 new; 29 of them with a new
#     pin), with a fifth of room: 358 x 1.2 = 429.6                430
#                                                                 1,320
[[goal]]
figure = "nets_rerouted"
max = 1320

# The event word lies on the merge's worst paths: no worse than release 1.0's +0.240 ns
[[goal]]
figure = "setup_slack_wide_slow_1p08V_125C_ns"
min = 0.240

# Report FIFO
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Window and FFT banks inside the lanes
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "str_lane"
lef = "$lane/str_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/str_lane_slow.lib", typical = "$lane/str_lane_typ.lib", fast = "$lane/str_lane_fast.lib" }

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
