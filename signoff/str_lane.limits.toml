# Lane partition limits, from the Ventotene-STR specification
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clk_dsp is 115.2 MHz from clk_w in wide mode and 28.8 MHz from clk_n in narrow mode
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

# scan_clk reaches the lane on its clk_dsp port in shift mode
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline at RTL freeze: the lane core sized for 52% routed utilization
[[goal]]
figure = "die_area_um2"
max = 2436000
