module bhs_front_end
  import bhs_pkg::*;
(
  input  logic                clk,
  input  logic                clk_output,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [39:0]         in_data,
  input  logic                window_open,
  input  logic                hop,
  input  logic [7:0]          working_beam,
  input  logic [11:0]         working_gain,
  input  logic [15:0]         working_carrier,
  output logic [31:0]         current_sample,
  output logic [LANES*32-1:0] lagged_sample,
  output logic                tag_valid,
  output logic                tag_open,
  output logic                tag_first,
  output logic                tag_eligible,
  output logic                tag_parity,
  output logic [7:0]          tag_beam,
  output logic [19:0]         tag_dwell_cycle,
  output logic                capture_write,
  output logic [7:0]          capture_address,
  output logic [47:0]         capture_data,
  output logic                out_valid,
  output logic [47:0]         out_data,
  output logic [7:0]          out_beam
);

  // first dwell cycle whose window holds a whole header
  localparam logic [19:0] ELIGIBLE_CYCLE = 20'(HEADER_SYMBOLS - 1);

  // rnd(p, 12) saturated to 8 bits
  function automatic logic [7:0] detection_value(input logic [21:0] product);
    logic round_up;
    logic [10:0] rounded;
    logic [7:0] result;
    round_up = product[11] & (~product[21] | (|product[10:0]));
    rounded = {product[21], product[21:12]} + {10'd0, round_up};
    result = rounded[7:0];
    if (!rounded[10] && rounded[9:7] != 3'b000) begin
      result = 8'h7F;
    end
    if (rounded[10] && rounded[9:7] != 3'b111) begin
      result = 8'h80;
    end
    return result;
  endfunction

  // rnd(p, 10) saturated to 12 bits
  function automatic logic [11:0] output_value(input logic [21:0] product);
    logic round_up;
    logic [12:0] rounded;
    logic [11:0] result;
    round_up = product[9] & (~product[21] | (|product[8:0]));
    rounded = {product[21], product[21:10]} + {12'd0, round_up};
    result = rounded[11:0];
    if (rounded[12] != rounded[11]) begin
      result = {rounded[12], {11{~rounded[12]}}};
    end
    return result;
  endfunction

  // rnd(v, 11) saturated to 12 bits
  function automatic logic [11:0] derotated_value(input logic [23:0] sum);
    logic round_up;
    logic [13:0] rounded;
    logic [11:0] result;
    round_up = sum[10] & (~sum[23] | (|sum[9:0]));
    rounded = {sum[23], sum[23:11]} + {13'd0, round_up};
    result = rounded[11:0];
    if (!rounded[13] && rounded[12:11] != 2'b00) begin
      result = 12'h7FF;
    end
    if (rounded[13] && rounded[12:11] != 2'b11) begin
      result = 12'h800;
    end
    return result;
  endfunction

  // input register, valid in c+1
  logic        sample_enable;
  logic [39:0] sample_q;
  logic        valid_q;
  logic        open_q;
  logic        first_q;
  logic        parity_q;
  logic [19:0] dwell_cycle_q;
  logic [15:0] phase_q;
  logic        header_seen_q;

  assign sample_enable = in_valid & window_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
      valid_q <= 1'b0;
      open_q <= 1'b0;
      first_q <= 1'b0;
      parity_q <= 1'b0;
    end else begin
      sample_q <= in_data & {40{sample_enable}};
      valid_q <= sample_enable;
      open_q <= window_open;
      first_q <= hop;
      parity_q <= parity_q ^ hop;
    end
  end

  // dwell cycle and carrier phase of sample 0
  // The counter wraps, so a window longer than 2^20 cycles keeps the capture
  // address and the phase at n mod 256 and 2f * n. The header flag holds
  // eligibility across the wrap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_cycle_q <= '0;
      phase_q <= '0;
      header_seen_q <= 1'b0;
    end else if (hop) begin
      dwell_cycle_q <= '0;
      phase_q <= '0;
      header_seen_q <= 1'b0;
    end else begin
      dwell_cycle_q <= dwell_cycle_q + 20'd1;
      phase_q <= phase_q + {working_carrier[14:0], 1'b0};
      header_seen_q <= header_seen_q | (dwell_cycle_q == ELIGIBLE_CYCLE - 20'd1);
    end
  end

  // gain multiply
  logic signed [12:0] gain;
  logic [31:0]        detection;
  logic [47:0]        output_sample;
  logic [7:0]         index_second;

  // only the top byte of the sample 1 phase is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]         phase_second_fraction;
  /* verilator lint_on UNUSEDSIGNAL */

  assign gain = $signed({1'b0, working_gain});

  for (genvar component = 0; component < 4; component++) begin : g_gain
    logic signed [9:0]  component_value;
    logic signed [21:0] product;

    assign component_value = sample_q[10*component +: 10];
    assign product = component_value * gain;
    assign detection[8*component +: 8] = detection_value(product);
    assign output_sample[12*component +: 12] = output_value(product);
  end

  assign {index_second, phase_second_fraction} = phase_q + working_carrier;

  // gain stage, valid in c+2
  logic [31:0]         current_q;
  logic [LANES*32-1:0] lagged_q;
  logic [47:0]         output_sample_q;
  logic [7:0]          index_first_q;
  logic [7:0]          index_second_q;
  logic                tag_valid_q;
  logic                tag_open_q;
  logic                tag_first_q;
  logic                tag_eligible_q;
  logic                tag_parity_q;
  logic [7:0]          tag_beam_q;
  logic [19:0]         tag_dwell_cycle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_q <= '0;
      lagged_q <= '0;
      output_sample_q <= '0;
      index_first_q <= '0;
      index_second_q <= '0;
    end else begin
      current_q <= detection;
      lagged_q[31:0] <= current_q;
      for (int lane = 1; lane < LANES; lane++) begin
        lagged_q[32*lane +: 32] <= lagged_q[32*(lane-1) +: 32];
      end
      output_sample_q <= output_sample;
      index_first_q <= phase_q[15:8];
      index_second_q <= index_second;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q <= 1'b0;
      tag_open_q <= 1'b0;
      tag_first_q <= 1'b0;
      tag_eligible_q <= 1'b0;
      tag_parity_q <= 1'b0;
      tag_beam_q <= '0;
      tag_dwell_cycle_q <= '0;
    end else begin
      tag_valid_q <= valid_q;
      tag_open_q <= open_q;
      tag_first_q <= first_q;
      tag_eligible_q <= open_q & header_seen_q;
      tag_parity_q <= parity_q;
      tag_beam_q <= working_beam & {8{open_q}};
      tag_dwell_cycle_q <= dwell_cycle_q;
    end
  end

  assign current_sample = current_q;
  assign lagged_sample = lagged_q;
  assign tag_valid = tag_valid_q;
  assign tag_open = tag_open_q;
  assign tag_first = tag_first_q;
  assign tag_eligible = tag_eligible_q;
  assign tag_parity = tag_parity_q;
  assign tag_beam = tag_beam_q;
  assign tag_dwell_cycle = tag_dwell_cycle_q;

  // carrier table
  logic signed [11:0] cosine_first;
  logic signed [11:0] sine_first;
  logic signed [11:0] cosine_second;
  logic signed [11:0] sine_second;

  bhs_carrier_table u_table_first (
    .index  (index_first_q),
    .cosine (cosine_first),
    .sine   (sine_first)
  );

  bhs_carrier_table u_table_second (
    .index  (index_second_q),
    .cosine (cosine_second),
    .sine   (sine_second)
  );

  // table stage, valid in c+3
  logic [47:0] rotation_q;
  logic [47:0] rotation_sample_q;
  logic        rotation_valid_q;
  logic        rotation_open_q;
  logic [7:0]  rotation_beam_q;
  logic [7:0]  rotation_address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_q <= '0;
      rotation_sample_q <= '0;
      rotation_valid_q <= 1'b0;
      rotation_open_q <= 1'b0;
      rotation_beam_q <= '0;
      rotation_address_q <= '0;
    end else begin
      rotation_q <= {sine_second, cosine_second, sine_first, cosine_first};
      rotation_sample_q <= output_sample_q;
      rotation_valid_q <= tag_valid_q;
      rotation_open_q <= tag_open_q;
      rotation_beam_q <= tag_beam_q & {8{tag_valid_q}};
      rotation_address_q <= tag_dwell_cycle_q[7:0];
    end
  end

  // derotator, products valid in c+4 and sample in c+5
  logic [47:0] derotated;

  for (genvar sample = 0; sample < 2; sample++) begin : g_derotate
    logic signed [11:0] real_part;
    logic signed [11:0] imag_part;
    logic signed [11:0] cosine;
    logic signed [11:0] sine;
    logic signed [22:0] real_cosine_q;
    logic signed [22:0] imag_sine_q;
    logic signed [22:0] imag_cosine_q;
    logic signed [22:0] real_sine_q;
    logic signed [23:0] real_sum;
    logic signed [23:0] imag_sum;

    assign real_part = rotation_sample_q[24*sample +: 12];
    assign imag_part = rotation_sample_q[24*sample+12 +: 12];
    assign cosine = rotation_q[24*sample +: 12];
    assign sine = rotation_q[24*sample+12 +: 12];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        real_cosine_q <= '0;
        imag_sine_q <= '0;
        imag_cosine_q <= '0;
        real_sine_q <= '0;
      end else begin
        real_cosine_q <= real_part * cosine;
        imag_sine_q <= imag_part * sine;
        imag_cosine_q <= imag_part * cosine;
        real_sine_q <= real_part * sine;
      end
    end

    assign real_sum = real_cosine_q + imag_sine_q;
    assign imag_sum = imag_cosine_q - real_sine_q;
    assign derotated[24*sample +: 12] = derotated_value(real_sum);
    assign derotated[24*sample+12 +: 12] = derotated_value(imag_sum);
  end

  logic       term_valid_q;
  logic       term_open_q;
  logic [7:0] term_beam_q;
  logic [7:0] term_address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid_q <= 1'b0;
      term_open_q <= 1'b0;
      term_beam_q <= '0;
      term_address_q <= '0;
    end else begin
      term_valid_q <= rotation_valid_q;
      term_open_q <= rotation_open_q;
      term_beam_q <= rotation_beam_q;
      term_address_q <= rotation_address_q;
    end
  end

  // derotated sample register
  logic [47:0] derotated_q;
  logic        derotated_valid_q;
  logic        derotated_open_q;
  logic [7:0]  derotated_beam_q;
  logic [7:0]  derotated_address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      derotated_q <= '0;
      derotated_valid_q <= 1'b0;
      derotated_open_q <= 1'b0;
      derotated_beam_q <= '0;
      derotated_address_q <= '0;
    end else begin
      derotated_q <= derotated;
      derotated_valid_q <= term_valid_q;
      derotated_open_q <= term_open_q;
      derotated_beam_q <= term_beam_q;
      derotated_address_q <= term_address_q;
    end
  end

  // output and capture registers, valid in c+6
  // Stream and capture take the same sample, which is already zero in every
  // cycle without a valid input. They are kept as separate registers, to be
  // placed at the east pins and at the capture memories.
  logic        out_valid_q;
  logic [47:0] out_data_q;
  logic [7:0]  out_beam_q;
  logic        capture_write_q;
  logic [7:0]  capture_address_q;
  logic [47:0] capture_data_q;

  always_ff @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
      out_beam_q <= '0;
      capture_write_q <= 1'b0;
      capture_address_q <= '0;
      capture_data_q <= '0;
    end else begin
      out_valid_q <= derotated_valid_q;
      out_data_q <= derotated_q;
      out_beam_q <= derotated_beam_q;
      capture_write_q <= derotated_open_q;
      capture_address_q <= derotated_address_q;
      capture_data_q <= derotated_q;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign out_beam = out_beam_q;
  assign capture_write = capture_write_q;
  assign capture_address = capture_address_q;
  assign capture_data = capture_data_q;

endmodule
