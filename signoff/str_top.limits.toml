# Block top limits, from the Ventotene-STR specification
kind = "block"
kit = "ihp-sg13g2"
cells = 22000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = ["clk_w"]
modes = ["wide", "narrow", "shift"]
period_ns = 8.680556
uncertainty_ns = [0.05, 0.260417]

[[timing.clock]]
name = ["clk_n"]
modes = ["wide", "narrow", "shift"]
period_ns = 34.722222
uncertainty_ns = [0.05, 1.041667]

[[timing.clock]]
name = ["clk_dsp"]
modes = ["wide"]
period_ns = 8.680556
uncertainty_ns = [0.05, 0.260417]

[[timing.clock]]
name = ["clk_dsp"]
modes = ["narrow"]
period_ns = 34.722222
uncertainty_ns = [0.05, 1.041667]

[[timing.clock]]
name = ["clk_sys"]
modes = ["wide", "narrow", "shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Sample bus, clk_dsp
[[timing.port]]
name = ["smp_*"]
modes = ["wide"]
input_ns = [0.3, 3.5]

[[timing.port]]
name = ["smp_*"]
modes = ["narrow"]
input_ns = [0.3, 13.9]

# Report bus, clk_sys; ready takes the report outputs' minimum
[[timing.port]]
name = ["rpt_data*", "rpt_valid"]
modes = ["wide", "narrow"]
output_ns = [0.2, 9.0]

[[timing.port]]
name = ["rpt_ready"]
modes = ["wide", "narrow"]
input_ns = [0.2, 9.0]

# Baseband controller's port cells
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_loop_cycles"
max = 23000

# Outline at RTL freeze: four lanes at 52% utilization, plain channels of at
# most 50 um, the spine and the north strip
[[goal]]
figure = "die_area_um2"
max = 11945000
