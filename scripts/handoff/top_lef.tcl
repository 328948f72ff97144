# str_top's abstract LEF for the SoC

read_db $::env(DESIGN_DB)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
