# vpu_top release 1.4 at 140 MHz: release 1.2's routed top with per-slice injection carried in by a functional ECO
# (flow/inject), with release 1.1's slices as in release 1.2, judged with the top's limits against the patched RTL and
# testbench.
include = "signoff/vpu_top.limits.toml"
design = "designs/vpu_top_inject.json"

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
sdc = ["constraints/vpu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_top_shift.sdc"]

# hardened slice of release 1.1, from its own flow
# Its drc and lvs are taken from the slice's own whole run on the same GDS. The abstract is release 1.1's with the
# antenna figures of the routed slice on every signal pin, so that the antenna check sees the gates and drivers
# behind the slices' pins.
[[macro]]
name = "vpu_slice"
lef = "build/vpu_slice/antenna_views/vpu_slice.lef"
gds = "build/vpu_slice/eco/final/vpu_slice.gds"
report = "build/vpu_slice/eco/signoff/report.json"
lib = { slow = "build/vpu_slice/eco/views/vpu_slice_slow.lib", typical = "build/vpu_slice/eco/views/vpu_slice_typ.lib", fast = "build/vpu_slice/eco/views/vpu_slice_fast.lib" }

# kit memories
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# layout
[files]
synth = "build/eco/synth/vpu_top.v"
def = "build/vpu_top/inject/final/vpu_top.def"
gds = "build/vpu_top/inject/final/vpu_top.gds"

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

# The ECO starts from release 1.2's routed top and keeps every cell in its place and the clock tree as it was.
# Fillers that new cells replaced are not counted as placement changes.
[frozen]
start = "build/vpu_top/eco2/final/vpu_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# exceptions written by flow/inject/frozen_except.py from the ECO's cell table; do not edit by hand
# placement: gates whose outputs fed only the registers that the patch rewired, swept once dead
# clock_tree: the new skip, block-copy and write-strobe flops, and the new leaf buffers that clock them
except = [
  "_07505_",
  "_07506_",
  "_07508_",
  "_07510_",
  "_07511_",
  "_07512_",
  "_07514_",
  "_07515_",
  "_07516_",
  "_07518_",
  "_07519_",
  "_07520_",
  "rebuffer5158",
  "rebuffer5159",
  "inject_clkbuf_1",
  "inject_clkbuf_2",
  "u_distributor.block_skip_q[0]$_DFFE_PP_",
  "u_distributor.block_skip_q[1]$_DFFE_PP_",
  "u_distributor.block_skip_q[2]$_DFFE_PP_",
  "u_distributor.block_skip_q[3]$_DFFE_PP_",
  "u_distributor.skip_q[0]$_DFFE_PP_",
  "u_distributor.skip_q[1]$_DFFE_PP_",
  "u_distributor.skip_q[2]$_DFFE_PP_",
  "u_distributor.skip_q[3]$_DFFE_PP_",
  "u_regfile.req_wstrb[3]$_DFFE_PP_",
]
# end of the exceptions
reason = "the patch sweeps the gates that fed only the rewired injection registers, and its new flops join the register tree, where the leaves were full or nearly so, through new leaf buffers on the same tree or leaves with room"

# the ECO's own targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "nets_rerouted"
max = 500
