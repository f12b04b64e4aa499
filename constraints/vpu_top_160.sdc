# vpu_top 160 MHz grade, functional timing for the layout flow (scan_en and scan_mode stay free)

# core clock
set core_period 6.250
create_clock -name clk -period $core_period [get_ports clk]

# AXI4-Lite clock
# The chip's clock controller divides axi_clk from clk with every other rising edge aligned. We derive its period
# from the core period so that the ratio stays exactly two, and we time both clocks together (no clock groups).
set axi_period [expr {2 * $core_period}]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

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
set axi_edge [at_mean_arrival axi_clk]

# sample buffer
# The buffer's ECC decode and ready logic take 4.643 ns whatever our clock, so this budget stays in ns.
set sample_inputs [get_ports {sb_data[*] sb_valid}]
set sample_outputs [get_ports {sb_ready sb_release sb_replay}]
set_input_delay {*}$core_edge -max 4.643 $sample_inputs
set_input_delay {*}$core_edge -min 0.0 $sample_inputs
set_output_delay {*}$core_edge -max 4.643 $sample_outputs
set_output_delay {*}$core_edge -min 0.0 $sample_outputs

# result stream, in ns like the sample buffer
set result_inputs [get_ports rs_ready]
set result_outputs [get_ports {rs_data[*] rs_valid rs_last rs_ok}]
set_input_delay {*}$core_edge -max 3.2 $result_inputs
set_input_delay {*}$core_edge -min 0.0 $result_inputs
set_output_delay {*}$core_edge -max 3.2 $result_outputs
set_output_delay {*}$core_edge -min 0.0 $result_outputs

# AXI4-Lite and fault outputs, 40% of the 70 MHz period
set axi_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready
                           axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*]
                            axi_rvalid fault_mismatch fault_fatal fault_irq}]
set_input_delay {*}$axi_edge -max 5.714 $axi_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max 5.714 $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs

# test ports, core chains
set test_delay [expr {0.4 * $core_period}]
set core_test_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_edge -max $test_delay $core_test_inputs
set_input_delay {*}$core_edge -min 0.0 $core_test_inputs
set_output_delay {*}$core_edge -max $test_delay $core_test_outputs
set_output_delay {*}$core_edge -min 0.0 $core_test_outputs

# test ports, AXI chain
set_input_delay {*}$axi_edge -max $test_delay [get_ports {scan_in[4]}]
set_input_delay {*}$axi_edge -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$axi_edge -max $test_delay [get_ports {scan_out[4]}]
set_output_delay {*}$axi_edge -min 0.0 [get_ports {scan_out[4]}]

# resets
# rst_n and axi_aresetn are asynchronous, and each enters only the first stage of a two-flop synchronizer in its own
# domain. We bound the wire to one core period so that assertion takes effect within the reset's stated latency.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n axi_aresetn}]
# No hold check on the resets, because the synchronizer takes an arrival at any point of the cycle.
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
