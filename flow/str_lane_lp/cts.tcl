# Release 1.2 lane clock tree hook

estimate_parasitics -placement

# Clock root at the boundary
# The cells that the tree puts on the clk_dsp port net take release 1.0's
# names, masters and places, so the pin's load and the trunk below it stay
# as the frozen top was closed against.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set file [open $::env(LANE_BOUNDARY)]
foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "fanout" && [lindex $line 1] eq "clk_dsp"} {
        set released [lindex $line 2]
    }
}
close $file
set root_cells {}
foreach iterm [[[$block findBTerm clk_dsp] getNet] getITerms] {
    lappend root_cells [$iterm getInst]
}
if {[llength $root_cells] != [llength $released]} {
    error "the tree put [llength $root_cells] cells on clk_dsp, release 1.0 has [llength $released]"
}
set root_cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_cells]
# An untouchable cell refuses its supply connections, so they are made first
global_connect
set released [lsort -index 0 $released]
foreach inst $root_cells record $released {
    lassign $record name master x y orient
    if {[$inst getName] ne $name} {
        set other [$block findInst $name]
        if {$other ne "NULL"} {
            $other rename "[$other getName]_tree"
        }
        puts "Clock root: [$inst getName] renamed $name"
        $inst rename $name
    }
    if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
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
# A branch is the set of registers behind one clock gate, or behind none, and
# its root is the highest tree cell that drives that branch alone. Every branch
# is brought to the arrival that release 1.0's port registers saw (the
# boundary file's clock target, slow corner, wires from placement), because
# the port registers' arrival shows one for one in the lane's timing views and
# the frozen top was closed against those. The free branch, which holds the
# port registers, is set first: the tree builder's delay buffers below its
# root are taken out while it is late, and delay cells go in after its root
# while it is early. A gated branch that is late takes its gate's clock from
# higher up the tree, so the gate sits one level ahead of its registers, and
# one that is early gets delay cells ahead of its root. The RTL's four gates
# go before the gates that synthesis added, which sit behind three of them.
set file [open $::env(LANE_BOUNDARY)]
set released_port_clock {}
foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "clock_target"} {
        set ::target [lindex $line 1]
    } elseif {[lindex $line 0] eq "port_clock"} {
        dict set released_port_clock [lindex $line 1] [lindex $line 2]
    }
}
close $file
set tolerance 0.03
set rtl_gates {u_fft.u_clock_gate.u_cell u_gate_front.u_cell u_gate_slot0.u_cell u_gate_slot1.u_cell}

