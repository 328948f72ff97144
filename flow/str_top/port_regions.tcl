# Port registers by their pins
# The sample capture registers, the clock switch and the report output registers each get a
# region in the strip under their own pins, eight rows deep and 10 um wider than the pin group on
# each side. Global placement already pulls them there, and the regions hold them through
# legalization and repair. They come after global placement, whose region model counts
# the lanes and blockages against every region.
proc region {name pins prefixes} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set xs {}
    foreach pattern $pins {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                set box [$bterm getBBox]
                lappend xs [$box xMin] [$box xMax]
            }
        }
    }
    if {![llength $xs]} {
        error "region $name found none of its pins $pins"
    }
    # On the 0.48 um site and 3.78 um row grid, so that edge cells legalize inside
    set site [expr {round(0.48 * $dbu)}]
    set row [expr {round(3.78 * $dbu)}]
    set left [expr {([tcl::mathfunc::min {*}$xs] - round(10.0 * $dbu)) / $site * $site}]
    set right [expr {([tcl::mathfunc::max {*}$xs] + round(10.0 * $dbu) + $site - 1) / $site * $site}]
    set bottom [expr {[$core yMax] - 8 * $row}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left $bottom $right [$core yMax]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        foreach prefix $prefixes {
            if {[string match $prefix [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts "Region $name: $count instances under [llength [lsort -unique $pins]] pin groups"
    if {$count == 0} {
        error "region $name matched no instance"
    }
}

region sample_capture {smp_valid smp_data*} {u_sample_input.capture_*}
region clock_switch {clk_w clk_n} {u_clock_switch.u_gate_* u_clock_switch.u_or.* u_clock_switch.u_mux_* u_clock_switch.enable_*}
region report_output {rpt_valid rpt_data*} {u_report_fifo.report_* u_report_fifo.rpt_valid*}
