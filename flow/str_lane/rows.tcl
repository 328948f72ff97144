# Rows and macro keep-outs

# The macros' pins face the band, so the keep-out in y is wider, for the pin
# escapes. The kit needs no tap cells.
cut_rows -halo_width_x 20 -halo_width_y 30

source $::env(FLOW_COMMON)/checks.tcl
check_macros
