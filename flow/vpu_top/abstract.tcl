# LEF abstract of the routed top for chip integration

# The top has no routing channel for the chip, so every layer in use is blocked over the whole outline, and the
# TopMetal2 supply straps stay pins.
read_db $::env(TOP_DB)
write_abstract_lef -bloat_occupied_layers $::env(TOP_LEF)
