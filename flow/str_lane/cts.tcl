# Lane clock tree hook

estimate_parasitics -placement

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_input {inst} {
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
        set input [$inst findITerm A]
    }
    return $input
}

# Branch balance
# The tree builder balances gated branches against the free one coarsely. On a
# lane tree built with the extraction's clock wire, the FFT engine's registers
# still saw the clock 0.43 ns before the free ones. A branch is the set of
# registers behind one clock gate, or behind none, and its root is the highest
# tree cell that drives that branch alone. Delay cells go in ahead of each root
# until the branch's mean arrival meets the latest branch's.
set branch_of {}
set branches_below {}
set chain_of {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    set cells {}
    set branch free
    set net [$iterm getNet]
    while {[set driver [clock_driver $net]] ne ""} {
        lappend cells $driver
        if {$branch eq "free" && [$driver findITerm GCLK] ne "NULL"} {
            set branch [$driver getName]
        }
        set input [clock_input $driver]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    dict lappend branch_of $branch [get_full_name $pin]
    foreach cell $cells {
        dict set branches_below [$cell getName] $branch 1
    }
    dict set chain_of [get_full_name $pin] [lmap cell $cells {$cell getName}]
}

set roots {}
dict for {branch pins} $branch_of {
    foreach pin $pins {
        set root ""
        foreach cell [dict get $chain_of $pin] {
            if {[dict size [dict get $branches_below $cell]] > 1} {
                break
            }
            set root $cell
        }
        if {$root eq ""} {
            error "$pin shares its clock net with another branch"
        }
        dict set roots $branch $root 1
    }
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

set latest 0.0
dict for {branch pins} $branch_of {
    set latest [expr {max($latest, [mean_arrival $pins])}]
}

# Delay cells with their delay at the slow corner, largest first. A cell goes
# in only where it overshoots the gap by at most 0.04 ns, and each new cell is
# placed on its root and legalized with the repairs.
set block [ord::get_db_block]
set delay_cells {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd1_1 0.28 sg13g2_buf_2 0.10}
dict for {branch pins} $branch_of {
    set before [mean_arrival $pins]
    set added {}
    foreach {master step} $delay_cells {
        while {$latest - [mean_arrival $pins] > $step - 0.04} {
            foreach root [dict keys [dict get $roots $branch]] {
                set input [clock_input [$block findInst $root]]
                set box [[$input getInst] getBBox]
                set name "${root}_delay_[llength $added]"
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
                $inst setLocation [$box xMin] [$box yMin]
                $inst setPlacementStatus PLACED
                set feed [$input getNet]
                set output [odb::dbNet_create $block ${name}_out]
                $output setSigType CLOCK
                $input disconnect
                $input connect $output
                [$inst findITerm A] connect $feed
                [$inst findITerm X] connect $output
            }
            lappend added $master
            estimate_parasitics -placement
        }
    }
    puts [format "Clock branch %s: %d registers below %s, mean %.3f ns before, %.3f ns now, latest branch %.3f ns (%s)" \
        $branch [llength $pins] [join [dict keys [dict get $roots $branch]] ,] $before [mean_arrival $pins] $latest \
        [join $added " "]]
}

# Early SRAM clocks
# Each macro's clock pin is moved up its own branch of the tree until it sees
# the clock about 0.20 ns before the mean register. The lead counts in the
# lane's 0.6 ns skew, so it is what is left after the registers' spread and a
# margin. It buys the same 0.20 ns of hold on every SRAM input (which ask up to
# 1.05 ns at the slow corner against 0.4 ns of clock-to-output), and the read
# paths, which bind, gain the same time.
set advance 0.20

set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
}
set goal [expr {$total / $count - $advance}]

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

# Reset into the clock gates
# Each gate's enable takes rst_n, so that the gate stays open in reset, and
# the gates see the clock about 1.6 ns before the registers do. Through the
# reset's buffer tree, which reaches every flop, that path missed setup at the
# gates by up to 0.30 ns at sign-off. So each enable's rst_n input gets a
# buffer of its own on the port net.
set block [ord::get_db_block]
set reset_net [[$block findBTerm rst_n] getNet]

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc from_reset_port {net reset_net} {
    while {$net ne $reset_net} {
        set driver [driver_iterm $net]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}

set reset_buffers 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set logic [[driver_iterm [[$gate findITerm GATE] getNet]] getInst]
    foreach input [$logic getITerms] {
        if {![$input isInputSignal] || ![from_reset_port [$input getNet] $reset_net]} {
            continue
        }
        set name "reset_gate_buf_$reset_buffers"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
        set box [$logic getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_out]
        $input disconnect
        $input connect $output
        [$buffer findITerm A] connect $reset_net
        [$buffer findITerm X] connect $output
        puts "Reset for [$gate getName]: [$logic getName]/[[$input getMTerm] getName] from $name on the port net"
        incr reset_buffers
    }
}
if {$reset_buffers < 4} {
    error "found rst_n at $reset_buffers clock gate enables, expected at least 4"
}

# Enable wires to the clock gates
# The enable logic sits by its registers, up to 1 mm from its gate, and a
# weak gate drove that wire with 2.4 ns of slew, which alone cost the FFT
# engine's gate 1.9 ns. A strong buffer beside the logic drives the wire.
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set enable [[$gate findITerm GATE] getNet]
    set logic [[driver_iterm $enable] getInst]
    set from [$logic getBBox]
    set to [$gate getBBox]
    set distance [expr {(abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])) / double([$block getDbUnitsPerMicron])}]
    if {$distance < 50} {
        continue
    }
    set name "[$gate getName]_enable_buf"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    $buffer setLocation [$from xMin] [$from yMin]
    $buffer setPlacementStatus PLACED
    set output [driver_iterm $enable]
    set feed [odb::dbNet_create $block ${name}_in]
    $output disconnect
    $output connect $feed
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $enable
    puts [format "Enable of %s: %s is %.0f um away, buffered by %s" [$gate getName] [$logic getName] $distance $name]
}
global_connect
estimate_parasitics -placement

source $::env(FLOW_COMMON)/post_cts.tcl
