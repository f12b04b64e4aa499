# vpu_slice release 1.1: the ECO of the released routed layout (flow/eco), judged with the slice's own limits
# The RTL, the synthesized netlist, modes, ports, macros and scan are those of release 1.0 (signoff/vpu_slice.toml);
# only the layout is the ECO's.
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

# layout
[files]
synth = "build/vpu_slice/synth/vpu_slice.v"
def = "build/vpu_slice/eco/final/vpu_slice.def"
gds = "build/vpu_slice/eco/final/vpu_slice.gds"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the four chains are stitched after global placement, so the RTL ties scan_out low and leaves scan_in unread"

# power on the top's sustained workload, taken at u_slice0
[power]
workload = "test=workload"

# The ECO starts from release 1.0's routed layout and keeps its ports, pin shapes and order, outline, logic and clock
# tree. Buffers, ties and sizes change, so netlist and placement are not frozen.
[frozen]
start = "build/vpu_slice/final/vpu_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]

# goals of release 1.1 (release 1.0: 22,697 cells, 343,863 um2, 43.11 mW, setup +0.806 ns, hold +0.070 ns)
[[goal]]
figure = "placed_cells"
max = 21000

[[goal]]
figure = "cell_area_um2"
max = 333000

[[goal]]
figure = "power_mw"
max = 42.4

[[goal]]
figure = "setup_slack_ns"
min = 0.25

[[goal]]
figure = "hold_slack_ns"
min = 0.030
