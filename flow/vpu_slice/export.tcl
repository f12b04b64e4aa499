# DEF and netlist of a stage
read_db $::env(SLICE_DB)
write_def $::env(SLICE_DEF)
write_verilog $::env(SLICE_VERILOG)
