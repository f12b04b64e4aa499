include = "signoff/vpu_top.limits.toml"
design = "designs/vpu_top.json"
related_clocks = [["clk", "axi_clk"]]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
