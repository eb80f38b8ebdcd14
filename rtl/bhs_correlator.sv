module bhs_correlator
  import bhs_pkg::*;
(
  input  logic [LANES-1:0]    clk,
  input  logic                rst_n,
  input  logic [31:0]         current_sample,
  input  logic [LANES*32-1:0] lagged_sample,
  input  logic                pattern_load,
  input  logic [63:0]         code,
  output logic [LANES*48-1:0] correlation
);

  logic [89:0] header_bits;

  bhs_header_pattern u_header_pattern (
    .code        (code),
    .header_bits (header_bits)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    bhs_correlator_lane #(
      .LAG (lane + 1)
    ) u_lane (
      .clk            (clk[lane]),
      .rst_n          (rst_n),
      .current_sample (current_sample),
      .lagged_sample  (lagged_sample[lane*32 +: 32]),
      .pattern_load   (pattern_load),
      .header_bits    (header_bits),
      .correlation    (correlation[lane*48 +: 48])
    );
  end

endmodule
