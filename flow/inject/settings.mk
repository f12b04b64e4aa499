# Settings of the injection ECO (flow/inject); the plan's section on the ECO derives them.

# threads of every session, pinned so that a rerun repeats exactly
INJECT_THREADS := 6

# the layout's scan flop, which takes the place of synthesis's plain flop
INJECT_SCAN_FLOP := sg13g2_sdfrbpq_1

# ties, as the Liberty names their outputs
INJECT_TIE_HIGH := sg13g2_tiehi L_HI
INJECT_TIE_LOW := sg13g2_tielo L_LO

# A clock leaf drives at most this many registers, the Liberty's fanout limit that also bounds the tree's clusters.
INJECT_CLOCK_FANOUT := 8

# A new flop takes a leaf with room whose registers sit within this distance (um, Manhattan), else a new leaf.
INJECT_CLOCK_REACH := 100

# Each filler that a placement leaves to be added again costs as much as this distance (um) from the aimed place, so
# that a new cell goes where it replaces whole fillers if one such place is near.
INJECT_FILL_PENALTY := 10

# rounds of diodes and routing on the changed nets, after the router's own repair
INJECT_ANTENNA_ROUNDS := 3
