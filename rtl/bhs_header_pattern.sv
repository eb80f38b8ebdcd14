module bhs_header_pattern
  import bhs_pkg::*;
(
  input  logic [63:0] code,
  output logic [89:0] header_bits
);

  // start of frame, then the signaling code, both most significant bit first
  for (genvar n = 0; n < SOF_SYMBOLS; n++) begin : g_sof
    assign header_bits[n] = SOF_PATTERN[SOF_SYMBOLS-1-n];
  end

  for (genvar i = 0; i < 64; i++) begin : g_code
    assign header_bits[SOF_SYMBOLS+i] = code[63-i];
  end

endmodule
