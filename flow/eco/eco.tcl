# Release 1.1 ECO on the released top: new registers and cones, placement around the
# locked release, clock leaves, scan, repair and routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 0_release.odb 0_release.sdc
source $::env(FASTROUTE_TCL)
source $::env(FLOW_COMMON)/global_route.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc odb_name {name} {
    string map {[ \\[ ] \\]} $name
}

# Released objects, written as in the Verilog netlist
proc released_net {name} {
    set net [$::block findNet [odb_name $name]]
    if {$net eq "NULL"} {
        set net [$::block findNet $name]
    }
    if {$net eq "NULL"} {
        error "released net $name not found"
    }
    return $net
}

proc released_inst {name} {
    set inst [$::block findInst [odb_name $name]]
    if {$inst eq "NULL"} {
        error "released instance $name not found"
    }
    return $inst
}

# Fill goes until the end. Global routing runs once, after every edit, over every net:
# incremental global routing (-start_incremental before the edits, -end_incremental
# after them) gave 108,914, 108,925 and 108,966 guides from one placement at eight
# threads, where a whole global route repeated byte for byte.
remove_fillers
set released_nets [get_nets *]

# The ECO's own objects
set new_insts {}
set touched_nets {}
set new_loads [dict create]
set anchors [dict create]

proc new_inst {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master [odb_name $name]]
    if {$inst eq "NULL"} {
        error "cannot create $name"
    }
    lappend ::new_insts $inst
    return $inst
}

proc net_of {reference} {
    lassign [split $reference :] kind
    set name [string range $reference [expr {[string length $kind] + 1}] end]
    switch $kind {
        released { return [released_net $name] }
        new { set odb [odb_name $name] }
        register { set odb [odb_name [regsub {\$_.*$} $name {}]] }
        default { error "bad net reference $reference" }
    }
    set net [$::block findNet $odb]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $odb]
    }
    return $net
}

proc attach {inst pin reference} {
    set net [net_of $reference]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    $iterm connect $net
    lappend ::touched_nets $net
    if {[string match released:* $reference] && [$iterm isInputSignal]} {
        dict lappend ::new_loads [$net getName] $iterm
        dict set ::anchors $inst $net
    }
}

proc eco_cell {name master connections} {
    set inst [new_inst $name $master]
    foreach {pin reference} $connections {
        attach $inst $pin $reference
    }
}

set new_registers {}
proc eco_register {name d reset} {
    set inst [new_inst $name sg13g2_sdfrbpq_1]
    attach $inst D $d
    attach $inst Q register:$name
    if {$reset eq "tie"} {
        set tie [new_inst "${name}_tie" sg13g2_tiehi]
        set net [odb::dbNet_create $::block "eco_tie_net_[llength $::new_insts]"]
        [$tie findITerm L_HI] connect $net
        [$inst findITerm RESET_B] connect $net
        lappend ::touched_nets $net
    } else {
        set net [[[released_inst $reset] findITerm RESET_B] getNet]
        [$inst findITerm RESET_B] connect $net
        lappend ::touched_nets $net
        dict lappend ::new_loads [$net getName] [$inst findITerm RESET_B]
    }
    lappend ::new_registers $inst
}

# A changed register: its released D or the enable and a field bit
set term_gates {}
proc eco_term {name d enable field} {
    set register [released_inst $name]
    set gate [new_inst "eco_term_[llength $::new_insts]" sg13g2_a21o_1]
    lappend ::term_gates [list $gate $register]
    attach $gate A1 $enable
    attach $gate A2 $field
    attach $gate B1 released:$d
    set out [odb::dbNet_create $::block [odb_name "eco_term_net_[llength $::new_insts]"]]
    [$gate findITerm X] connect $out
    set old [[$register findITerm D] getNet]
    [$register findITerm D] disconnect
    [$register findITerm D] connect $out
    lappend ::touched_nets $out $old
}

# Cones
source $::env(ECO_CONES)
puts "eco: [llength $new_insts] instances, [llength $new_registers] registers after the cones"

# Released nets keep one new load each: a buffer takes the rest
dict for {name iterms} $new_loads {
    if {[llength $iterms] < 2} {
        continue
    }
    puts "eco: [llength $iterms] new loads on $name"
    set net [$block findNet $name]
    set buffer [new_inst "eco_load_[llength $new_insts]" sg13g2_buf_2]
    set out [odb::dbNet_create $block "eco_load_net_[llength $new_insts]"]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    lappend touched_nets $out
    dict set anchors $buffer $net
    foreach iterm $iterms {
        dict unset anchors [$iterm getInst]
    }
}

