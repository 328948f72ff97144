# Release 1.3 lane, before global routing
source $::env(LANE_LP_FLOW)/global_route.tcl

# Antenna repair at global routing works to 70% of each limit. With release 1.2's
# settings the repaired RTL's routing left rst_n's port net at a ratio of 216.6 on
# Metal3 after detailed routing, where the global estimate had been under 200. The
# boundary's nets take no diode, so only a jumper placed here can shorten their runs.
rename repair_antennas repair_antennas_with_boundary
proc repair_antennas {args} {
    return [repair_antennas_with_boundary {*}$args -ratio_margin 30]
}
