# Release 1.2 lane scan chains
# Stitched as release 1.0's, one per horizontal quarter and clock branch.
source $::env(FLOW_COMMON)/scan.tcl

# The frozen boundary's cells on a scan input's path, from the pin inwards
proc scan_port_path {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set path {}
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return $path
        }
        set inst [[lindex $loads 0] getInst]
        if {[$inst getPlacementStatus] ne "FIRM" || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            return $path
        }
        lappend path $net $inst
        set net [[$inst findITerm X] getNet]
    }
}

# A scan input's path may begin with a hold delay, so its inner net is found
# by walking the frozen cells rather than by the port buffer alone
proc scan_inner_net {port} {
    set path [scan_port_path $port]
    return [[[lindex $path end] findITerm X] getNet]
}

scan_stitch [scan_flops] {0 1 2 3} east 4 {} $::env(REPORTS_DIR)/scan_chains.txt 1

# Scan ports' boundary cells and nets, now connected, become untouchable
foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {[string match scan_in* $port]} {
        foreach object [scan_port_path $port] {
            $object setDoNotTouch 1
        }
    } elseif {[string match scan_out* $port]} {
        [$bterm getNet] setDoNotTouch 1
    }
}
estimate_parasitics -placement