# Placement
# A new cell starts at the mean of the placed pins it connects to, found over a few rounds
# for cells that connect only to each other, and is legalized around the locked release.
proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

puts "eco: placing"
# Cells far from any released pin start at the middle of the released queue.
set xs 0
set ys 0
set count 0
foreach inst [$block getInsts] {
    if {[string match $::env(ECO_ANCHOR)* [$inst getName]]} {
        lassign [inst_center $inst] x y
        incr xs $x
        incr ys $y
        incr count
    }
}
if {!$count} {
    error "no released instance matches $::env(ECO_ANCHOR)"
}
set anchor [list [expr {$xs / $count}] [expr {$ys / $count}]]
set where [dict create]
foreach inst $new_insts {
    dict set where $inst $anchor
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_insts {
        set xs 0
        set ys 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            if {[$net getITermCount] > 12} {
                continue
            }
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} {
                    continue
                }
                if {[dict exists $where $peer]} {
                    set at [dict get $where $peer]
                } elseif {[$peer isPlaced]} {
                    set at [inst_center $peer]
                } else {
                    continue
                }
                incr xs [lindex $at 0]
                incr ys [lindex $at 1]
                incr count
            }
        }
        if {$count} {
            dict set where $inst [list [expr {$xs / $count}] [expr {$ys / $count}]]
        }
    }
}
foreach inst $new_insts {
    $inst setLocation {*}[dict get $where $inst]
}

# A changed register's term gate sits at the register, since its released last gate
# is on the merge's worst paths. The other new cells are spread by the global placer.
foreach pair $term_gates {
    lassign $pair gate register
    set box [$register getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus LOCKED
}

# A cell that takes a released net sits beside that net's driver, so the released net
# grows by one short branch and the long wire is the cell's own output.
dict for {inst net} $anchors {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set box [[$driver getInst] getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus LOCKED
    if {[lsearch -exact [lmap pair $term_gates {lindex $pair 0}] $inst] < 0} {
        lappend term_gates [list $inst [$driver getInst]]
    }
}

puts "eco: placed"
set released_insts {}
set released_places [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $where $inst] && [$inst isPlaced]} {
        lappend released_insts $inst
        dict set released_places $inst [$inst getLocation]
    }
}
proc lock_release {status} {
    foreach inst $::released_insts {
        if {[$inst getPlacementStatus] ne "FIRM" || $status ne "LOCKED"} {
            $inst setPlacementStatus $status
        }
    }
}

# The other new cells stay in a fence in the spine just above the merge region,
# where the release leaves most rows free, between the slot table and word_data.
lassign $::env(ECO_FENCE) x0 y0 x1 y1
set dbu [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block eco_fence]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
set fence [odb::dbGroup_create $region eco_fence]
# Fence order: each new register follows the new cells of its fan-in cone, in the
# order the cones were copied. Cells that feed only released registers come last.
set gates [lmap pair $term_gates {lindex $pair 0}]
set fenced [dict create]
set index 0
foreach inst $new_insts {
    if {[lsearch -exact $gates $inst] < 0} {
        dict set fenced $inst $index
    }
    incr index
}

proc fanin_cone {inst} {
    set cone {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set peer [$driver getInst]
        if {[dict exists $::fenced $peer] && ![dict exists $::ordered $peer] && [lsearch -exact $::new_registers $peer] < 0} {
            dict set ::ordered $peer 1
            set cone [concat $cone [fanin_cone $peer]]
            lappend cone $peer
        }
    }
    return $cone
}

set cones {}
foreach register $new_registers {
    if {![dict exists $fenced $register]} {
        continue
    }
    set ordered [dict create $register 1]
    set first [dict get $fenced $register]
    foreach inst [fanin_cone $register] {
        if {[dict get $fenced $inst] < $first} {
            set first [dict get $fenced $inst]
        }
    }
    lappend cones [list $first $register]
}
set ordered [dict create]
set fence_order {}
foreach pair [lsort -integer -index 0 $cones] {
    set register [lindex $pair 1]
    dict set ordered $register 1
    set fence_order [concat $fence_order [fanin_cone $register] [list $register]]
    foreach iterm [$register getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            set tie [[$net getFirstOutput] getInst]
            if {[[$tie getMaster] getName] eq "sg13g2_tiehi" && ![dict exists $ordered $tie]} {
                dict set ordered $tie 1
                lappend fence_order $tie
            }
        }
    }
}
foreach inst $new_insts {
    if {[dict exists $fenced $inst] && ![dict exists $ordered $inst]} {
        lappend fence_order $inst
    }
}

