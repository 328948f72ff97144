# Lane synthesis with clock gates

# ORFS's synthesis runs unchanged, with clock gates inserted just before flip-flop
# mapping. yosys -import skips a command that already exists, so this procedure
# stands in for dfflibmap throughout the stock script.
proc dfflibmap {args} {
    gate_registers
    yosys dfflibmap {*}$args
}

proc gate_registers {} {
    set rtl_gates [tee -q -s result.string select -list t:sg13g2_slgcp_1]

    # Port registers keep their clock, and so do the launch and capture
    # registers of the resampler's one-cycle loop and of the FFT's bank-to-bank
    # stages, which would otherwise sit under gates of their own. Their enables
    # become multiplexers here, since clockgate takes whole modules only.
    select -set kept {*/u_ports.*} \
        {*/u_resampler.phase*} {*/u_resampler.carry*} {*/u_resampler.offset*} {*/u_resampler.head*} \
        {*/u_resampler.running*} {*/u_resampler.points_left*} {*/u_resampler.count*} \
        {*/u_resampler.in_flight*} {*/u_resampler.tail*} {*/u_resampler.read_last*} \
        {*/u_fft.bank_*} {*/u_fft.held_*} {*/u_fft.operand_*} {*/u_fft.pending_*} {*/u_fft.even_point*} \
        {*/u_fft.capture*}
    tee -q -o $::env(REPORTS_DIR)/clock_gate_kept.txt select -list @kept
    dffunmap -ce-only @kept
    clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_REGISTERS)

    # Test enable
    # Each new gate's SCE takes scan_en, as the RTL's gates do, so shift clocks every flop.
    set count 0
    foreach gate [tee -q -s result.string select -list t:sg13g2_slgcp_1] {
        if {$gate in $rtl_gates} {
            continue
        }
        set cell [lindex [split $gate /] 1]
        connect -port $cell SCE scan_en $::env(DESIGN_NAME)
        incr count
    }
    log "clock gates inserted: $count"
}

source $::env(SCRIPTS_DIR)/synth.tcl
