# vpu_top, release 1.8 at the 160 MHz grade: the grade's top laid out again from the mended RTL on the grade's slice,
# judged with the grade's limits against the patched RTL and testbench
include = "signoff/vpu_top_160.limits.toml"
design = "designs/vpu_top_160_mended.json"

# The die is about 5.7 mm2. drc runs the kit's deck with its extra rules over all of it (14 minutes on 6 cores),
# so every time-out is tripled to leave room on a loaded machine.
patience = 3

# axi_clk is divided from clk with every other rising edge aligned
related_clocks = [["clk", "axi_clk"]]

# resets
# Both resets are asynchronous inputs, and each is sampled as data by a two-flop synchronizer of its own domain
# without an asynchronous clear.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_aresetn"]
to = ["u_core_reset_sync.meta_n", "u_axi_reset_sync.meta_n"]
stages = 2
modes = ["func"]
reason = "outside pins that can change at any time, each sampled by the synchronizer of its own domain, whose output resets that domain synchronously"
# The shift mode has no entry of its own. It only shifts the chains, with scan_mode holding both synchronized
# resets inactive, and the crossing search leaves it out, so an entry for it would match nothing. The design has no
# separate capture mode.

# modes
[[mode]]
name = "func"
sdc = ["constraints/vpu_top_160_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_top_160_shift.sdc"]

# hardened slice of the grade, from its own flow
# Its drc and lvs are taken from the slice's own whole run on the same GDS. Its abstract carries the antenna figures
# of its routed pins.
[[macro]]
name = "vpu_slice"
lef = "build/vpu_slice_160/views/vpu_slice.lef"
gds = "build/vpu_slice_160/final/vpu_slice.gds"
report = "build/vpu_slice_160/signoff/report.json"
lib = { slow = "build/vpu_slice_160/views/vpu_slice_slow.lib", typical = "build/vpu_slice_160/views/vpu_slice_typ.lib", fast = "build/vpu_slice_160/views/vpu_slice_fast.lib" }

# kit memories
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# layout
[files]
synth = "build/spare2/synth/vpu_top.v"
def = "build/vpu_top_160_mended/final/vpu_top.def"
gds = "build/vpu_top_160_mended/final/vpu_top.gds"

# scan
# The slices' scan inputs are held too. The layout feeds them from the ends of the top's chains where the RTL
# joins them to scan_in, and with scan_en low nothing inside a slice reads them (the slice's own equivalence check
# proves its netlist with scan_en at 0 and its scan_in unread), so a black-box comparison of those pins would only
# see the chains.
[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops after the floorplan, and its chains are stitched after global placement ahead of the slices' chains, so the RTL joins scan_in[3:0] straight to the slices and leaves scan_in[4] unread with scan_out[4] low"

# power on the sustained workload
[power]
workload = "test=workload"

# drop-in for releases 1.3 and 1.4 at 160 MHz
[frozen]
start = "build/vpu_top_160/final/vpu_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
