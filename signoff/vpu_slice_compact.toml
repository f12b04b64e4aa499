# vpu_slice, compact derivative: release 1.0's netlist laid out again in the smaller outline
include = "signoff/vpu_slice_compact.limits.toml"
design = "designs/vpu_slice_compact.json"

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
def = "build/vpu_slice_compact/final/vpu_slice.def"
gds = "build/vpu_slice_compact/final/vpu_slice.gds"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the four chains are stitched after global placement, so the RTL ties scan_out low and leaves scan_in unread"

# power on the top's sustained workload, taken at u_slice0
[power]
workload = "test=workload"
