# vpu_slice, spare base: the compact derivative laid out again with spare-cell clusters
include = "signoff/vpu_slice_spare.limits.toml"
design = "designs/vpu_slice_spare.json"

# modes
[[mode]]
name = "func"
sdc = ["constraints/vpu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_slice_shift.sdc"]
# slice port budget: each port meets a register within 40% of the period
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

# kit memories
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# layout
[files]
synth = "build/vpu_slice/synth/vpu_slice.v"
def = "build/vpu_slice_spare/final/vpu_slice.def"
gds = "build/vpu_slice_spare/final/vpu_slice.gds"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the four chains are stitched with the spare flops after global placement, so the RTL ties scan_out low and leaves scan_in unread"

# power on the top's sustained workload, taken at u_slice0
[power]
workload = "test=workload"

# drop-in for release 1.5
# The spare base keeps release 1.5's ports, pins and their order on each edge, and its outline, so a chip places it
# where it placed release 1.5.
[frozen]
start = "build/vpu_slice_compact/final/vpu_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]
