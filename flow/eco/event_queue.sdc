# The patched event queue alone, synthesized as the top is, for the ECO's new cones
create_clock -name clk_dsp -period 8.680556 [get_ports clk]
