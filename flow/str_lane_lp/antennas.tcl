# Antenna repair across the frozen boundary
# Repair refuses any change to an untouchable net, jumpers included, so the
# boundary's nets are touchable while it runs. A diode on one of them would be
# a new cell on the boundary, so it is taken out again: global routing's
# estimate flags rst_n's port net, which release 1.0 routed without a diode,
# and the checks after detailed routing decide.
if {[info commands repair_antennas_in_flow] eq ""} {
    rename repair_antennas repair_antennas_in_flow
    proc repair_antennas {args} {
        set frozen {}
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isDoNotTouch]} {
                lappend frozen $net
                $net setDoNotTouch 0
            }
        }
        set result [repair_antennas_in_flow {*}$args]
        foreach net $frozen {
            foreach iterm [$net getITerms] {
                set diode [$iterm getInst]
                if {[string match sg13g2_antenna* [[$diode getMaster] getName]]} {
                    puts "Antenna repair: [$diode getName] taken off the boundary net [$net getName]"
                    odb::dbInst_destroy $diode
                }
            }
            $net setDoNotTouch 1
        }
        return $result
    }
}
