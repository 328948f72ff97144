# Lane power estimate before routing, on the released workload's activity
# Register and port pins take the activity that sign-off measured on release
# 1.0's lane, where their names match. A register behind a clock gate that
# synthesis added is clocked only in the cycles its enable is high, so its
# clock pin takes the clock's rate times the enable's duty, which the tool
# propagates to the gate's enable from the register outputs. Wires come from
# placement. The same script on release 1.0's database at the same stage gives
# the scale to sign-off's figure. The gate's tree takes the same rate.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DESIGN_DB)
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $::env(MODE_SDC)
source $::env(FLOW_COMMON)/wire_rc.tcl
estimate_parasitics -placement
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
namespace eval ::so {}
source $::env(ACTIVITY)

# Gates added by synthesis and their registers
set block [ord::get_db_block]
set clock_rate [expr {2.0 / [get_property [get_clocks clk_dsp] period] * 1e9}]
set rtl_gates {u_fft.u_clock_gate.u_cell u_gate_front.u_cell u_gate_slot0.u_cell u_gate_slot1.u_cell}
set gated 0
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [$inst getName] in $rtl_gates} {
        continue
    }
    set enable [get_pins [$inst getName]/GATE]
    set duty [lindex [get_property $enable activity] 1]
    set rate [expr {$clock_rate * $duty}]
    sta::set_power_pin_activity [get_pins [$inst getName]/GCLK] $rate 0.5
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[[$load getMaster] isSequential]} {
                sta::set_power_pin_activity [get_pins [$load getName]/[[$iterm getMTerm] getName]] $rate 0.5
                incr gated
            } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} [[$load getMaster] getName]]
                && [[$load getFirstOutput] getNet] ne "NULL"} {
                foreach pin [get_pins -of_objects [get_cells [$load getName]]] {
                    sta::set_power_pin_activity $pin $rate 0.5
                }
                lappend nets [[$load getFirstOutput] getNet]
            }
        }
    }
    incr gates
}
puts [format "estimate: %d added gates, %d registers behind them" $gates $gated]

# Totals by group, as sign-off splits them
set scene [sta::cmd_scene]
report_power
set total 0.0
foreach inst [get_cells *] {
    set total [expr {$total + [lindex [sta::instance_power $inst $scene] 3]}]
}
puts [format "estimate: lane power %.3f mW" [expr {$total * 1e3}]]
