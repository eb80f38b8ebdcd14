module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  // the prover's view of the kit's cell: a latch open while CLK is low, then an AND
  logic open_q;

  always_latch begin
    if (!CLK)
      open_q = GATE | SCE;
  end

  assign GCLK = CLK & open_q;

endmodule
