# DEF and netlist of a stage
read_db $::env(TOP_DB)
write_def $::env(TOP_DEF)
write_verilog $::env(TOP_VERILOG)
