# Turns one SRAM of a placed slice by a quarter, lets it overlap its neighbour and takes one SRAM supply pin off
# its net, then writes the result to BAD_DB.
read_db $::env(SLICE_DB)
set block [ord::get_db_block]
set sram [$block findInst u_lane_a.u_copy.u_checkpoint.u_macro]
$sram setPlacementStatus PLACED
$sram setOrient R90
[$sram findITerm VDDARRAY!] disconnect
write_db $::env(BAD_DB)