proc branch_map {} {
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
    return [list $branch_of $roots]
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Tree cells left without a sink
# Moving a gate's or an SRAM's clock pin up the tree, and a port register to another net,
# leaves the buffers that served it alone with nothing to drive. They are taken out, with
# any chain above them that then drives nothing either.
proc remove_dead_tree_cells {} {
    set block [ord::get_db_block]
    set removed 0
    while {1} {
        set dead {}
        foreach inst [$block getInsts] {
            if {[$inst isDoNotTouch] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                continue
            }
            set net [[$inst getFirstOutput] getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [load_count $net] == 0
                && [llength [$net getBTerms]] == 0} {
                lappend dead $inst $net
            }
        }
        if {[llength $dead] == 0} {
            break
        }
        foreach {inst net} $dead {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    estimate_parasitics -placement
    return $removed
}

# A delay cell ahead of a cell's clock input, or after a boundary cell, which
# keeps its input
proc add_delay {root_inst master name} {
    set block [ord::get_db_block]
    set box [$root_inst getBBox]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    if {[$root_inst isDoNotTouch]} {
        set feed [[$root_inst getFirstOutput] getNet]
        foreach load [$feed getITerms] {
            if {[$load isInputSignal]} {
                $load disconnect
                $load connect $output
            }
        }
    } else {
        set input [clock_input $root_inst]
        set feed [$input getNet]
        $input disconnect
        $input connect $output
    }
    [$inst findITerm A] connect $feed
    [$inst findITerm X] connect $output
    estimate_parasitics -placement
}

# Delay cells with their delay at the slow corner, largest first. A cell goes
# in only where it overshoots the gap by at most 0.04 ns, and each new cell is
# placed on its root and legalized with the repairs.
set ::delay_cells {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd1_1 0.28 sg13g2_buf_2 0.10}
proc delay_branch {branch pins roots} {
    set block [ord::get_db_block]
    set added {}
    set branch_roots [dict keys [dict get $roots $branch]]
    foreach {master step} $::delay_cells {
        while {$::target - [mean_arrival $pins] > $step - 0.04} {
            if {![llength $added]} {
                set branch_roots [live_roots $branch $pins $branch_roots]
            }
            set before [mean_arrival $pins]
            foreach root $branch_roots {
                add_delay [$block findInst $root] $master "${root}_delay_[llength $added]"
            }
            lappend added $master
            if {[mean_arrival $pins] <= $before} {
                error "Clock branch $branch: a delay cell at $branch_roots moves none of its registers"
            }
        }
    }
    return $added
}

# The roots come from the tree as it was at the start of the pass. A late branch whose
# gate has moved up past its root and is then early takes its delay ahead of the gate.
proc live_roots {branch pins roots} {
    if {$branch eq "free"} {
        return $roots
    }
    foreach root $roots {
        set live 0
        foreach pin $pins {
            set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
            while {!$live && [set driver [clock_driver $net]] ne ""} {
                set live [expr {[$driver getName] eq $root}]
                set input [clock_input $driver]
                if {$input eq "NULL"} {
                    break
                }
                set net [$input getNet]
            }
        }
        if {!$live} {
            puts "Clock branch $branch: root $root no longer clocks it, delay goes ahead of the gate"
            return [list $branch]
        }
    }
    return $roots
}

# The gate's clock input moves up the tree, one buffer at a time, until it is
# early by the branch's lateness, but never onto the port net or onto a net
# that already drives eight pins
proc raise_gate {gate lateness} {
    set input [$gate findITerm CLK]
    set goal [expr {[get_property [get_pins [$gate getName]/CLK] arrival_max_rise] - $lateness}]
    set net [$input getNet]
    set best $net
    while {[set driver [clock_driver $net]] ne ""} {
        if {[$driver isDoNotTouch] || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
        if {[load_count $net] >= 8} {
            break
        }
        set best $net
        if {[get_property [get_pins [$driver getName]/A] arrival_max_rise] <= $goal} {
            break
        }
    }
    if {$best ne [$input getNet]} {
        $input disconnect
        $input connect $best
        estimate_parasitics -placement
    }
    return [$best getName]
}

# Free branch
lassign [branch_map] branch_of roots
set port_pins [lsearch -all -inline -glob [dict get $branch_of free] u_ports.*]
set free_root [$block findInst [lindex [dict keys [dict get $roots free]] 0]]
set removed 0
while {[mean_arrival $port_pins] > $::target + $tolerance} {
    set net [[$free_root getFirstOutput] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set next [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match delaybuf_* [$next getName]]} {
        break
    }
    # The delay buffer drops out and its loads take its input net
    set after [[$next getFirstOutput] getNet]
    foreach iterm [$after getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    odb::dbInst_destroy $next
    odb::dbNet_destroy $after
    incr removed
    estimate_parasitics -placement
}
set added [delay_branch free $port_pins $roots]
puts [format "Clock branch free: port registers' mean %.3f ns against %.3f ns, %d delay buffers taken out, added %s" \
    [mean_arrival $port_pins] $::target $removed $added]

# Gated branches, the RTL's gates first
foreach pass {rtl added} {
    lassign [branch_map] branch_of roots
    dict for {branch pins} $branch_of {
        if {$branch eq "free" || ($pass eq "rtl") != ($branch in $rtl_gates)} {
            continue
        }
        set before [mean_arrival $pins]
        set tap ""
        if {$before > $::target + $tolerance} {
            set tap [raise_gate [$block findInst $branch] [expr {$before - $::target}]]
        }
        set added [delay_branch $branch $pins $roots]
        puts [format "Clock branch %s: %d registers, mean %.3f ns before, %.3f ns now%s%s" $branch [llength $pins] \
            $before [mean_arrival $pins] [expr {$tap ne "" ? ", gate clocked from $tap" : ""}] \
            [expr {[llength $added] ? ", added $added" : ""}]]
    }
}

# Early SRAM clocks
# Each macro's clock pin is moved up its own branch of the tree until it sees
# the clock about 0.20 ns before the registers' target. The lead counts in the
# lane's 0.6 ns skew, so it is what is left after the registers' spread and a
# margin. It buys the same 0.20 ns of hold on every SRAM input (which ask up to
# 1.05 ns at the slow corner against 0.4 ns of clock-to-output), and the read
# paths, which bind, gain the same time.
set advance 0.20

set goal [expr {$::target - $advance}]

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

puts "Clock tree: [remove_dead_tree_cells] cells without a sink taken out after the gates and SRAMs moved"

# Port registers' clock
# Each port register's arrival shows one for one in the lane's timing views,
# so each is brought back to its own released arrival: it takes its clock
# from whichever net of the free branch within 120 um, with room below the
# fanout limit of eight, puts it nearest that arrival. The estimate moves the
# register's own wire along with it.
set free_nets {}
set nets [list [[$free_root getFirstOutput] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend free_nets $net
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$load getMaster] getName]]} {
            lappend nets [[$load getFirstOutput] getNet]
        }
    }
}
set micron [$block getDbUnitsPerMicron]
set moved 0
foreach pass {1 2 3} {
    # Arrivals are read once a pass, and the wires estimated again after it
    set driver_arrival {}
    set load_left {}
    foreach net $free_nets {
        set driver [clock_driver $net]
        dict set driver_arrival $net [get_property [get_pins [$driver getName]/X] arrival_max_rise]
        dict set load_left $net [expr {8 - [load_count $net]}]
    }
    set pass_moves 0
    foreach pin $port_pins {
        set name [string range $pin 0 [string last / $pin]-1]
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        set current [$iterm getNet]
        set arrival [get_property [get_pins $pin] arrival_max_rise]
        set wanted [dict get $released_port_clock $name]
        set best_error [expr {abs($arrival - $wanted)}]
        if {$best_error <= 0.010 || ![dict exists $driver_arrival $current]} {
            continue
        }
        set wire [expr {$arrival - [dict get $driver_arrival $current]}]
        set best $current
        set box [[$iterm getInst] getBBox]
        dict for {net driven} $driver_arrival {
            if {$net eq $current || [dict get $load_left $net] <= 0} {
                continue
            }
            set place [[clock_driver $net] getBBox]
            if {abs([$place xMin] - [$box xMin]) + abs([$place yMin] - [$box yMin]) > 120 * $micron} {
                continue
            }
            set error [expr {abs($driven + $wire - $wanted)}]
            if {$error < $best_error - 0.005} {
                set best $net
                set best_error $error
            }
        }
        if {$best ne $current} {
            $iterm disconnect
            $iterm connect $best
            dict incr load_left $best -1
            dict incr load_left $current
            incr pass_moves
        }
    }
    estimate_parasitics -placement
    incr moved $pass_moves
}
puts "Port registers: $moved clock connections moved"
puts "Clock tree: [remove_dead_tree_cells] cells without a sink taken out after the port registers moved"

# Port registers against release 1.0's
lassign [branch_map] branch_of roots
set worst 0.0
set worst_pin ""
foreach pin $port_pins {
    set name [string range $pin 0 [string last / $pin]-1]
    set change [expr {[get_property [get_pins $pin] arrival_max_rise] - [dict get $released_port_clock $name]}]
    if {abs($change) > abs($worst)} {
        set worst $change
        set worst_pin $name
    }
}
set all {}
dict for {branch pins} $branch_of {
    lappend all {*}$pins
}
set arrivals [lsort -real [lmap pin $all {get_property [get_pins $pin] arrival_max_rise}]]
puts [format "Clock tree: registers from %.3f to %.3f ns, port registers' largest change from release 1.0 %+.3f ns (%s)" \
    [lindex $arrivals 0] [lindex $arrivals end] $worst $worst_pin]

# Reset into the RTL clock gates
# Each gate's enable takes rst_n through its own buffer on the port net, which
# the boundary fixed at the floorplan with release 1.0's place.
set block [ord::get_db_block]

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set reset_buffers 0
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
    if {[string match reset_gate_buf_* [[$iterm getInst] getName]]} {
        incr reset_buffers
    }
}
if {$reset_buffers != 4} {
    error "found $reset_buffers reset buffers of the RTL clock gates on rst_n, expected 4"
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
