include = "signoff/vpu_slice.limits.toml"
design = "designs/vpu_slice.json"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
