# vpu_slice, scan shift mode for sign-off

# scan shift
# The shift mode holds both test inputs high. Every register then shifts and the SRAM enables are forced off.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# scan clock
# The tester's 40 ns scan clock arrives on the functional clock port.
set scan_period 40.0
create_clock -name clk -period $scan_period [get_ports clk]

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

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Each slice port meets a register within 40% of the scan period, as in the functional mode.
set port_delay [expr {0.6 * $scan_period}]

# every port but the clock
set inputs [get_ports {rst_n op_* vd_valid vd_commit scan_en scan_mode scan_in[*]}]
set outputs [get_ports {res_* sig_* st_ready scan_out[*]}]
set_input_delay {*}$core_edge -max $port_delay $inputs
set_input_delay {*}$core_edge -min 0.0 $inputs
set_output_delay {*}$core_edge -max $port_delay $outputs
set_output_delay {*}$core_edge -min 0.0 $outputs
