# Flow constraints: wide mode with scan_en and scan_mode left free, and clk_w stopped
# on the switch output
set test_inputs_free 1
set stop_at_switch_output 1
source $::env(PROJECT_ROOT)/constraints/str_top_wide.sdc

# The flow's checks want a launch clock at every input. The asynchronous and test inputs
# get clk_dsp with no delay, and their set_max_delay bounds still decide their paths.
set_input_delay 0 -clock clk_dsp [get_ports {rst_sys_n rst_dsp_n scan_mode scan_en scan_in[*]}]

# Sample bus hold
# The sample budget counts from the block's mean clock arrival. Flat, that mean sits on the
# lanes' registers, which the top sees only as views, so the capture registers come about
# 0.13 ns later against it than the top alone shows, and in shift the scan clock's port
# buffer costs another 0.09 ns. The flow only times wide mode, so it repairs the bus against
# a minimum 0.25 ns below the budget.
set_input_delay {*}$dsp -min 0.05 $sample_ports
