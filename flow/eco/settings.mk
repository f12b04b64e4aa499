# Settings of the ECO (flow/eco/rules.mk); the ECO's run record derives each of them.

# threads of every ECO session, pinned so that a rerun repeats exactly
ECO_THREADS := 6

# Slack that each change must leave, in ns, at the fast corner for hold and the slow corner for setup. Each is
# sign-off's goal (+0.030 hold, +0.25 setup) plus the most by which the ECO's session read more slack than sign-off
# at an endpoint near the goal, on the released layouts (hold +0.010 at both levels, setup none), plus an
# allowance for the estimated wires of the nets that a removal merges (see the ECO's run record).
ECO_HOLD_MARGIN := 0.05
ECO_SETUP_MARGIN := 0.30
# The power recovery spends setup slack only down to this margin, which leaves room for what the estimated wires of
# merged nets miss once they are routed (up to 0.2 ns on the slice).
ECO_RECOVERY_MARGIN := 0.45

# The apply step repairs the extracted ECO layout where an end falls under these floors. The hold floor is sign-off's
# goal plus the 10 ps by which the session read more hold than sign-off (at 0.035, an end the session read at
# +0.036 ns came out at +0.031 ns in sign-off).
ECO_SETUP_FLOOR := 0.28
ECO_HOLD_FLOOR := 0.040

# Tie sharing: at most the Liberty's default fanout limit of 8 loads per tie cell, each within 60 um (Manhattan) of
# it. Pins that set an SRAM's mode or enable its ports keep a tie of their own.
ECO_TIE_FANOUT := 8
ECO_TIE_DISTANCE := 60
ECO_TIE_ALONE := */*_BIST_EN */*_DLY */*_BIST_CLK */*_REN */*_WEN */*_MEN

# The new cells of a rebuilt fanout tree grow until the slew on their nets at the slow corner is at most this, in
# ns, about what the repair's own trees give on their long nets.
ECO_TREE_SLEW := 0.30
# The cells that a tree's root drives stand within this distance of it, in um (Manhattan), so that the root's net
# stays short.
ECO_TREE_REACH := 25
# Wires between the new cells of a tree longer than this, in um (Manhattan), get evenly spaced repeaters.
ECO_TREE_SPAN := 500
# Wire resistance (kOhm/um) and capacitance (pF/um) with which a rebuilt tree's hold is read: the least resistance of
# the platform's routing layers (Metal4) and 0.72 of its signal capacitance, the 10th percentile of extracted over
# estimated wire capacitance on the released slice (make eco-wire-estimate).
ECO_HOLD_WIRE_RC := 6.31424E-04 1.246E-04
