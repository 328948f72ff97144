# SDF of the top linked with its four lanes, one corner, from the final netlists and their extraction
source [file join [file dirname [info script]] .. sta_levels.tcl]

# Typical triplets, since Icarus annotates the typical value unless told otherwise
write_sdf -divider / -digits 4 -include_typ -no_timestamp -no_version $::env(SDF)
puts "sdf written: $::env(SDF)"
