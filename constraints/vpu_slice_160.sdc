# vpu_slice 160 MHz grade, timing for the layout flow (scan_en and scan_mode stay free)

# core clock
set core_period 6.250
create_clock -name clk -period $core_period [get_ports clk]

# margins
set_clock_uncertainty -setup 0.215 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, which these calls find once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Each slice port meets a register within 40% of the period, so the top's side of the path takes the other 60%.
set port_delay [expr {0.6 * $core_period}]

# decoded slot and verdict from the distributor and comparator
set slot_inputs [get_ports {rst_n op_* vd_valid vd_commit}]
set_input_delay {*}$core_edge -max $port_delay $slot_inputs
set_input_delay {*}$core_edge -min 0.0 $slot_inputs

# output words, signatures and status to the top
set result_outputs [get_ports {res_* sig_* st_ready}]
set_output_delay {*}$core_edge -max $port_delay $result_outputs
set_output_delay {*}$core_edge -min 0.0 $result_outputs

# test ports
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_edge -max $port_delay $test_inputs
set_input_delay {*}$core_edge -min 0.0 $test_inputs
set_output_delay {*}$core_edge -max $port_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]
