+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/bhs_pkg.sv
rtl/bhs_sync.sv
rtl/bhs_reset_sync.sv
rtl/bhs_clock_gate.sv
rtl/bhs_sram_256x64.sv
rtl/bhs_sram_256x48.sv
rtl/bhs_sram_256x32.sv
rtl/bhs_carrier_table.sv
rtl/bhs_front_end.sv
rtl/bhs_header_pattern.sv
rtl/bhs_correlator_lane.sv
rtl/bhs_correlator.sv
rtl/bhs_peak_detector.sv
rtl/bhs_dwell_predictor.sv
rtl/bhs_beam_state_retention.sv
rtl/bhs_beam_state.sv
rtl/bhs_core_registers.sv
rtl/bhs_axi_slave.sv
rtl/godollo_bhs.sv
tb/bhs_bench_pkg.sv
tb/tb_godollo_bhs.sv
