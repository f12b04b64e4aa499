# Slice outline

# approved cells, also for the timing repair of this stage
set_dont_use $::env(DONT_USE_CELLS)

# The core is square. A level's config.mk may set its side (SLICE_CORE_SIDE, in um, whole sites). Release 1.0's side
# is fixed from the first synthesis at 52% utilization, counted as standard cells
# plus macros over the core area, with every flop counted as the scan flop that it becomes in this stage:
#   cells 262,101 um2 + scan flops 32,754 um2 + macros 291,510 um2 = 586,365 um2
#   586,365 / 0.52 = 1,127,625 um2, a side of 1,061.90 um, rounded up to 2,213 sites (1,062.24 um)
# The flow also ties each flop's unused reset pin through a tie cell of its own at first, and merges most of them
# again during placement, so those are not counted.
set core_side 1062.24
if {[info exists ::env(SLICE_CORE_SIDE)] && $::env(SLICE_CORE_SIDE) ne ""} {
    set core_side $::env(SLICE_CORE_SIDE)
}

# The core sits 6.72 um inside the die, on the common grid of the sites (0.48 um) and of the horizontal tracks
# (0.42 um), so that the tracks of every layer fall on the cells' pins.
set core_margin 6.72

set die_side [expr {$core_side + 2 * $core_margin}]
set core_top [expr {$core_margin + $core_side}]
set ::env(DIE_AREA) "0 0 $die_side $die_side"
set ::env(CORE_AREA) "$core_margin $core_margin $core_top $core_top"
