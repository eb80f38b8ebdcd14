# clocks
# both clocks come from the tester at the shift rate, from one origin
create_clock -name core_clk -period 50 -waveform {0 25} [get_ports clk]
create_clock -name axi_clk -period 50 -waveform {0 25} [get_ports s_axi_aclk]

set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# shift holds scan_mode high, so the reset synchronizers pass the reset pins straight through and the
# tester drives every register's reset
set_case_analysis 1 [get_ports scan_mode]
# scan_en high selects the shift path of every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# every port at a fifth of the shift period; the resets are driven by the tester with the clocks, so they
# are timed as ordinary inputs, and chain 15 shifts the axi_clk flops
set core_inputs [get_ports {rst_n in_valid in_data[*] sf_tick desc_ready scan_mode scan_en scan_in[0]
  scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {out_valid out_data[*] out_sof out_beam[*] desc_valid desc_data[*] scan_out[0]
  scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
  scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid
  s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready
  scan_in[15]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq scan_out[15]}]

set_input_delay {*}$core_outside -max 10 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 10 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$axi_outside -max 10 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 10 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
