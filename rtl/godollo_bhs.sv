module godollo_bhs
  import bhs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [39:0] in_data,
  input  logic        sf_tick,

  output logic        out_valid,
  output logic [47:0] out_data,
  output logic        out_sof,
  output logic [7:0]  out_beam,

  output logic        desc_valid,
  output logic [63:0] desc_data,
  input  logic        desc_ready,

  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic core_rst_n;
  logic core_up;
  logic axi_rst_n;

  // the core enters reset only after the AXI side has closed its port
  bhs_reset_sync #(
    .ENTRY_DELAY (CORE_RESET_ENTRY_DELAY)
  ) u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n),
    .request_n (core_up)
  );

  bhs_reset_sync u_axi_reset_sync (
    .clk       (s_axi_aclk),
    .rst_n_in  (s_axi_aresetn),
    .scan_mode (scan_mode),
    .rst_n_out (axi_rst_n),
    .request_n ()
  );

  // root clock gates
  logic             dwell_enable;
  logic             fifo_nonempty;
  logic             output_enable;
  logic             axi_clock_enable;
  logic             clk_front_end;
  logic [LANES-1:0] clk_lane;
  logic             clk_peak;
  logic             clk_output;
  logic             clk_axi;

  assign output_enable = dwell_enable | fifo_nonempty;

  bhs_clock_gate u_gate_front_end (
    .clk         (clk),
    .enable      (dwell_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_front_end)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    bhs_clock_gate u_gate_lane (
      .clk         (clk),
      .enable      (dwell_enable),
      .test_enable (scan_en),
      .gated_clk   (clk_lane[lane])
    );
  end

  bhs_clock_gate u_gate_peak (
    .clk         (clk),
    .enable      (dwell_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_peak)
  );

  bhs_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_output)
  );

  bhs_clock_gate u_gate_axi (
    .clk         (s_axi_aclk),
    .enable      (axi_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_axi)
  );

  // control from the core registers
  logic        ctrl_enable;
  logic        ctrl_swap_request;
  logic [15:0] ctrl_guard;
  logic [23:0] ctrl_sf_length;
  logic [16:0] ctrl_loop_config;
  logic [4:0]  ctrl_beam_mask;

  // predictor to beam-state unit and front end
  logic        window_open;
  logic        hop;
  logic        hop_slot;
  logic [15:0] hop_offset;
  logic        prefetch_request;
  logic        prefetch_slot;
  logic [7:0]  prefetch_beam;
  logic        prefetch_done;
  logic [15:0] shadow_timing_0;
  logic [15:0] shadow_timing_1;

  // working registers of the current dwell
  logic [7:0]  working_beam;
  logic [11:0] working_gain;
  logic [15:0] working_carrier;
  logic [14:0] working_threshold;
  logic [63:0] working_code;

  // detection path
  logic [31:0]          current_sample;
  logic [LANES*32-1:0]  lagged_sample;
  logic [LANES*48-1:0]  correlation;
  logic                 tag_valid;
  logic                 tag_open;
  logic                 tag_first;
  logic                 tag_eligible;
  logic                 tag_parity;
  logic [7:0]           tag_beam;
  logic [19:0]          tag_dwell_cycle;

  // detection to capture and retention
  logic        detect_now;
  logic [7:0]  detect_beam;
  logic [19:0] detect_dwell_cycle;
  logic        detect_phase;
  logic        detect_parity;
  logic        capture_other_free;
  logic        capture_writer_half;
  logic        capture_write;
  logic [7:0]  capture_address;
  logic [47:0] capture_data;

  // software memory requests
  logic         memory_request;
  logic         memory_write;
  logic [1:0]   memory_target;
  logic         memory_bank;
  logic [7:0]   memory_index;
  logic [127:0] memory_write_data;
  logic [4:0]   memory_mask;
  logic         plan_done;
  logic         plan_error;
  logic [63:0]  plan_read_data;
  logic         state_done;
  logic [127:0] state_read_data;

  // core register access from the AXI slave
  logic        register_request;
  logic        register_write;
  logic [15:0] register_address;
  logic [31:0] register_write_data;
  logic        register_done;
  logic        register_error;
  logic [31:0] register_read_data;
  logic        core_irq;

  // status and events
  logic       event_tick;
  logic       event_tick_missing;
  logic       event_tick_early;
  logic       event_plan_error;
  logic       event_swap_done;
  logic       event_detection;
  logic       event_fifo_overflow;
  logic       event_writeback_dropped;
  logic       event_capture_missed;
  logic       active_bank;
  logic       swap_pending;
  logic       pass_busy;
  logic [2:0] fifo_level;

  bhs_dwell_predictor u_dwell_predictor (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .sf_tick            (sf_tick),
    .enable             (ctrl_enable),
    .swap_request       (ctrl_swap_request),
    .guard              (ctrl_guard),
    .sf_length          (ctrl_sf_length),
    .window_open        (window_open),
    .hop                (hop),
    .hop_slot           (hop_slot),
    .hop_offset         (hop_offset),
    .dwell_enable       (dwell_enable),
    .prefetch_request   (prefetch_request),
    .prefetch_slot      (prefetch_slot),
    .prefetch_beam      (prefetch_beam),
    .prefetch_done      (prefetch_done),
    .shadow_timing_0    (shadow_timing_0),
    .shadow_timing_1    (shadow_timing_1),
    .memory_request     (memory_request),
    .memory_write       (memory_write),
    .memory_target      (memory_target),
    .memory_bank        (memory_bank),
    .memory_index       (memory_index),
    .memory_write_data  (memory_write_data[63:0]),
    .plan_done          (plan_done),
    .plan_error         (plan_error),
    .plan_read_data     (plan_read_data),
    .active_bank        (active_bank),
    .swap_pending       (swap_pending),
    .event_tick         (event_tick),
    .event_tick_missing (event_tick_missing),
    .event_tick_early   (event_tick_early),
    .event_plan_error   (event_plan_error),
    .event_swap_done    (event_swap_done)
  );

  bhs_beam_state u_beam_state (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .loop_config             (ctrl_loop_config),
    .beam_mask               (ctrl_beam_mask),
    .hop                     (hop),
    .hop_slot                (hop_slot),
    .hop_offset              (hop_offset),
    .prefetch_request        (prefetch_request),
    .prefetch_slot           (prefetch_slot),
    .prefetch_beam           (prefetch_beam),
    .prefetch_done           (prefetch_done),
    .shadow_timing_0         (shadow_timing_0),
    .shadow_timing_1         (shadow_timing_1),
    .working_beam            (working_beam),
    .working_gain            (working_gain),
    .working_carrier         (working_carrier),
    .working_threshold       (working_threshold),
    .working_code            (working_code),
    .detect_now              (detect_now),
    .detect_beam             (detect_beam),
    .detect_dwell_cycle      (detect_dwell_cycle),
    .detect_phase            (detect_phase),
    .detect_parity           (detect_parity),
    .capture_other_free      (capture_other_free),
    .capture_writer_half     (capture_writer_half),
    .capture_write           (capture_write),
    .capture_address         (capture_address),
    .capture_data            (capture_data),
    .memory_request          (memory_request),
    .memory_write            (memory_write),
    .memory_target           (memory_target),
    .memory_bank             (memory_bank),
    .memory_index            (memory_index),
    .memory_write_data       (memory_write_data),
    .memory_mask             (memory_mask),
    .state_done              (state_done),
    .state_read_data         (state_read_data),
    .pass_busy               (pass_busy),
    .event_writeback_dropped (event_writeback_dropped),
    .event_capture_missed    (event_capture_missed)
  );

  bhs_front_end u_front_end (
    .clk             (clk_front_end),
    .clk_output      (clk_output),
    .rst_n           (core_rst_n),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .window_open     (window_open),
    .hop             (hop),
    .working_beam    (working_beam),
    .working_gain    (working_gain),
    .working_carrier (working_carrier),
    .current_sample  (current_sample),
    .lagged_sample   (lagged_sample),
    .tag_valid       (tag_valid),
    .tag_open        (tag_open),
    .tag_first       (tag_first),
    .tag_eligible    (tag_eligible),
    .tag_parity      (tag_parity),
    .tag_beam        (tag_beam),
    .tag_dwell_cycle (tag_dwell_cycle),
    .capture_write   (capture_write),
    .capture_address (capture_address),
    .capture_data    (capture_data),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_beam        (out_beam)
  );

  bhs_correlator u_correlator (
    .clk            (clk_lane),
    .rst_n          (core_rst_n),
    .current_sample (current_sample),
    .lagged_sample  (lagged_sample),
    .pattern_load   (tag_first),
    .code           (working_code),
    .correlation    (correlation)
  );

  bhs_peak_detector u_peak_detector (
    .clk                 (clk_peak),
    .clk_output          (clk_output),
    .rst_n               (core_rst_n),
    .correlation         (correlation),
    .tag_valid           (tag_valid),
    .tag_open            (tag_open),
    .tag_first           (tag_first),
    .tag_eligible        (tag_eligible),
    .tag_parity          (tag_parity),
    .tag_beam            (tag_beam),
    .tag_dwell_cycle     (tag_dwell_cycle),
    .working_threshold   (working_threshold),
    .capture_other_free  (capture_other_free),
    .capture_writer_half (capture_writer_half),
    .detect_now          (detect_now),
    .detect_beam         (detect_beam),
    .detect_dwell_cycle  (detect_dwell_cycle),
    .detect_phase        (detect_phase),
    .detect_parity       (detect_parity),
    .out_sof             (out_sof),
    .desc_valid          (desc_valid),
    .desc_data           (desc_data),
    .desc_ready          (desc_ready),
    .fifo_nonempty       (fifo_nonempty),
    .fifo_level          (fifo_level),
    .event_detection     (event_detection),
    .event_fifo_overflow (event_fifo_overflow)
  );

  bhs_core_registers u_core_registers (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .register_request        (register_request),
    .register_write          (register_write),
    .register_address        (register_address),
    .register_write_data     (register_write_data),
    .register_done           (register_done),
    .register_error          (register_error),
    .register_read_data      (register_read_data),
    .ctrl_enable             (ctrl_enable),
    .ctrl_swap_request       (ctrl_swap_request),
    .ctrl_guard              (ctrl_guard),
    .ctrl_sf_length          (ctrl_sf_length),
    .ctrl_loop_config        (ctrl_loop_config),
    .ctrl_beam_mask          (ctrl_beam_mask),
    .memory_request          (memory_request),
    .memory_write            (memory_write),
    .memory_target           (memory_target),
    .memory_bank             (memory_bank),
    .memory_index            (memory_index),
    .memory_write_data       (memory_write_data),
    .memory_mask             (memory_mask),
    .plan_done               (plan_done),
    .plan_error              (plan_error),
    .plan_read_data          (plan_read_data),
    .state_done              (state_done),
    .state_read_data         (state_read_data),
    .window_open             (window_open),
    .dwell_enable            (dwell_enable),
    .pass_busy               (pass_busy),
    .fifo_level              (fifo_level),
    .active_bank             (active_bank),
    .swap_pending            (swap_pending),
    .event_tick              (event_tick),
    .event_tick_missing      (event_tick_missing),
    .event_tick_early        (event_tick_early),
    .event_plan_error        (event_plan_error),
    .event_swap_done         (event_swap_done),
    .event_detection         (event_detection),
    .event_fifo_overflow     (event_fifo_overflow),
    .event_writeback_dropped (event_writeback_dropped),
    .event_capture_missed    (event_capture_missed),
    .core_irq                (core_irq)
  );

  bhs_axi_slave u_axi_slave (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .core_up             (core_up),
    .axi_clk             (s_axi_aclk),
    .axi_clk_gated       (clk_axi),
    .axi_rst_n           (axi_rst_n),
    .axi_clock_enable    (axi_clock_enable),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .irq                 (irq),
    .register_request    (register_request),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_done       (register_done),
    .register_error      (register_error),
    .register_read_data  (register_read_data),
    .core_irq            (core_irq)
  );

  // the chains are stitched after placement
  assign scan_out = '0;

endmodule
