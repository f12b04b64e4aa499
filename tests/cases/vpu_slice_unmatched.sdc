# slice constraints with a misspelt port and no output delays
create_clock -name clk -period 7.142 [get_ports clk]
set_input_delay -clock clk -max 4.285 [get_ports {rst_n op_* vd_valid vd_commit scan_en scan_mode scan_in[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {rst_n op_* vd_valid vd_commit scan_en scan_mode scan_in[*]}]
set_input_delay -clock clk -max 4.285 [get_ports op_sampel]
