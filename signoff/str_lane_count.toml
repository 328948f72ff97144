include = "signoff/str_lane.limits.toml"
name = "str_lane_count"
design = "designs/str_lane_count.json"

[vars]
lane = "build/str_lane_count/results/ihp-sg13g2/str_lane/base"
release = "build/str_lane_repair/results/ihp-sg13g2/str_lane/base"

[files]
synth = "$lane/1_2_yosys.v"
odb = "$lane/6_final.odb"
gds = "$lane/6_final.gds"

[[mode]]
name = "wide"
sdc = ["constraints/str_lane_wide.sdc"]

[[mode]]
name = "narrow"
sdc = ["constraints/str_lane_narrow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/str_lane_shift.sdc"]

# Lane boundary, registered on both sides: 40% of the period for each side,
# driven and loaded by the top's port cells
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

# Windows and FFT banks
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The report FIFO of the top, which the testbench builds around the lane
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports with scan_out tied low; flops become scan flops at the floorplan and the four chains are stitched after global placement"

# Release 1.4 implements the lane again from the patched RTL, with release 1.2's flow,
# under release 1.3's top. The boundary stays as released.
[frozen]
start = "$release/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3's top, and release 1.1's before it, were closed against this boundary, so the lane's ports, pin shapes, pin order and outline are kept"

# Power on the released workload (typical corner, wide mode, the testbench's workload
# run): the change adds two registers and a few gates to the slots' counts and the
# scheduler, so the lane keeps release 1.3's bound of 20.5 mW, 4.5% over release 1.3's
# 19.62 mW (run lane_repair_02). Set before the first trial of release 1.4 and never changed.
[[goal]]
figure = "power_mw"
max = 20.5

# The kit's extra rules are left out, as a release run does above 10,000 cells
[decks]
extra_rules = false
