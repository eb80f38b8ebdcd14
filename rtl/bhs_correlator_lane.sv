module bhs_correlator_lane #(
  parameter int LAG = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] current_sample,
  input  logic [31:0] lagged_sample,
  input  logic        pattern_load,
  input  logic [89:0] header_bits,
  output logic [47:0] correlation
);

  localparam int TAPS = 90 - LAG;
  localparam int SEGMENT_TAPS = 16;
  localparam int SEGMENTS = (TAPS + SEGMENT_TAPS - 1) / SEGMENT_TAPS;

  // bits that hold a sum of terms in [-16, 16]
  function automatic int sum_width(input int terms);
    int width;
    width = 1;
    for (int bound = 16 * terms; bound > 0; bound = bound / 2) begin
      width = width + 1;
    end
    return width;
  endfunction

  // round half away from zero at bit 10, saturate to 5 bits
  function automatic logic [4:0] round_saturate(input logic [16:0] value);
    logic [16:0] biased;
    logic [6:0] rounded;
    logic [4:0] result;
    biased = value + 17'd511 + {16'd0, ~value[16]};
    rounded = biased[16:10];
    result = rounded[4:0];
    if (!rounded[6] && rounded[5:4] != 2'b00) begin
      result = 5'b01111;
    end
    if (rounded[6] && rounded[5:4] != 2'b11) begin
      result = 5'b10000;
    end
    return result;
  endfunction

  // the term comes back inverted when negated, with its carry-in in bit 12,
  // so every tap costs a single adder
  function automatic logic [12:0] tap_term(
    input logic [9:0] product,
    input logic       sign,
    input int         tap,
    input bit         imag_part
  );
    bit rotate;
    bit header_even;
    logic [4:0] operand;
    logic negate;
    rotate = LAG % 2 == 1;
    header_even = (89 - tap) % 2 == 0;
    operand = (rotate ^ imag_part) ? product[9:5] : product[4:0];
    negate = sign ^ (rotate && (header_even ^ imag_part));
    return {negate, {{7{operand[4]}}, operand} ^ {12{negate}}};
  endfunction

  // each segment loads its signs one cycle after the segment before it, as
  // its products arrive one cycle later, so every product meets the signs of
  // its own dwell in all segments; header_bits holds for the whole dwell
  wire [SEGMENTS-1:0] segment_load;

  assign segment_load[0] = pattern_load;

  for (genvar segment = 1; segment < SEGMENTS; segment++) begin : g_load
    logic segment_load_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        segment_load_q <= 1'b0;
      end else begin
        segment_load_q <= segment_load[segment - 1];
      end
    end

    assign segment_load[segment] = segment_load_q;
  end

  wire [TAPS-1:0] tap_sign;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_sign
    localparam int SYMBOL = 89 - tap;

    logic tap_sign_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tap_sign_q <= 1'b0;
      end else if (segment_load[tap / SEGMENT_TAPS]) begin
        tap_sign_q <= header_bits[SYMBOL] ^ header_bits[SYMBOL - LAG];
      end
    end

    assign tap_sign[tap] = tap_sign_q;
  end

  for (genvar phase = 0; phase < 2; phase++) begin : g_phase
    logic signed [7:0] current_real;
    logic signed [7:0] current_imag;
    logic signed [7:0] lagged_real;
    logic signed [7:0] lagged_imag;
    logic signed [16:0] product_real;
    logic signed [16:0] product_imag;
    logic [9:0] product_q;
    wire [9:0] segment_product [SEGMENTS];

    // differential product
    assign current_real = current_sample[16*phase +: 8];
    assign current_imag = current_sample[16*phase+8 +: 8];
    assign lagged_real = lagged_sample[16*phase +: 8];
    assign lagged_imag = lagged_sample[16*phase+8 +: 8];
    assign product_real = current_real * lagged_real + current_imag * lagged_imag;
    assign product_imag = current_imag * lagged_real - current_real * lagged_imag;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_q <= '0;
      end else begin
        product_q <= {round_saturate(product_imag), round_saturate(product_real)};
      end
    end

    // segment s sees the product s cycles late and holds its partial sums
    // s cycles late too, so each product net loads a single segment
    assign segment_product[0] = product_q;

    for (genvar segment = 1; segment < SEGMENTS; segment++) begin : g_delay
      logic [9:0] segment_product_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          segment_product_q <= '0;
        end else begin
          segment_product_q <= segment_product[segment - 1];
        end
      end

      assign segment_product[segment] = segment_product_q;
    end

    for (genvar part = 0; part < 2; part++) begin : g_part
      wire signed [11:0] segment_feed [1:SEGMENTS-1];

      for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
        localparam int FIRST = segment * SEGMENT_TAPS;
        localparam int LAST = (TAPS - FIRST < SEGMENT_TAPS) ? TAPS - 1 : FIRST + SEGMENT_TAPS - 1;

        wire signed [11:0] running [FIRST+1:LAST];

        // the first tap of a later segment has no register, and its term is
        // the third operand of the last tap of the segment before
        for (genvar tap = (segment == 0 ? 0 : FIRST + 1); tap <= LAST; tap++) begin : g_tap
          localparam int WIDTH = sum_width(TAPS - tap);

          logic [12:0] term;
          logic signed [WIDTH-1:0] sum;

          assign term = tap_term(segment_product[segment], tap_sign[tap], tap, part);

          if (tap == TAPS - 1) begin : g_add
            assign sum = term[WIDTH-1:0] + WIDTH'(term[12]);
          end else if (tap == LAST) begin : g_add
            logic [12:0] head_term;

            assign head_term = tap_term(segment_product[segment + 1], tap_sign[tap + 1], tap + 1, part);
            assign sum = segment_feed[segment + 1][WIDTH-1:0] + head_term[WIDTH-1:0] + WIDTH'(head_term[12]) + term[WIDTH-1:0] + WIDTH'(term[12]);
          end else begin : g_add
            assign sum = running[tap + 1][WIDTH-1:0] + term[WIDTH-1:0] + WIDTH'(term[12]);
          end

          if (tap == 0) begin : g_register
            logic signed [WIDTH-1:0] correlation_q;

            always_ff @(posedge clk or negedge rst_n) begin
              if (!rst_n) begin
                correlation_q <= '0;
              end else begin
                correlation_q <= sum;
              end
            end

            assign correlation[24*phase + 12*part +: 12] = 12'(correlation_q);
          end else begin : g_register
            logic signed [WIDTH-1:0] partial_sum_q;

            always_ff @(posedge clk or negedge rst_n) begin
              if (!rst_n) begin
                partial_sum_q <= '0;
              end else begin
                partial_sum_q <= sum;
              end
            end

            assign running[tap] = 12'(partial_sum_q);
          end
        end

        if (segment > 0) begin : g_feed
          assign segment_feed[segment] = running[FIRST + 1];
        end
      end
    end
  end

endmodule
