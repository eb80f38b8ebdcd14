module bhs_peak_detector
  import bhs_pkg::*;
(
  input  logic                clk,
  input  logic                clk_output,
  input  logic                rst_n,

  input  logic [LANES*48-1:0] correlation,
  input  logic                tag_valid,
  input  logic                tag_open,
  input  logic                tag_first,
  input  logic                tag_eligible,
  input  logic                tag_parity,
  input  logic [7:0]          tag_beam,
  input  logic [19:0]         tag_dwell_cycle,
  input  logic [14:0]         working_threshold,

  input  logic                capture_other_free,
  input  logic                capture_writer_half,
  output logic                detect_now,
  output logic [7:0]          detect_beam,
  output logic [19:0]         detect_dwell_cycle,
  output logic                detect_phase,
  output logic                detect_parity,

  output logic                out_sof,
  output logic                desc_valid,
  output logic [63:0]         desc_data,
  input  logic                desc_ready,
  output logic                fifo_nonempty,
  output logic [2:0]          fifo_level,
  output logic                event_detection,
  output logic                event_fifo_overflow
);

  localparam int BUFFER_DEPTH = 3;

  // tag delay to the metric stage
  logic        tag_valid_d3;
  logic        tag_open_d3;
  logic        tag_first_d3;
  logic        tag_eligible_d3;
  logic        tag_parity_d3;
  logic [7:0]  tag_beam_d3;
  logic [19:0] tag_dwell_cycle_d3;
  logic        tag_valid_d4;
  logic        tag_open_d4;
  logic        tag_first_d4;
  logic        tag_eligible_d4;
  logic        tag_parity_d4;
  logic [7:0]  tag_beam_d4;
  logic [19:0] tag_dwell_cycle_d4;
  logic        metric_valid_q;
  logic        metric_open_q;
  logic        metric_first_q;
  logic        metric_eligible_q;
  logic        metric_parity_q;
  logic [7:0]  metric_beam_q;
  logic [19:0] metric_dwell_cycle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_d3         <= 1'b0;
      tag_open_d3          <= 1'b0;
      tag_first_d3         <= 1'b0;
      tag_eligible_d3      <= 1'b0;
      tag_parity_d3        <= 1'b0;
      tag_beam_d3          <= '0;
      tag_dwell_cycle_d3   <= '0;
      tag_valid_d4         <= 1'b0;
      tag_open_d4          <= 1'b0;
      tag_first_d4         <= 1'b0;
      tag_eligible_d4      <= 1'b0;
      tag_parity_d4        <= 1'b0;
      tag_beam_d4          <= '0;
      tag_dwell_cycle_d4   <= '0;
      metric_valid_q       <= 1'b0;
      metric_open_q        <= 1'b0;
      metric_first_q       <= 1'b0;
      metric_eligible_q    <= 1'b0;
      metric_parity_q      <= 1'b0;
      metric_beam_q        <= '0;
      metric_dwell_cycle_q <= '0;
    end else begin
      tag_valid_d3         <= tag_valid;
      tag_open_d3          <= tag_open;
      tag_first_d3         <= tag_first;
      tag_eligible_d3      <= tag_eligible;
      tag_parity_d3        <= tag_parity;
      tag_beam_d3          <= tag_beam;
      tag_dwell_cycle_d3   <= tag_dwell_cycle;
      tag_valid_d4         <= tag_valid_d3;
      tag_open_d4          <= tag_open_d3;
      tag_first_d4         <= tag_first_d3;
      tag_eligible_d4      <= tag_eligible_d3;
      tag_parity_d4        <= tag_parity_d3;
      tag_beam_d4          <= tag_beam_d3;
      tag_dwell_cycle_d4   <= tag_dwell_cycle_d3;
      metric_valid_q       <= tag_valid_d4;
      metric_open_q        <= tag_open_d4;
      metric_first_q       <= tag_first_d4;
      metric_eligible_q    <= tag_eligible_d4;
      metric_parity_q      <= tag_parity_d4;
      metric_beam_q        <= tag_beam_d4;
      metric_dwell_cycle_q <= tag_dwell_cycle_d4;
    end
  end

  // lane magnitudes and sum
  logic [14:0] metric_sum [2];
  logic [14:0] metric_q   [2];

  always_comb begin
    for (int phase = 0; phase < 2; phase++) begin
      metric_sum[phase] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        logic signed [12:0] part_i;
        logic signed [12:0] part_q;
        logic [12:0]        magnitude_i;
        logic [12:0]        magnitude_q;
        part_i = 13'(signed'(correlation[lane*48 + phase*24 +: 12]));
        part_q = 13'(signed'(correlation[lane*48 + phase*24 + 12 +: 12]));
        magnitude_i = part_i[12] ? 13'(-part_i) : 13'(part_i);
        magnitude_q = part_q[12] ? 13'(-part_q) : 13'(part_q);
        metric_sum[phase] = metric_sum[phase] + {2'b00, magnitude_i} + {2'b00, magnitude_q};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_q[0] <= '0;
      metric_q[1] <= '0;
    end else begin
      metric_q[0] <= metric_sum[0];
      metric_q[1] <= metric_sum[1];
    end
  end

  // threshold of the dwell at the metric stage
  logic [14:0] threshold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_q <= '0;
    end else if (metric_first_q) begin
      threshold_q <= working_threshold;
    end
  end

  // compare stage
  logic [14:0] cycle_metric;
  logic        cycle_phase;
  logic [14:0] compare_metric_q;
  logic        compare_phase_q;
  logic        compare_candidate_q;
  logic        compare_parity_q;
  logic [7:0]  compare_beam_q;
  logic [19:0] compare_dwell_cycle_q;

  assign cycle_phase  = metric_q[1] > metric_q[0];
  assign cycle_metric = cycle_phase ? metric_q[1] : metric_q[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_metric_q      <= '0;
      compare_phase_q       <= 1'b0;
      compare_candidate_q   <= 1'b0;
      compare_parity_q      <= 1'b0;
      compare_beam_q        <= '0;
      compare_dwell_cycle_q <= '0;
    end else begin
      compare_metric_q      <= cycle_metric;
      compare_phase_q       <= cycle_phase;
      compare_candidate_q   <= metric_eligible_q & (cycle_metric >= threshold_q) & (cycle_metric > compare_metric_q);
      compare_parity_q      <= metric_parity_q;
      compare_beam_q        <= metric_beam_q;
      compare_dwell_cycle_q <= metric_dwell_cycle_q;
    end
  end

  // peak against the next metric, both phases at once
  assign detect_now         = compare_candidate_q & (compare_metric_q >= metric_q[0]) & (compare_metric_q >= metric_q[1]);
  assign detect_beam        = compare_beam_q;
  assign detect_dwell_cycle = compare_dwell_cycle_q;
  assign detect_phase       = compare_phase_q;
  assign detect_parity      = compare_parity_q;

  // descriptor
  logic [11:0] sequence_q;
  logic [63:0] descriptor;

  assign descriptor = {
    sequence_q,
    compare_dwell_cycle_q,
    5'd0,
    compare_metric_q,
    1'b0,
    capture_writer_half,
    capture_other_free,
    compare_phase_q,
    compare_beam_q
  };

  always_ff @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) begin
      sequence_q <= '0;
    end else if (detect_now) begin
      sequence_q <= sequence_q + 12'd1;
    end
  end

  // output register and three buffered descriptors
  logic [63:0] buffer_q [BUFFER_DEPTH];
  logic [1:0]  buffer_count_q;
  logic [1:0]  buffer_read_q;
  logic [1:0]  buffer_write_q;
  logic        desc_valid_q;
  logic [63:0] desc_data_q;
  logic [2:0]  held;
  logic        push;
  logic        pop;
  logic        output_free;
  logic        load_from_buffer;
  logic        load_direct;
  logic        enqueue;
  logic [63:0] buffer_head;

  assign held             = {2'b00, desc_valid_q} + {1'b0, buffer_count_q};
  assign push             = detect_now & (held != 3'd4);
  assign pop              = desc_valid_q & desc_ready;
  assign output_free      = ~desc_valid_q | pop;
  assign load_from_buffer = output_free & (buffer_count_q != 2'd0);
  assign load_direct      = output_free & (buffer_count_q == 2'd0) & push;
  assign enqueue          = push & ~load_direct;

  // the read pointer never reaches 3
  always_comb begin
    case (buffer_read_q)
      2'd1:    buffer_head = buffer_q[1];
      2'd2:    buffer_head = buffer_q[2];
      default: buffer_head = buffer_q[0];
    endcase
  end

  always_ff @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid_q <= 1'b0;
      desc_data_q  <= '0;
    end else if (output_free) begin
      desc_valid_q <= load_from_buffer | load_direct;
      if (load_from_buffer) begin
        desc_data_q <= buffer_head;
      end else if (load_direct) begin
        desc_data_q <= descriptor;
      end else begin
        desc_data_q <= '0;
      end
    end
  end

  always_ff @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count_q <= '0;
      buffer_read_q  <= '0;
      buffer_write_q <= '0;
      for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
        buffer_q[entry] <= '0;
      end
    end else begin
      if (enqueue) begin
        buffer_q[buffer_write_q] <= descriptor;
        buffer_write_q           <= (buffer_write_q == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : buffer_write_q + 2'd1;
      end
      if (load_from_buffer) begin
        buffer_read_q <= (buffer_read_q == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : buffer_read_q + 2'd1;
      end
      buffer_count_q <= buffer_count_q + {1'b0, enqueue} - {1'b0, load_from_buffer};
    end
  end

  assign desc_valid    = desc_valid_q;
  assign desc_data     = desc_data_q;
  assign fifo_nonempty = desc_valid_q | (buffer_count_q != 2'd0);
  assign fifo_level    = held;

  // start of the aligned stream, for the pair after the header
  logic out_sof_q;

  always_ff @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) begin
      out_sof_q <= 1'b0;
    end else begin
      out_sof_q <= detect_now & metric_valid_q & metric_open_q & (metric_parity_q == compare_parity_q);
    end
  end

  assign out_sof = out_sof_q;

  assign event_detection     = detect_now;
  assign event_fifo_overflow = detect_now & ~push;

endmodule
