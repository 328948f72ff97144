include = "signoff/str_top.limits.toml"
name = "str_top_count"
design = "designs/str_top_count.json"
patience = 4

# Release 1.4 keeps release 1.3's routed top whole, over the lane implemented again from
# the patched RTL
[vars]
top = "build/count/top/results/ihp-sg13g2/str_top/count"
release = "build/repair/top/results/ihp-sg13g2/str_top/repair"
lane = "build/str_lane_count/results/ihp-sg13g2/str_lane/base"
lane_signoff = "build/signoff/str_lane_count"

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

# The top's own cells, wires and boundary are release 1.3's. Only the lane's views and GDS
# are new. The start is release 1.3's final DEF, which the flow writes with its database,
# because signoff refuses a start database equal to the final one as the final layout itself.
[frozen]
start = "$release/6_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
    "TopMetal1", "TopVia2", "TopMetal2"]

# Set before the first trial of release 1.4: no cell of the top added, removed, resized or
# moved, and no net routed again. Setup no worse than release 1.0's +0.240 ns, as for
# releases 1.1 and 1.3.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "setup_slack_wide_slow_1p08V_125C_ns"
min = 0.240

# Report FIFO
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Window and FFT banks inside the lanes
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The lane of release 1.4, judged by its own whole run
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
