# Boundary cells against release 1.0's: every cell on a port's path, each port
# register and the cells on the clk_dsp, rst_n and scan_en port nets keep
# their released master, place and orientation, and each port net holds
# exactly the released cells. An antenna diode on a port net is listed apart,
# since it changes no cell of the path.
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set misses 0
set checked 0

proc miss {text} {
    puts "miss: $text"
    incr ::misses
}

proc check_cell {record} {
    global block micron
    lassign $record name master x y orient
    incr ::checked
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        miss "$name is missing"
        return
    }
    set box [$inst getBBox]
    set here [list [[$inst getMaster] getName] [expr {[$box xMin] / double($micron)}] \
        [expr {[$box yMin] / double($micron)}] [$inst getOrient]]
    if {[lindex $here 0] ne $master || abs([lindex $here 1] - $x) > 0.001 || abs([lindex $here 2] - $y) > 0.001
        || [lindex $here 3] ne $orient} {
        miss "$name is $here, released $master $x $y $orient"
    }
}

set file [open $::env(LANE_BOUNDARY)]
set lines [split [read $file] \n]
close $file
set entries 0
foreach entry $lines {
    if {$entry eq "" || [string match {#*} $entry]} {
        continue
    }
    incr entries
    set kind [lindex $entry 0]
    if {$kind in {input output fanout}} {
        set port [lindex $entry 1]
        set chain [lindex $entry 2]
        if {[string match scan_in* $port] || [string match scan_out* $port]} {
            set chain [lsearch -all -inline -regexp $chain {^(hold|scan_)}]
        }
        foreach record $chain {
            check_cell $record
        }
        # Cells on the port net itself
        set net [[$block findBTerm $port] getNet]
        set on_net {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
                puts "port $port net carries the antenna diode [$inst getName]"
                continue
            }
            lappend on_net [$inst getName]
        }
        set released {}
        if {$kind eq "fanout"} {
            set released [lmap record $chain {lindex $record 0}]
        } elseif {$kind eq "input"} {
            set released [list [lindex $chain 0 0]]
        } else {
            set released [list [lindex $chain end 0]]
        }
        if {[lsort $on_net] ne [lsort $released]} {
            set shown [lrange [lsort $on_net] 0 7]
            if {[llength $on_net] > 8} {
                lappend shown "and [expr {[llength $on_net] - 8}] more"
            }
            miss "port $port net holds [llength $on_net] cells ($shown), released [lsort $released]"
        }
    } elseif {$kind eq "register"} {
        check_cell [lindex $entry 1]
    } elseif {$kind ni {reset_gate port_clock clock_target}} {
        error "unknown boundary entry: $entry"
    }
}
if {$entries == 0} {
    error "no boundary entries in $::env(LANE_BOUNDARY)"
}
if {$misses > 0} {
    puts "boundary_check: MISS on $misses items of $checked cells"
    exit 1
}
puts "boundary_check: met, $checked cells and every port net as released"
