module bhs_reset_sync #(
  parameter int ENTRY_DELAY = 0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic request_n
);

  logic stage_1;
  logic stage_2;
  logic domain_rst_n;

  if (ENTRY_DELAY == 0) begin : g_async_entry

    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage_1 <= 1'b0;
        stage_2 <= 1'b0;
      end else begin
        stage_1 <= 1'b1;
        stage_2 <= stage_1;
      end
    end

    assign domain_rst_n = stage_2;

  end else begin : g_sync_entry

    // Assertion is synchronized too and held back by ENTRY_DELAY cycles, so
    // the other domain sees request_n first and closes its side before this
    // domain's registers change. These flops are the reset generator itself
    // and have no reset of their own.
    logic [ENTRY_DELAY-1:0] entry_q;
    logic                   domain_rst_n_q;

    always_ff @(posedge clk) begin
      stage_1        <= rst_n_in;
      stage_2        <= stage_1;
      entry_q        <= {entry_q[ENTRY_DELAY-2:0], stage_2};
      domain_rst_n_q <= stage_2 | (|entry_q);
    end

    assign domain_rst_n = domain_rst_n_q;

  end

  // the tester drives the reset pin directly in scan mode
  assign rst_n_out = scan_mode ? rst_n_in : domain_rst_n;
  assign request_n = scan_mode ? rst_n_in : stage_2 & domain_rst_n;

endmodule
