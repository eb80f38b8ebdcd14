# clocks
create_clock -name core_clk -period 6.25 -waveform {0 3.125} [get_ports clk]

# axi_clk is divided from core_clk outside the block and its edges arrive with every second core edge, so
# both clocks start at 0 and every path between them is timed as synchronous
create_clock -name axi_clk -period 12.5 -waveform {0 6.25} [get_ports s_axi_aclk]

set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# scan_mode is low in functional mode, so the reset synchronizers drive the registers' resets
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low in functional mode, so the scan flops take functional data and every clock gate follows
# its own enable; shift is timed in its own mode
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# samples and superframe tick
set samples [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_outside -max 2.8 $samples
set_input_delay {*}$core_outside -min 0 $samples
set_input_delay {*}$core_outside -max 2.2 [get_ports sf_tick]
set_input_delay {*}$core_outside -min 0 [get_ports sf_tick]

# sample stream
set stream [get_ports {out_valid out_data[*] out_sof out_beam[*]}]
set_output_delay {*}$core_outside -max 2.5 $stream
set_output_delay {*}$core_outside -min 0 $stream

# descriptor
set descriptor [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_outside -max 2.5 $descriptor
set_output_delay {*}$core_outside -min 0 $descriptor
set_input_delay {*}$core_outside -max 2.5 [get_ports desc_ready]
set_input_delay {*}$core_outside -min 0 [get_ports desc_ready]

# axi4-lite slave
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*]
  s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$axi_outside -max 6.3 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 6.3 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# resets
set_input_delay {*}$core_outside -max 3.125 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]

# rst_n comes from the chip's reset and is asynchronous to core_clk. In this mode it reaches only
# u_core_reset_sync, which resynchronizes it, so its arrival there is bounded to one core period.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to core_clk, because its synchronizer's second stage absorbs a late change
set_false_path -hold -from [get_ports rst_n]
# s_axi_aresetn is asynchronous to axi_clk and reaches only u_axi_reset_sync, whose release is
# resynchronized, so its arrival there is bounded to one axi period
set_max_delay 12.5 -ignore_clock_latency -from [get_ports s_axi_aresetn]
# removal of s_axi_aresetn at its synchronizer may fail, because the second stage absorbs it
set_false_path -hold -from [get_ports s_axi_aresetn]

# scan ports, idle in this mode
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14]}]
set_input_delay {*}$core_outside -max 3.125 [get_ports {scan_mode scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_mode scan_en}]
set_input_delay {*}$core_outside -max 3.125 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 3.125 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
# chain 15 shifts the axi_clk flops
set_input_delay {*}$axi_outside -max 6.25 [get_ports {scan_in[15]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_outside -max 6.25 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[15]}]
