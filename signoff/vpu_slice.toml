include = "signoff/vpu_slice.limits.toml"
design = "designs/vpu_slice.json"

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
