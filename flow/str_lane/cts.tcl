# Lane clock tree hook

# Early SRAM clocks
# The SRAM inputs ask for up to 1.2 ns of hold at the slow corner against about
# 0.4 ns of clock-to-output. So each macro's clock pin is moved up its own
# branch of the tree until it sees the clock about 0.40 ns before the mean
# register does, inside the lane's 0.6 ns skew budget. The read paths, which
# bind, gain the same time, and the write paths have several ns to spare.
set advance 0.40
estimate_parasitics -placement

set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
}
set goal [expr {$total / $count - $advance}]

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm A_CLK]
    set pin_name "[$inst getName]/A_CLK"
    set before [get_property [get_pins $pin_name] arrival_max_rise]
    set net [$clock_pin getNet]
    while {1} {
        set driver [clock_driver $net]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
        if {[get_property [get_pins "[$driver getName]/A"] arrival_max_rise] <= $goal} {
            break
        }
    }
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    puts [format "SRAM clock %s: %.3f ns before, %.3f ns now on %s, registers' mean %.3f ns" \
        [$inst getName] $before [get_property [get_pins $pin_name] arrival_max_rise] [$net getName] [expr {$goal + $advance}]]
}

source $::env(FLOW_COMMON)/post_cts.tcl
