module bhs_beam_state (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [16:0]  loop_config,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]   beam_mask,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         hop,
  input  logic         hop_slot,
  input  logic [15:0]  hop_offset,
  input  logic         prefetch_request,
  input  logic         prefetch_slot,
  input  logic [7:0]   prefetch_beam,
  output logic         prefetch_done,
  output logic [15:0]  shadow_timing_0,
  output logic [15:0]  shadow_timing_1,

  output logic [7:0]   working_beam,
  output logic [11:0]  working_gain,
  output logic [15:0]  working_carrier,
  output logic [14:0]  working_threshold,
  output logic [63:0]  working_code,

  input  logic         detect_now,
  input  logic [7:0]   detect_beam,
  input  logic [19:0]  detect_dwell_cycle,
  input  logic         detect_phase,
  input  logic         detect_parity,
  output logic         capture_other_free,
  output logic         capture_writer_half,
  input  logic         capture_write,
  input  logic [7:0]   capture_address,
  input  logic [47:0]  capture_data,

  input  logic         memory_request,
  input  logic         memory_write,
  input  logic [1:0]   memory_target,
  input  logic         memory_bank,
  input  logic [7:0]   memory_index,
  input  logic [127:0] memory_write_data,
  input  logic [4:0]   memory_mask,
  output logic         state_done,
  output logic [127:0] state_read_data,

  output logic         pass_busy,
  output logic         event_writeback_dropped,
  output logic         event_capture_missed
);

  localparam logic [1:0] TARGET_RECORD  = 2'd0;
  localparam logic [1:0] TARGET_HISTORY = 2'd1;
  localparam logic [1:0] TARGET_PLAN    = 2'd2;
  localparam logic [1:0] TARGET_CAPTURE = 2'd3;

  // macro read registers
  logic [63:0] state_read_0;
  logic [63:0] state_read_1;
  logic [31:0] history_read_0;
  logic [31:0] history_read_1;
  logic [47:0] capture_read_0;
  logic [47:0] capture_read_1;
  logic [63:0] state_read_0_q;
  logic [63:0] state_read_1_q;
  logic [31:0] history_read_0_q;
  logic [31:0] history_read_1_q;
  logic [47:0] capture_read_0_q;
  logic [47:0] capture_read_1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_read_0_q   <= '0;
      state_read_1_q   <= '0;
      history_read_0_q <= '0;
      history_read_1_q <= '0;
      capture_read_0_q <= '0;
      capture_read_1_q <= '0;
    end else begin
      state_read_0_q   <= state_read_0;
      state_read_1_q   <= state_read_1;
      history_read_0_q <= history_read_0;
      history_read_1_q <= history_read_1;
      capture_read_0_q <= capture_read_0;
      capture_read_1_q <= capture_read_1;
    end
  end

  // retention pass
  logic        pass_busy_q;
  logic        writer_half_q;
  logic        freeze;
  logic        select_current;
  logic        pass_capture_read;
  logic        pass_capture_half;
  logic [7:0]  pass_capture_address;
  logic        pass_read_next;
  logic        pass_write_next;
  logic [7:0]  pass_beam;
  logic [15:0] updated_carrier;
  logic [15:0] updated_timing;
  logic [11:0] updated_gain;
  logic [31:0] history_word_0;
  logic [31:0] history_word_1;
  logic        commit_next;

  // working and previous dwell values
  logic [7:0]  working_beam_q;
  logic [11:0] working_gain_q;
  logic [15:0] working_carrier_q;
  logic [14:0] working_threshold_q;
  logic [63:0] working_code_q;
  logic [15:0] working_timing_q;
  logic [15:0] working_offset_q;
  logic        working_parity_q;
  logic [11:0] previous_gain_q;
  logic [15:0] previous_carrier_q;
  logic [63:0] previous_code_q;
  logic [15:0] previous_timing_q;
  logic [15:0] previous_offset_q;

  assign freeze         = detect_now & ~pass_busy_q;
  assign select_current = detect_parity == working_parity_q;

  // writer half and capture miss
  logic capture_missed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_half_q    <= 1'b0;
      capture_missed_q <= 1'b0;
    end else begin
      capture_missed_q <= detect_now & pass_busy_q;
      if (freeze) begin
        writer_half_q <= ~writer_half_q;
      end
    end
  end

  assign capture_writer_half  = writer_half_q;
  assign capture_other_free   = ~pass_busy_q;
  assign pass_busy            = pass_busy_q;
  assign event_capture_missed = capture_missed_q;

  bhs_beam_state_retention u_retention (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .loop_config             (loop_config),
    .freeze                  (freeze),
    .freeze_half             (writer_half_q),
    .freeze_phase            (detect_phase),
    .freeze_beam             (detect_beam),
    .freeze_dwell_cycle      (detect_dwell_cycle),
    .freeze_carrier          (select_current ? working_carrier_q : previous_carrier_q),
    .freeze_timing           (select_current ? working_timing_q : previous_timing_q),
    .freeze_gain             (select_current ? working_gain_q : previous_gain_q),
    .freeze_offset           (select_current ? working_offset_q : previous_offset_q),
    .freeze_code             (select_current ? working_code_q : previous_code_q),
    .capture_read            (pass_capture_read),
    .capture_half            (pass_capture_half),
    .capture_address         (pass_capture_address),
    .capture_data_0          (capture_read_0_q),
    .capture_data_1          (capture_read_1_q),
    .record_read_next        (pass_read_next),
    .record_write_next       (pass_write_next),
    .record_beam             (pass_beam),
    .record_data             (state_read_1_q[43:0]),
    .history_count           (history_read_1_q[31:16]),
    .updated_carrier         (updated_carrier),
    .updated_timing          (updated_timing),
    .updated_gain            (updated_gain),
    .history_word_0          (history_word_0),
    .history_word_1          (history_word_1),
    .commit_next             (commit_next),
    .commit_beam             (memory_index),
    .busy                    (pass_busy_q),
    .event_writeback_dropped (event_writeback_dropped)
  );

  // owner of the state and history macros in the next cycle
  logic       software_access_q;
  logic       software_capture_q;
  logic       software_wait_q;
  logic       state_done_q;
  logic       software_idle;
  logic       software_start;
  logic       pass_claim;
  logic       prefetch_pending_q;
  logic       pending_slot_q;
  logic [7:0] shadow_beam_q [2];
  logic       prefetch_want;
  logic       prefetch_grant;
  logic       software_grant;

  assign software_idle  = ~(software_access_q | software_capture_q | software_wait_q | state_done_q);
  assign software_start = software_idle & memory_request & (memory_target != TARGET_PLAN);
  assign pass_claim     = pass_read_next | pass_write_next;
  assign prefetch_want  = prefetch_request | prefetch_pending_q;
  assign prefetch_grant = prefetch_want & ~pass_claim;
  assign software_grant = software_start & ~memory_target[1] & ~pass_claim & ~prefetch_want;
  assign commit_next    = software_grant & memory_write & (memory_target == TARGET_RECORD) & (memory_mask[3:1] != 3'd0);

  // state and history macro pins
  logic [7:0]  memory_address_q;
  logic        memory_write_q;
  logic [1:0]  state_enable_q;
  logic [1:0]  history_enable_q;
  logic [63:0] state_data_1_q;
  logic [3:0]  state_field_q;
  logic [31:0] history_data_0_q;
  logic [31:0] history_data_1_q;
  logic [63:0] state_mask_1;
  logic        pass_write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_address_q <= '0;
      memory_write_q   <= 1'b0;
      state_enable_q   <= '0;
      history_enable_q <= '0;
      pass_write_q     <= 1'b0;
    end else begin
      pass_write_q <= pass_write_next;
      if (pass_claim) begin
        memory_address_q <= pass_beam;
        memory_write_q   <= pass_write_next;
        state_enable_q   <= 2'b10;
        history_enable_q <= {1'b1, pass_write_next};
      end else if (prefetch_grant) begin
        memory_address_q <= prefetch_request ? prefetch_beam : shadow_beam_q[pending_slot_q];
        memory_write_q   <= 1'b0;
        state_enable_q   <= 2'b11;
        history_enable_q <= 2'b00;
      end else if (software_grant) begin
        memory_address_q <= memory_index;
        memory_write_q   <= memory_write;
        if (memory_target == TARGET_RECORD) begin
          state_enable_q   <= memory_write ? {memory_mask[4:1] != 4'd0, memory_mask[0]} : 2'b11;
          history_enable_q <= 2'b00;
        end else begin
          state_enable_q   <= 2'b00;
          history_enable_q <= 2'b11;
        end
      end else begin
        state_enable_q   <= 2'b00;
        history_enable_q <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_data_1_q   <= '0;
      state_field_q    <= '0;
      history_data_0_q <= '0;
      history_data_1_q <= '0;
    end else if (pass_write_next) begin
      state_data_1_q   <= {20'd0, updated_gain, updated_timing, updated_carrier};
      state_field_q    <= 4'b0111;
      history_data_0_q <= history_word_0;
      history_data_1_q <= history_word_1;
    end else if (software_grant & memory_write) begin
      state_data_1_q   <= memory_write_data[127:64];
      state_field_q    <= memory_mask[4:1];
      history_data_0_q <= memory_write_data[31:0];
      history_data_1_q <= memory_write_data[63:32];
    end
  end

  // carrier, timing, gain, threshold and reserved
  assign state_mask_1 = {{20{state_field_q[3]}}, {12{state_field_q[2]}}, {16{state_field_q[1]}}, {16{state_field_q[0]}}};

  // only software writes the code, from the staging register held for the access
  bhs_sram_256x64 u_state_ram_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (state_enable_q[0]),
    .write      (memory_write_q),
    .address    (memory_address_q),
    .write_data (memory_write_data[63:0]),
    .write_mask ({64{1'b1}}),
    .read_data  (state_read_0)
  );

  bhs_sram_256x64 u_state_ram_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (state_enable_q[1]),
    .write      (memory_write_q),
    .address    (memory_address_q),
    .write_data (state_data_1_q),
    .write_mask (state_mask_1),
    .read_data  (state_read_1)
  );

  bhs_sram_256x32 u_history_ram_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (history_enable_q[0]),
    .write      (memory_write_q),
    .address    (memory_address_q),
    .write_data (history_data_0_q),
    .write_mask ({32{1'b1}}),
    .read_data  (history_read_0)
  );

  bhs_sram_256x32 u_history_ram_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (history_enable_q[1]),
    .write      (memory_write_q),
    .address    (memory_address_q),
    .write_data (history_data_1_q),
    .write_mask ({32{1'b1}}),
    .read_data  (history_read_1)
  );

  // prefetch into the shadow registers of the requesting slot
  logic        prefetch_issue_q;
  logic        prefetch_fetch_q;
  logic        prefetch_load_q;
  logic        prefetch_done_q;
  logic        issue_slot_q;
  logic        fetch_slot_q;
  logic        load_slot_q;
  logic [1:0]  read_issued_q;
  logic [1:0]  forward_seen_q;
  logic [1:0]  forward_now;
  logic [15:0] forward_carrier;
  logic [11:0] forward_gain;
  logic [63:0] shadow_code_q      [2];
  logic [15:0] shadow_carrier_q   [2];
  logic [15:0] shadow_timing_q    [2];
  logic [11:0] shadow_gain_q      [2];
  logic [14:0] shadow_threshold_q [2];

  // A write-back of a shadow's beam that lands after that shadow's read is
  // taken into its carrier and gain, also when it lands before the shadow
  // loads. Both shadows take it when both hold the beam.
  assign forward_carrier = state_data_1_q[15:0];
  assign forward_gain    = state_data_1_q[43:32];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      forward_now[slot] = pass_write_q & read_issued_q[slot] & (memory_address_q == shadow_beam_q[slot]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_pending_q <= 1'b0;
      pending_slot_q     <= 1'b0;
      prefetch_issue_q   <= 1'b0;
      prefetch_fetch_q   <= 1'b0;
      prefetch_load_q    <= 1'b0;
      prefetch_done_q    <= 1'b0;
      issue_slot_q       <= 1'b0;
      fetch_slot_q       <= 1'b0;
      load_slot_q        <= 1'b0;
      read_issued_q      <= '0;
      forward_seen_q     <= '0;
      shadow_beam_q[0]   <= '0;
      shadow_beam_q[1]   <= '0;
    end else begin
      prefetch_pending_q <= prefetch_want & ~prefetch_grant;
      prefetch_issue_q   <= prefetch_grant;
      prefetch_fetch_q   <= prefetch_issue_q;
      prefetch_load_q    <= prefetch_fetch_q;
      prefetch_done_q    <= prefetch_load_q;
      if (prefetch_request) begin
        pending_slot_q <= prefetch_slot;
      end
      issue_slot_q <= prefetch_request ? prefetch_slot : pending_slot_q;
      fetch_slot_q <= issue_slot_q;
      load_slot_q  <= fetch_slot_q;
      for (int slot = 0; slot < 2; slot++) begin
        if (prefetch_request && prefetch_slot == 1'(slot)) begin
          shadow_beam_q[slot]  <= prefetch_beam;
          read_issued_q[slot]  <= 1'b0;
          forward_seen_q[slot] <= 1'b0;
        end else begin
          if (prefetch_issue_q && issue_slot_q == 1'(slot)) begin
            read_issued_q[slot] <= 1'b1;
          end
          if (forward_now[slot]) begin
            forward_seen_q[slot] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 2; slot++) begin
        shadow_code_q[slot]      <= '0;
        shadow_timing_q[slot]    <= '0;
        shadow_threshold_q[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (prefetch_load_q && load_slot_q == 1'(slot)) begin
          shadow_code_q[slot]      <= state_read_0_q;
          shadow_timing_q[slot]    <= state_read_1_q[31:16];
          shadow_threshold_q[slot] <= state_read_1_q[58:44];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 2; slot++) begin
        shadow_carrier_q[slot] <= '0;
        shadow_gain_q[slot]    <= '0;
      end
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (forward_now[slot]) begin
          shadow_carrier_q[slot] <= forward_carrier;
          shadow_gain_q[slot]    <= forward_gain;
        end else if (prefetch_load_q && load_slot_q == 1'(slot) && !forward_seen_q[slot]) begin
          shadow_carrier_q[slot] <= state_read_1_q[15:0];
          shadow_gain_q[slot]    <= state_read_1_q[43:32];
        end
      end
    end
  end

  assign prefetch_done   = prefetch_done_q;
  assign shadow_timing_0 = shadow_timing_q[0];
  assign shadow_timing_1 = shadow_timing_q[1];

  // working registers at the hop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      working_beam_q      <= '0;
      working_gain_q      <= '0;
      working_carrier_q   <= '0;
      working_threshold_q <= '0;
      working_code_q      <= '0;
      working_timing_q    <= '0;
      working_offset_q    <= '0;
      working_parity_q    <= 1'b0;
      previous_gain_q     <= '0;
      previous_carrier_q  <= '0;
      previous_code_q     <= '0;
      previous_timing_q   <= '0;
      previous_offset_q   <= '0;
    end else if (hop) begin
      working_beam_q      <= shadow_beam_q[hop_slot];
      working_gain_q      <= forward_now[hop_slot] ? forward_gain : shadow_gain_q[hop_slot];
      working_carrier_q   <= forward_now[hop_slot] ? forward_carrier : shadow_carrier_q[hop_slot];
      working_threshold_q <= shadow_threshold_q[hop_slot];
      working_code_q      <= shadow_code_q[hop_slot];
      working_timing_q    <= shadow_timing_q[hop_slot];
      working_offset_q    <= hop_offset;
      working_parity_q    <= ~working_parity_q;
      previous_gain_q     <= working_gain_q;
      previous_carrier_q  <= working_carrier_q;
      previous_code_q     <= working_code_q;
      previous_timing_q   <= working_timing_q;
      previous_offset_q   <= working_offset_q;
    end
  end

  assign working_beam      = working_beam_q;
  assign working_gain      = working_gain_q;
  assign working_carrier   = working_carrier_q;
  assign working_threshold = working_threshold_q;
  assign working_code      = working_code_q;

  // capture macros: writer first, then the pass, then software
  logic       software_write_q;
  logic [1:0] software_target_q;
  logic       software_half_q;
  logic [7:0] software_index_q;
  logic [1:0] capture_writer;
  logic [1:0] capture_pass;
  logic [1:0] capture_software;
  logic       software_capture_granted;

  assign capture_writer[0]   = capture_write & ~writer_half_q;
  assign capture_writer[1]   = capture_write & writer_half_q;
  assign capture_pass[0]     = pass_capture_read & ~pass_capture_half;
  assign capture_pass[1]     = pass_capture_read & pass_capture_half;
  assign capture_software[0] = software_capture_q & ~software_half_q & ~capture_writer[0] & ~capture_pass[0];
  assign capture_software[1] = software_capture_q & software_half_q & ~capture_writer[1] & ~capture_pass[1];

  assign software_capture_granted = capture_software[0] | capture_software[1];

  bhs_sram_256x48 u_capture_ram_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (capture_writer[0] | capture_pass[0] | capture_software[0]),
    .write      (capture_writer[0]),
    .address    (capture_writer[0] ? capture_address : (capture_pass[0] ? pass_capture_address : software_index_q)),
    .write_data (capture_data),
    .write_mask ({48{1'b1}}),
    .read_data  (capture_read_0)
  );

  bhs_sram_256x48 u_capture_ram_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (capture_writer[1] | capture_pass[1] | capture_software[1]),
    .write      (capture_writer[1]),
    .address    (capture_writer[1] ? capture_address : (capture_pass[1] ? pass_capture_address : software_index_q)),
    .write_data (capture_data),
    .write_mask ({48{1'b1}}),
    .read_data  (capture_read_1)
  );

  // software access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      software_access_q  <= 1'b0;
      software_capture_q <= 1'b0;
      software_wait_q    <= 1'b0;
      state_done_q       <= 1'b0;
      software_write_q   <= 1'b0;
      software_target_q  <= '0;
      software_half_q    <= 1'b0;
      software_index_q   <= '0;
    end else begin
      software_access_q <= software_grant;
      software_wait_q   <= (software_access_q & ~software_write_q) | software_capture_granted;
      state_done_q      <= (software_access_q & software_write_q) | software_wait_q
                         | (software_start & memory_write & (memory_target == TARGET_CAPTURE));
      if (software_start & ~memory_write & (memory_target == TARGET_CAPTURE)) begin
        software_capture_q <= 1'b1;
      end else if (software_capture_granted) begin
        software_capture_q <= 1'b0;
      end
      if (software_start) begin
        software_write_q  <= memory_write;
        software_target_q <= memory_target;
        software_half_q   <= memory_bank;
        software_index_q  <= memory_index;
      end
    end
  end

  assign state_done = state_done_q;

  always_comb begin
    state_read_data = '0;
    if (state_done_q) begin
      case (software_target_q)
        TARGET_RECORD: begin
          state_read_data = {state_read_1_q, state_read_0_q};
        end
        TARGET_HISTORY: begin
          state_read_data = {64'd0, history_read_1_q, history_read_0_q};
        end
        TARGET_CAPTURE: begin
          state_read_data = {80'd0, software_half_q ? capture_read_1_q : capture_read_0_q};
        end
        default: begin
          state_read_data = '0;
        end
      endcase
    end
  end

endmodule
