# vpu_top 160 MHz grade, scan shift mode for sign-off

# scan shift
# The shift mode holds both test inputs high. Every register then shifts, the SRAM enables are forced off and the
# synchronized resets are held inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# scan clock
# The tester drives the same 40 ns scan clock into both clock ports, which keep their functional names.
set scan_period 40.0
create_clock -name clk -period $scan_period [get_ports clk]
create_clock -name axi_clk -period $scan_period [get_ports axi_clk]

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
set axi_edge [at_mean_arrival axi_clk]

# core-clock ports
set core_inputs [get_ports {sb_data[*] sb_valid rs_ready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {sb_ready sb_release sb_replay rs_data[*] rs_valid rs_last rs_ok
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_edge -max 16.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 16.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# AXI-clock ports
set axi_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready
                           axi_araddr[*] axi_arvalid axi_rready scan_in[4]}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*]
                            axi_rvalid fault_mismatch fault_fatal fault_irq scan_out[4]}]
set_input_delay {*}$axi_edge -max 16.0 $axi_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max 16.0 $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs

# resets
# rst_n and axi_aresetn are asynchronous, and each enters only the first stage of a two-flop synchronizer. We keep
# the functional bound of one core period of the grade on the wire.
set core_period 6.250
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n axi_aresetn}]
# No hold check on the resets, because the synchronizer takes an arrival at any point of the cycle.
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
