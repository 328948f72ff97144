# Top power grid: TopMetal2 across the block feeds the lanes' TopMetal1 pins, and
# TopMetal1 straps and Metal1 rails serve the strip and the spine

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strip, spine and block straps
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
# The first TopMetal2 pair starts 70 um up. At 20 um it lay 4.3 um from the narrow
# TopMetal2 pieces that pdngen leaves in the 29 um below the lower lanes (TM2.bR, run top_05).
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -pitch 100.0 -offset 75.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Lanes: their TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -name lanes -macro -cells str_lane -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# Report FIFO: its supply pins run up Metal4, so Metal5 straps cross them and
# climb to the top grid
define_pdn_grid -name fifo -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -halo 4.0
add_pdn_stripe -grid fifo -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid fifo -layers {Metal4 Metal5}
add_pdn_connect -grid fifo -layers {Metal5 TopMetal1}
