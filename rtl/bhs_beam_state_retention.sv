module bhs_beam_state_retention
  import bhs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [16:0] loop_config,

  input  logic        freeze,
  input  logic        freeze_half,
  input  logic        freeze_phase,
  input  logic [7:0]  freeze_beam,
  input  logic [19:0] freeze_dwell_cycle,
  input  logic [15:0] freeze_carrier,
  input  logic [15:0] freeze_timing,
  input  logic [11:0] freeze_gain,
  input  logic [15:0] freeze_offset,
  input  logic [63:0] freeze_code,

  output logic        capture_read,
  output logic        capture_half,
  output logic [7:0]  capture_address,
  input  logic [47:0] capture_data_0,
  input  logic [47:0] capture_data_1,

  output logic        record_read_next,
  output logic        record_write_next,
  output logic [7:0]  record_beam,
  input  logic [43:0] record_data,
  input  logic [15:0] history_count,
  output logic [15:0] updated_carrier,
  output logic [15:0] updated_timing,
  output logic [11:0] updated_gain,
  output logic [31:0] history_word_0,
  output logic [31:0] history_word_1,

  input  logic        commit_next,
  input  logic [7:0]  commit_beam,

  output logic        busy,
  output logic        event_writeback_dropped
);

  // pass schedule, in cycles after the last header sample
  localparam logic [6:0] STEP_START        = 7'd7;
  localparam logic [6:0] STEP_LAST_FETCH   = STEP_START + 7'(HEADER_SYMBOLS - 1);
  localparam logic [6:0] STEP_FIRST_SAMPLE = 7'd9;
  localparam logic [6:0] STEP_RECORD_READ  = 7'd102;
  localparam logic [6:0] STEP_UPDATE       = 7'd104;
  localparam logic [6:0] STEP_WRITE        = 7'd106;

  // pass control and frozen dwell values
  logic        busy_q;
  logic [6:0]  step_q;
  logic        half_q;
  logic        phase_q;
  logic [7:0]  beam_q;
  logic [15:0] carrier_q;
  logic [11:0] gain_q;
  logic [21:0] timing_sum_q;
  logic [89:0] header_q;
  logic        loop_enable_q;
  logic [3:0]  carrier_shift_q;
  logic [3:0]  timing_shift_q;
  logic [3:0]  gain_shift_q;
  logic [3:0]  scale_q;
  logic        dropped_q;
  logic        event_dropped_q;
  logic [89:0] header_bits;
  logic        last_step;
  logic        commit_hits;

  bhs_header_pattern u_header_pattern (
    .code        (freeze_code),
    .header_bits (header_bits)
  );

  assign last_step   = step_q == STEP_WRITE;
  assign commit_hits = commit_next & (commit_beam == beam_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q          <= 1'b0;
      step_q          <= '0;
      half_q          <= 1'b0;
      phase_q         <= 1'b0;
      beam_q          <= '0;
      carrier_q       <= '0;
      gain_q          <= '0;
      timing_sum_q    <= '0;
      loop_enable_q   <= 1'b0;
      carrier_shift_q <= '0;
      timing_shift_q  <= '0;
      gain_shift_q    <= '0;
      scale_q         <= '0;
    end else if (freeze) begin
      busy_q          <= 1'b1;
      step_q          <= STEP_START;
      half_q          <= freeze_half;
      phase_q         <= freeze_phase;
      beam_q          <= freeze_beam;
      carrier_q       <= freeze_carrier;
      gain_q          <= freeze_gain;
      timing_sum_q    <= 22'(signed'(freeze_timing)) + 22'(freeze_dwell_cycle) - 22'(signed'(freeze_offset)) - 22'(HEADER_SYMBOLS - 1);
      loop_enable_q   <= loop_config[16];
      carrier_shift_q <= loop_config[3:0];
      timing_shift_q  <= loop_config[7:4];
      gain_shift_q    <= loop_config[11:8];
      scale_q         <= loop_config[15:12];
    end else if (busy_q) begin
      busy_q <= ~last_step;
      step_q <= step_q + 7'd1;
    end
  end

  // a commit between the record read and the write-back wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_q       <= 1'b0;
      event_dropped_q <= 1'b0;
    end else begin
      event_dropped_q <= busy_q & loop_enable_q & dropped_q & (step_q == STEP_WRITE - 7'd1);
      if (freeze) begin
        dropped_q <= 1'b0;
      end else if (busy_q & loop_enable_q & commit_hits & (step_q >= STEP_RECORD_READ) & (step_q < STEP_WRITE - 7'd1)) begin
        dropped_q <= 1'b1;
      end
    end
  end

  assign busy                    = busy_q;
  assign event_writeback_dropped = event_dropped_q;
  assign record_beam             = beam_q;
  assign record_read_next        = busy_q & loop_enable_q & (step_q == STEP_RECORD_READ - 7'd1);
  assign record_write_next       = busy_q & loop_enable_q & ~dropped_q & (step_q == STEP_WRITE - 7'd1);

  // header reads from the frozen half
  logic       fetch_q;
  logic [7:0] fetch_address_q;
  logic       fetch_delay_q;
  logic       fetch_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_q         <= 1'b0;
      fetch_address_q <= '0;
      fetch_delay_q   <= 1'b0;
      fetch_ready_q   <= 1'b0;
    end else begin
      fetch_delay_q <= fetch_q;
      fetch_ready_q <= fetch_delay_q;
      if (freeze) begin
        fetch_q         <= 1'b1;
        fetch_address_q <= freeze_dwell_cycle[7:0] - 8'(HEADER_SYMBOLS - 1);
      end else if (fetch_q) begin
        fetch_q         <= step_q != STEP_LAST_FETCH;
        fetch_address_q <= fetch_address_q + 8'd1;
      end
    end
  end

  assign capture_read    = fetch_q;
  assign capture_half    = half_q;
  assign capture_address = fetch_address_q;

  // sample of the detection phase
  logic [47:0] fetched_word;
  logic [23:0] fetched_sample;
  logic [23:0] sample_q;
  logic [23:0] previous_sample_q;
  logic        sample_bit_q;
  logic        previous_bit_q;
  logic        sample_odd_q;
  logic        sample_first_q;
  logic        sample_valid_q;

  assign fetched_word   = half_q ? capture_data_1 : capture_data_0;
  assign fetched_sample = phase_q ? fetched_word[47:24] : fetched_word[23:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_q          <= '0;
      sample_q          <= '0;
      previous_sample_q <= '0;
      sample_bit_q      <= 1'b0;
      previous_bit_q    <= 1'b0;
      sample_odd_q      <= 1'b0;
      sample_first_q    <= 1'b0;
      sample_valid_q    <= 1'b0;
    end else begin
      sample_valid_q <= fetch_ready_q;
      if (freeze) begin
        header_q <= header_bits;
      end else if (fetch_ready_q) begin
        header_q          <= header_q >> 1;
        sample_q          <= fetched_sample;
        previous_sample_q <= sample_q;
        sample_bit_q      <= header_q[0];
        previous_bit_q    <= sample_bit_q;
        sample_first_q    <= step_q == STEP_FIRST_SAMPLE;
        sample_odd_q      <= (step_q != STEP_FIRST_SAMPLE) & ~sample_odd_q;
      end
    end
  end

  // amplitude sum and differential products
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q_part;
  logic signed [11:0] previous_i;
  logic signed [11:0] previous_q_part;
  logic [12:0]        magnitude_i;
  logic [12:0]        magnitude_q;
  logic [18:0]        amplitude_sum_q;
  logic signed [23:0] product_i_q;
  logic signed [23:0] product_q_q;
  logic               term_negate_q;
  logic               term_valid_q;

  assign sample_i        = sample_q[11:0];
  assign sample_q_part   = sample_q[23:12];
  assign previous_i      = previous_sample_q[11:0];
  assign previous_q_part = previous_sample_q[23:12];
  assign magnitude_i     = sample_i[11] ? -13'(sample_i) : 13'(sample_i);
  assign magnitude_q     = sample_q_part[11] ? -13'(sample_q_part) : 13'(sample_q_part);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_sum_q <= '0;
      product_i_q     <= '0;
      product_q_q     <= '0;
      term_negate_q   <= 1'b0;
      term_valid_q    <= 1'b0;
    end else begin
      term_valid_q <= sample_valid_q & ~sample_first_q;
      if (freeze) begin
        amplitude_sum_q <= '0;
      end else if (sample_valid_q) begin
        amplitude_sum_q <= amplitude_sum_q + 19'(magnitude_i) + 19'(magnitude_q);
        product_i_q     <= sample_i * previous_i;
        product_q_q     <= sample_q_part * previous_q_part;
        term_negate_q   <= sample_bit_q ^ previous_bit_q ^ sample_odd_q;
      end
    end
  end

  // Im(u[n] conj(u[n-1])) is 2 Re(y[n] conj(y[n-1])), negated for odd n and
  // for a header bit change, so only the real part is summed and doubled later.
  logic signed [24:0] dot_q;
  logic               dot_negate_q;
  logic               dot_valid_q;
  logic signed [30:0] carrier_sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dot_q         <= '0;
      dot_negate_q  <= 1'b0;
      dot_valid_q   <= 1'b0;
      carrier_sum_q <= '0;
    end else begin
      dot_valid_q <= term_valid_q;
      if (term_valid_q) begin
        dot_q        <= 25'(product_i_q) + 25'(product_q_q);
        dot_negate_q <= term_negate_q;
      end
      if (freeze) begin
        carrier_sum_q <= '0;
      end else if (dot_valid_q) begin
        carrier_sum_q <= dot_negate_q ? carrier_sum_q - 31'(dot_q) : carrier_sum_q + 31'(dot_q);
      end
    end
  end

  // carrier estimate
  logic signed [31:0] carrier_residual;
  logic [4:0]         carrier_scale;
  logic signed [31:0] carrier_scaled_q;
  logic signed [32:0] carrier_total;
  logic signed [15:0] carrier_estimate_q;

  assign carrier_residual = {carrier_sum_q, 1'b0};
  assign carrier_scale    = (scale_q > 4'd3) ? {scale_q, 1'b0} - 5'd6 : 5'd0;
  assign carrier_total    = 33'(signed'(carrier_q)) + 33'(carrier_scaled_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_scaled_q   <= '0;
      carrier_estimate_q <= '0;
    end else begin
      carrier_scaled_q <= carrier_residual >>> carrier_scale;
      if (carrier_total > 33'sd32767) begin
        carrier_estimate_q <= 16'h7fff;
      end else if (carrier_total < -33'sd32768) begin
        carrier_estimate_q <= 16'h8000;
      end else begin
        carrier_estimate_q <= carrier_total[15:0];
      end
    end
  end

  // gain estimate
  logic [11:0]        amplitude_mean;
  logic [16:0]        gain_target;
  logic signed [16:0] gain_deficit_q;
  logic signed [29:0] gain_correction_q;
  logic signed [29:0] gain_scaled_q;
  logic signed [30:0] gain_total;
  logic [11:0]        gain_estimate_q;

  assign amplitude_mean = 12'((25'(amplitude_sum_q) * 25'd91) >> 13);
  assign gain_target    = 17'd1 << scale_q;
  assign gain_total     = 31'(signed'({1'b0, gain_q})) + 31'(gain_scaled_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_deficit_q    <= '0;
      gain_correction_q <= '0;
      gain_scaled_q     <= '0;
      gain_estimate_q   <= '0;
    end else begin
      gain_deficit_q    <= signed'(gain_target - 17'(amplitude_mean));
      gain_correction_q <= signed'({1'b0, gain_q}) * 30'(gain_deficit_q);
      gain_scaled_q     <= gain_correction_q >>> scale_q;
      if (gain_total < 31'sd0) begin
        gain_estimate_q <= '0;
      end else if (gain_total > 31'sd4095) begin
        gain_estimate_q <= 12'd4095;
      end else begin
        gain_estimate_q <= gain_total[11:0];
      end
    end
  end

  // timing estimate
  logic signed [15:0] timing_estimate_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_estimate_q <= '0;
    end else if (signed'(timing_sum_q) > 22'sd32767) begin
      timing_estimate_q <= 16'h7fff;
    end else if (signed'(timing_sum_q) < -22'sd32768) begin
      timing_estimate_q <= 16'h8000;
    end else begin
      timing_estimate_q <= timing_sum_q[15:0];
    end
  end

  // move the stored values toward the estimates
  logic signed [15:0] stored_carrier;
  logic signed [15:0] stored_timing;
  logic [11:0]        stored_gain;
  logic signed [16:0] carrier_difference;
  logic signed [16:0] timing_difference;
  logic signed [12:0] gain_difference;
  logic signed [15:0] stored_carrier_q;
  logic signed [15:0] stored_timing_q;
  logic [11:0]        stored_gain_q;
  logic [15:0]        carrier_step_q;
  logic [15:0]        timing_step_q;
  logic [11:0]        gain_step_q;
  logic [15:0]        pass_count_q;

  assign stored_carrier     = record_data[15:0];
  assign stored_timing      = record_data[31:16];
  assign stored_gain        = record_data[43:32];
  assign carrier_difference = 17'(carrier_estimate_q) - 17'(stored_carrier);
  assign timing_difference  = 17'(timing_estimate_q) - 17'(stored_timing);
  assign gain_difference    = signed'(13'(gain_estimate_q) - 13'(stored_gain));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_carrier_q <= '0;
      stored_timing_q  <= '0;
      stored_gain_q    <= '0;
      carrier_step_q   <= '0;
      timing_step_q    <= '0;
      gain_step_q      <= '0;
      pass_count_q     <= '0;
    end else if (busy_q & (step_q == STEP_UPDATE)) begin
      stored_carrier_q <= stored_carrier;
      stored_timing_q  <= stored_timing;
      stored_gain_q    <= stored_gain;
      carrier_step_q   <= 16'(carrier_difference >>> carrier_shift_q);
      timing_step_q    <= 16'(timing_difference >>> timing_shift_q);
      gain_step_q      <= 12'(gain_difference >>> gain_shift_q);
      pass_count_q     <= history_count + 16'd1;
    end
  end

  // the sums stay between stored value and estimate, so they fit
  assign updated_carrier = stored_carrier_q + carrier_step_q;
  assign updated_timing  = stored_timing_q + timing_step_q;
  assign updated_gain    = stored_gain_q + gain_step_q;
  assign history_word_0  = {timing_estimate_q, carrier_estimate_q};
  assign history_word_1  = {pass_count_q, 4'd0, gain_estimate_q};

endmodule
