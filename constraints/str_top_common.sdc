# Top boundary, derates and crossings, shared by the modes

# Controller's port cells
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets, against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set sample_ports [get_ports {smp_valid smp_data[*]}]
set sys_inputs [get_ports {rpt_ready sys_narrow sys_smp_narrow}]
set sys_outputs [get_ports {rpt_valid rpt_data[*] sys_narrow_ack}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {$mode ne "shift"} {
    # Sample bus, clk_dsp
    set dsp [at_mean_arrival clk_dsp]
    set_input_delay {*}$dsp -max $sample_max $sample_ports
    set_input_delay {*}$dsp -min 0.3 $sample_ports

    # Report bus and mode select, clk_sys
    set sys [at_mean_arrival clk_sys]
    set_input_delay {*}$sys -max 9.0 $sys_inputs
    set_input_delay {*}$sys -min 0.2 $sys_inputs
    set_output_delay {*}$sys -max 9.0 $sys_outputs
    set_output_delay {*}$sys -min 0.2 $sys_outputs

    # Scan ports carry nothing while scan_en is low, so outside shift they are
    # bounded like asynchronous ports, without a hold check
    set_max_delay 8.0 -ignore_clock_latency -from $scan_inputs
    set_false_path -hold -from $scan_inputs
    set_max_delay 8.0 -ignore_clock_latency -to $scan_outputs
    set_false_path -hold -to $scan_outputs

    # Chain 16 runs from the clk_dsp registers through the switch's clk_w and then its clk_n
    # synchronizers. Outside shift those two hops join asynchronous clocks (the first only
    # in narrow mode) and carry nothing, so they are bounded like crossings. The synthesized
    # netlist has no scan pins yet.
    set scan_hops [get_pins -quiet {u_clock_switch.u_other_n.stage[0]*/SCD}]
    if {$mode eq "narrow"} {
        lappend scan_hops {*}[get_pins -quiet {u_clock_switch.u_other_w.stage[0]*/SCD}]
    }
    if {[llength $scan_hops]} {
        set_max_delay 8.0 -ignore_clock_latency -to $scan_hops
        set_false_path -hold -to $scan_hops
    }
} else {
    # Every data port shifts on scan_clk, with a quarter of its period outside
    set scan [at_mean_arrival scan_clk]
    set shift_inputs [concat $sample_ports $sys_inputs $scan_inputs]
    set shift_outputs [concat $sys_outputs $scan_outputs]
    set_input_delay {*}$scan -max 10.0 $shift_inputs
    set_input_delay {*}$scan -min 0.3 $shift_inputs
    set_output_delay {*}$scan -max 10.0 $shift_outputs
    set_output_delay {*}$scan -min 0.2 $shift_outputs
}

# Resets
# rst_sys_n and rst_dsp_n are asynchronous. Outside test mode they reach only the reset
# synchronizers and the rst_dsp_n level synchronizer, and in test mode they drive the
# reset pins directly. Release is timed for recovery and removal behind the synchronizers.
set reset_ports [get_ports {rst_sys_n rst_dsp_n}]
set_max_delay 8.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Crossings
# Every level that changes clock (Gray pointer bits, mode-control levels, switch enables
# and the sample side's status) enters the first stage of a synchronizer, so only its
# delay is bounded. 8 ns keeps the Gray bits within one clk_dsp period of each other.
# In shift both ends run on scan_clk, but the flops then take their scan input, so
# these D pins carry nothing there either.
set synchronizer_inputs [get_pins {*.stage[0]*/D}]
set_max_delay 8.0 -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

# The clk_dsp reset synchronizer also takes mode control's clk_sys hold on the sample side
# as a raw reset, bounded the same way
set sample_reset [get_pins {u_reset_control.u_sample_reset.stage*/RESET_B}]
set_max_delay 8.0 -ignore_clock_latency -to $sample_reset
set_false_path -hold -to $sample_reset
