# North-edge pin order of str_top for the baseband controller, as placed by flow/str_top/pins.tcl

# pins.tcl itself is run on the database (DESIGN_DB), so the file cannot drift from it. The
# layout's own pins must sit exactly where it places them, otherwise the GDS would not
# follow the file.

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_shapes {block} {
    set shapes {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set shapes [$bterm getName] $boxes
    }
    return $shapes
}

# Pins as built
set built [pin_shapes $block]

# Pins as pins.tcl places them
# The routed database also holds the supply pins, which pins.tcl does not place but would
# count against the ports it places, so they are removed from this session's copy first.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        odb::dbBTerm_destroy $bterm
    }
}
source flow/str_top/pins.tcl
set block [ord::get_db_block]
set placed [pin_shapes $block]

set moved {}
dict for {name boxes} $placed {
    if {![dict exists $built $name] || [dict get $built $name] ne $boxes} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "[llength $moved] pins of $::env(DESIGN_DB) are not where flow/str_top/pins.tcl places them: [lrange $moved 0 9]"
}

# Groups as pins.tcl lists them, west to east
set group_names {
    scan_mode "scan control and chain inputs"
    rst_sys_n "resets"
    smp_valid "sample bus"
    scan_clk "scan clock"
    clk_n "source clocks"
    clk_sys "fabric clock"
    rpt_ready "report bus"
    sys_narrow "mode select"
    scan_out[0] "chain outputs"
}
set group_of {}
foreach group [concat $west_groups [list $clock_group] $east_groups] {
    set first [lindex $group 0]
    set label [expr {[dict exists $group_names $first] ? [dict get $group_names $first] : [regsub {\[.*} $first {}]}]
    foreach name $group {
        dict set group_of $name $label
    }
}

# One row a pin, west to east
set die [$block getDieArea]
set north [$die yMax]
set rows {}
dict for {name boxes} $placed {
    if {[llength $boxes] != 1} {
        error "pin $name has [llength $boxes] shapes, one expected"
    }
    lassign [lindex $boxes 0] layer x0 y0 x1 y1
    if {$y1 != $north} {
        error "pin $name is not on the north edge (top at [expr {double($y1) / $dbu}] um)"
    }
    if {![dict exists $group_of $name]} {
        error "pin $name is in no group of flow/str_top/pins.tcl"
    }
    set direction [string tolower [[$block findBTerm $name] getIoType]]
    lappend rows [list [expr {($x0 + $x1) / 2}] $name $direction $layer \
        [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] [dict get $group_of $name]]
}
set rows [lsort -integer -index 0 $rows]

set um {{value dbu} {format %.3f [expr {double($value) / $dbu}]}}
set out [open $::env(PIN_ORDER) w]
puts $out "# str_top north-edge pin order, west to east, written by scripts/pin_order.tcl"
puts $out "# from the pins that flow/str_top/pins.tcl places on [file tail $::env(DESIGN_DB)], which the layout matches."
puts $out "# x_um is the pin centre from the west edge of the die and y_um the north edge."
puts $out "order,port,direction,x_um,y_um,layer,width_um,depth_um,group"
set order 0
foreach row $rows {
    lassign $row x name direction layer width depth group
    incr order
    puts $out [join [list $order $name $direction [apply $um $x $dbu] [apply $um $north $dbu] $layer \
        [format %.3f $width] [format %.3f $depth] "\"$group\""] ,]
}
close $out
puts "pin order: $order pins, west to east, in $::env(PIN_ORDER)"

# The same order as a table for the documents, one row a run of bus bits
if {[info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne ""} {
    set runs {}
    set order 0
    foreach row $rows {
        lassign $row x name direction layer width depth group
        incr order
        set bus [regsub {\[\d+\]$} $name {}]
        set continues [expr {[llength $runs] && $bus ne $name}]
        if {$continues} {
            lassign [lindex $runs end] last_bus last_group
            set continues [expr {$last_bus eq $bus && $last_group eq $group}]
        }
        if {$continues} {
            lset runs end 4 $order
            lset runs end 6 $name
            lset runs end 8 $x
        } else {
            lappend runs [list $bus $group $direction $order $order $name $name $x $x]
        }
    }

    set lines {}
    foreach run $runs {
        lassign $run bus group direction first last first_name last_name first_x last_x
        if {$first == $last} {
            lappend lines [list $first "``$first_name``" $direction [apply $um $first_x $dbu] $group]
        } else {
            lappend lines [list "$first to $last" "``$first_name`` to ``$last_name``" $direction \
                "[apply $um $first_x $dbu] to [apply $um $last_x $dbu]" $group]
        }
    }

    set heads {Order Port Dir {x (um)} Group}
    set widths {}
    foreach column {0 1 2 3 4} {
        set width [string length [lindex $heads $column]]
        foreach line $lines {
            set width [expr {max($width, [string length [lindex $line $column]])}]
        }
        lappend widths $width
    }
    set rule [join [lmap width $widths { string repeat = $width }] " "]
    set format [join [lmap width $widths { string cat %-$width s }] " "]

    set layers [lsort -unique [lmap row $rows { lindex $row 3 }]]
    set sizes [lsort -unique [lmap row $rows { format "%.1f by %.1f um" [lindex $row 4] [lindex $row 5] }]]
    set table [open $::env(PIN_TABLE) w]
    puts $table "Every pin is on [join $layers {, }], [join $sizes {, }], with its outer edge on the north"
    puts $table "edge at y = [apply $um $north $dbu] um. x is the pin centre from the west edge of the die."
    puts $table ""
    puts $table $rule
    puts $table [string trimright [format $format {*}$heads]]
    puts $table $rule
    foreach line $lines {
        puts $table [string trimright [format $format {*}$line]]
    }
    puts $table $rule
    close $table
    puts "pin table: [llength $lines] rows in $::env(PIN_TABLE)"
}