# The cells fill tiles of 60 um by four rows to a third of their row length, and the
# tiles run back and forth across the fence from its bottom edge, so that a cone and
# its register end up within a tile or two. Laid out along whole rows of the fence,
# the cones of an earlier run spread over 300 um and drove 60 to 115 fF wires. At half
# the row, detailed routing kept two violations through 20 iterations. The global
# placer diverged on this fence.
set row_height [expr {round(3.78 * $dbu)}]
set tile_width [expr {round(60 * $dbu)}]
set tile_rows 4
set tiles_across [expr {int(($x1 - $x0) * $dbu / $tile_width)}]
proc tile_origin {tile} {
    set band [expr {$tile / $::tiles_across}]
    set column [expr {$tile % $::tiles_across}]
    if {$band % 2} {
        set column [expr {$::tiles_across - 1 - $column}]
    }
    list [expr {round($::x0 * $::dbu) + $column * $::tile_width}] \
        [expr {round(($::y0 + 2) * $::dbu) + $band * $::tile_rows * $::row_height}]
}
set tile 0
set row 0
lassign [tile_origin $tile] tile_x tile_y
set x $tile_x
foreach inst $fence_order {
    $fence addInst $inst
    set width [[$inst getMaster] getWidth]
    if {$x + 3 * $width > $tile_x + $tile_width} {
        incr row
        set x $tile_x
        if {$row == $tile_rows} {
            incr tile
            set row 0
            lassign [tile_origin $tile] tile_x tile_y
            set x $tile_x
        }
    }
    set y [expr {$tile_y + $row * $row_height}]
    if {$y + $row_height > $y1 * $dbu} {
        error "the new cells do not fit in the fence"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [expr {3 * $width}]
}
puts "eco: [llength $fence_order] cells in [expr {$tile + 1}] tiles of the fence"

lock_release LOCKED
foreach pair $term_gates {
    [lindex $pair 0] setPlacementStatus PLACED
}
detailed_placement -max_displacement {400 200}

# Clock leaves
# New registers are grouped by place, eight to a leaf buffer like the tree's own,
# which hangs on the nearest next-level clk_dsp net with room.
# A branch that clocks the registers that launch the merge's worst paths takes no new
# leaf, because the extra load makes their clock later. In a trial run the queue's
# read_index came 36 ps later and word_data[29] lost as much.
proc clocks_launch {net} {
    foreach leaf_load [$net getITerms] {
        if {![$leaf_load isInputSignal]} {
            continue
        }
        set output [[$leaf_load getInst] findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set leaf_net [$output getNet]
        foreach sink [$leaf_net getITerms] {
            if {[string match $::env(ECO_CLOCK_AVOID) [[$sink getInst] getName]]} {
                return 1
            }
        }
    }
    return 0
}
set leaves {}
foreach net [$block getNets] {
    if {[string match clknet_5_*_clk_dsp_top [$net getName]] && [$net getITermCount] < 8 && ![clocks_launch $net]} {
        lappend leaves $net
    }
}
set pending [lsort -command {apply {{a b} {
    set pa [inst_center $a]
    set pb [inst_center $b]
    expr {[lindex $pa 0] == [lindex $pb 0] ? [lindex $pa 1] - [lindex $pb 1] : [lindex $pa 0] - [lindex $pb 0]}
}}} $new_registers]
set leaf_count 0
while {[llength $pending]} {
    set group [lrange $pending 0 7]
    set pending [lrange $pending 8 end]
    set xs 0
    set ys 0
    foreach register $group {
        lassign [inst_center $register] x y
        incr xs $x
        incr ys $y
    }
    set cx [expr {$xs / [llength $group]}]
    set cy [expr {$ys / [llength $group]}]
    set best ""
    set best_distance 1e12
    foreach net $leaves {
        if {[$net getITermCount] >= 8} {
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        lassign [inst_center $driver] dx dy
        set distance [expr {abs($dx - $cx) + abs($dy - $cy)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no clk_dsp net with room for a leaf"
    }
    incr leaf_count
    set buffer [new_inst "clkbuf_eco_$leaf_count\_clk_dsp_top" sg13g2_buf_16]
    set leaf [odb::dbNet_create $block "clknet_eco_$leaf_count\_clk_dsp_top"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $leaf
    foreach register $group {
        [$register findITerm CLK] connect $leaf
    }
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    lappend touched_nets $best $leaf
}
puts "eco: $leaf_count clock leaves"

# Scan
# The new registers join the clk_dsp chain after a released queue register, in the
# order of a walk through their places, and take its scan enable.
set prefix "[odb_name $::env(ECO_CHAIN_AFTER)]\$_"
set head ""
foreach inst $released_insts {
    if {[string first $prefix [$inst getName]] == 0 && [$inst findITerm SCD] ne "NULL"} {
        set head $inst
    }
}
if {$head eq ""} {
    error "no released register $::env(ECO_CHAIN_AFTER)"
}
set next_scd {}
foreach iterm [[[$head findITerm Q] getNet] getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend next_scd $iterm
    }
}
if {[llength $next_scd] != 1} {
    error "[$head getName] feeds [llength $next_scd] scan inputs"
}
set tail [lindex $next_scd 0]
set scan_enable [[$head findITerm SCE] getNet]
set enable_buffer [new_inst "eco_scan_enable" sg13g2_buf_2]
set scan_enable_new [odb::dbNet_create $block eco_scan_enable_net]
[$enable_buffer findITerm A] connect $scan_enable
[$enable_buffer findITerm X] connect $scan_enable_new
set box [$head getBBox]
$enable_buffer setLocation [$box xMin] [$box yMax]
$enable_buffer setPlacementStatus PLACED
lappend touched_nets $scan_enable $scan_enable_new

# A buffer beside the head takes the new segment, so the head's Q net grows by one pin
set link [new_inst "eco_scan_link" sg13g2_buf_1]
set from [odb::dbNet_create $block eco_scan_link_net]
[$link findITerm A] connect [[$head findITerm Q] getNet]
[$link findITerm X] connect $from
set box [$head getBBox]
$link setLocation [$box xMax] [$box yMin]
$link setPlacementStatus PLACED
lappend touched_nets [[$head findITerm Q] getNet]
set here [inst_center $head]
set remaining $new_registers
while {[llength $remaining]} {
    set best 0
    set best_distance 1e12
    for {set i 0} {$i < [llength $remaining]} {incr i} {
        lassign [inst_center [lindex $remaining $i]] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$distance < $best_distance} {
            set best $i
            set best_distance $distance
        }
    }
    set register [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
    [$register findITerm SCD] connect $from
    [$register findITerm SCE] connect $scan_enable_new
    lappend touched_nets $from
    set from [[$register findITerm Q] getNet]
    set here [inst_center $register]
}
$tail disconnect
$tail connect $from
lappend touched_nets $from

# The chain list for the scan shift test, with the new registers after the head
set chain_order {}
set from [[$link findITerm X] getNet]
while {1} {
    set next {}
    foreach iterm [$from getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD" && [lsearch -exact $new_registers [$iterm getInst]] >= 0} {
            set next [$iterm getInst]
        }
    }
    if {$next eq {}} {
        break
    }
    lappend chain_order [$next getName]
    set from [[$next findITerm Q] getNet]
}
if {[llength $chain_order] != [llength $new_registers]} {
    error "the new chain segment holds [llength $chain_order] of [llength $new_registers] registers"
}
set in [open $::env(ECO_RELEASE_CHAINS)]
set out [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain ""
set inserted 0
while {[gets $in line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> chain scan_in scan_out length]} {
        if {$chain == 16} {
            set line "chain $chain $scan_in $scan_out [expr {$length + [llength $chain_order]}]"
        }
        puts $out $line
        continue
    }
    puts $out $line
    if {$chain == 16 && [string trim $line] eq [$head getName]} {
        foreach name $chain_order {
            puts $out "  $name"
        }
        incr inserted
    }
}
close $in
close $out
if {$inserted != 1} {
    error "[$head getName] is not in chain 16 of $::env(ECO_RELEASE_CHAINS)"
}

# Fanout
# The cones skip synthesis's buffers, so a new net can drive more than the kit's eight
# loads. Each such net gets buffers for groups of eight loads in the order of their places.
proc split_fanout {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] <= 8} {
        return
    }
    set loads [lsort -command {apply {{a b} {
        lassign [inst_center [$a getInst]] ax ay
        lassign [inst_center [$b getInst]] bx by
        expr {$ax + $ay - $bx - $by}
    }}} $loads]
    set groups {}
    for {set i 0} {$i < [llength $loads]} {incr i 8} {
        lappend groups [lrange $loads $i [expr {$i + 7}]]
    }
    foreach group $groups {
        set buffer [new_inst "eco_fanout_[llength $::new_insts]" sg13g2_buf_2]
        set out [odb::dbNet_create $::block "eco_fanout_net_[llength $::new_insts]"]
        set xs 0
        set ys 0
        foreach iterm $group {
            lassign [inst_center [$iterm getInst]] x y
            incr xs $x
            incr ys $y
            $iterm disconnect
            $iterm connect $out
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        $buffer setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend ::touched_nets $out
    }
    split_fanout $net
}
# The nets are split in the order of their names. Sorted as odb handles, whose text holds
# the object's address, the order followed the memory layout, so buffers and nets took
# other names from run to run and from one checkout's path to another's.
set split_nets [dict create]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] ne "CLOCK"} {
            dict set split_nets [$net getName] $net
        }
    }
}
foreach name [lsort [dict keys $split_nets]] {
    split_fanout [dict get $split_nets $name]
}
detailed_placement -max_displacement {400 200}

