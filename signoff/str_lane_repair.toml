include = "signoff/str_lane.limits.toml"
name = "str_lane_repair"
design = "designs/str_lane_repair.json"

[vars]
lane = "build/str_lane_repair/results/ihp-sg13g2/str_lane/base"
release = "build/str_lane/results/ihp-sg13g2/str_lane/base"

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

# Release 1.3 implements the lane again from the repaired RTL, with release 1.2's flow,
# under the top of release 1.1 with its mode-control ECO. The boundary stays as released.
[frozen]
start = "$release/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top's routed database was closed against release 1.0's lane, so the lane's ports, pin shapes, pin order and outline are kept"

# Power on the released workload (typical corner, wide mode, the testbench's workload
# run): the repair adds a comparator and a few gates to the scheduler, so the lane may
# use at most 5% more than release 1.2's 19.50 mW (run lane_lp_04). Set before the
# first trial of release 1.3 and never changed.
[[goal]]
figure = "power_mw"
max = 20.5

# The kit's extra rules are left out, as a release run does above 10,000 cells
[decks]
extra_rules = false
