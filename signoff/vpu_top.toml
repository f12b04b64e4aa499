include = "signoff/vpu_top.limits.toml"
design = "designs/vpu_top.json"

# axi_clk is divided from clk with every other rising edge aligned
related_clocks = [["clk", "axi_clk"]]

# modes
[[mode]]
name = "func"
sdc = ["constraints/vpu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_top_shift.sdc"]

# hardened slice, from its own flow
[[macro]]
name = "vpu_slice"
lef = "build/vpu_slice/views/vpu_slice.lef"
lib = { slow = "build/vpu_slice/views/vpu_slice_slow.lib", typical = "build/vpu_slice/views/vpu_slice_typ.lib", fast = "build/vpu_slice/views/vpu_slice_fast.lib" }

# kit memories
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