# Released cells sized up in place
# Two released gates on the merge's worst paths take a stronger size where the row beside
# them is free, to win back the delay of the new term gate: the nand2 that drives 97 fF
# after the not_empty compare, and word_data[18]'s nor3 that drives a 37 fF wire. A
# size that would overlap a cell stops the ECO.
set kept_sizes {}
foreach {name master_name} $::env(ECO_RESIZE) {
    set inst [released_inst $name]
    set master [$db findMaster $master_name]
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] + [$master getWidth]}]
    foreach other [$block getInsts] {
        if {$other eq $inst} {
            continue
        }
        set ob [$other getBBox]
        if {[$ob xMin] < $x1 && [$ob xMax] > [$box xMin] && [$ob yMin] < [$box yMax] && [$ob yMax] > [$box yMin]} {
            error "$name as $master_name would overlap [$other getName]"
        }
    }
    $inst swapMaster $master
    lappend kept_sizes $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched_nets [$iterm getNet]
        }
    }
    puts "eco: $name sized up to $master_name"
}

# Repair
# Released nets are dont_touch. Their placement estimates miss limits that the extracted
# release meets, and each carries at most one new load. A released cell that repair
# resizes goes back to its master, so the release keeps its cells and places.
set_dont_touch $released_nets
set masters [dict create]
foreach inst $released_insts {
    dict set masters $inst [[$inst getMaster] getName]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 40
detailed_placement -max_displacement {400 200}
repair_timing -setup -setup_margin 0.35 -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_pin_swap -verbose
repair_timing -hold -hold_margin 0.1 -verbose
detailed_placement -max_displacement {400 200}
lock_release PLACED
odb::dbGroup_destroy $fence
odb::dbRegion_destroy $region
check_placement -verbose
set moved 0
dict for {inst place} $released_places {
    if {[$inst getLocation] ne $place} {
        incr moved
    }
}
if {$moved} {
    error "$moved released cells moved"
}

set resized 0
dict for {inst master} $masters {
    if {[[$inst getMaster] getName] ne $master && [lsearch -exact $kept_sizes $inst] < 0} {
        puts "eco: [$inst getName] back from [[$inst getMaster] getName] to $master"
        $inst swapMaster [$db findMaster $master]
        incr resized
    }
}
puts "eco: $resized released cells kept at their masters"

# Every net with a new or moved pin is routed again
set touched [dict create]
foreach net $touched_nets {
    dict set touched $net 1
}
set released_names [dict create]
foreach inst $released_insts {
    dict set released_names [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {[dict exists $released_names [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched $net 1
        }
    }
}
set rerouted 0
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Antennas
# A rerouted net can break an antenna rule that it met before (command_data[51] reached
# a ratio of 208 in the first whole run), so the routed nets are checked and repaired
# with diodes as the flow does. Repair before detailed routing found nothing and left
# a released clock buffer's pin without access (DRT-1231). The
# released nets' dont_touch goes first, since repair skips such nets, and global_connect
# would leave new cells and fill off the supply nets.
unset_dont_touch $released_nets
lock_release LOCKED

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas -report_file $::env(REPORTS_DIR)/antenna_eco_$round.log] > 0} {incr round} {
    repair_antennas -ratio_margin 10
    detailed_placement -max_displacement {400 200}
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1
}

lock_release PLACED
dict for {inst place} $released_places {
    if {[$inst getLocation] ne $place} {
        error "[$inst getName] moved in antenna repair"
    }
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
