# Scan flops for the top's registers, before the power grid exists
# The switch enables stay plain flops: a shifted value there would start or stop a
# source gate under the clock tree.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set kept {u_clock_switch.enable_wide* u_clock_switch.enable_narrow*}

set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_master $master]} {
        continue
    }
    set name [$inst getName]
    set keep 0
    foreach pattern $kept {
        if {[string match $pattern $name]} {
            set keep 1
        }
    }
    if {$keep} {
        lappend left $name
        continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_master $master]] $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    incr replaced
}

puts "Scan: $replaced flops replaced, [llength $left] kept plain: [join $left {, }]"
if {[llength $left] != 2} {
    error "expected the two switch enables to stay plain flops"
}
