# Settings of the top's antenna stage (flow/antenna/rules.mk)

# the kit's antenna diode, the only cell that the stage adds for antennas
ANTENNA_DIODE := sg13g2_antennanp

# rounds of bridges and then diodes after the open route, each followed by a detailed route
ANTENNA_ROUNDS := 3

# margin below the technology LEF's ratios, in percent, that the diode repair keeps on the nets it mends
ANTENNA_RATIO_MARGIN := 0
