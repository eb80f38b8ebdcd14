module bhs_gate_properties
  import bhs_pkg::*;
(
  input logic             clk,
  input logic             s_axi_aclk,
  input logic             scan_en,
  input logic             dwell_enable,
  input logic             fifo_nonempty,
  input logic             clk_front_end,
  input logic [LANES-1:0] clk_lane,
  input logic             clk_peak,
  input logic             clk_output,
  input logic             clk_axi,
  input logic             s_axi_awvalid,
  input logic             s_axi_wvalid,
  input logic             s_axi_arvalid,
  input logic             s_axi_bvalid,
  input logic             s_axi_rvalid,
  input logic             irq,
  input logic             write_ready,
  input logic             read_ready,
  input logic             request_pending,
  input logic             core_irq,
  input logic             core_running,
  input logic             axi_up
);

  // Each gate's conditions, held like its latch while the clock is high. Nothing is claimed before
  // the clock's first fall, since the latches start unknown.
  logic core_low_seen = 1'b0;
  logic axi_low_seen = 1'b0;
  logic dwell_closed;
  logic output_closed;
  logic axi_closed;
  logic bus_idle;

  assign bus_idle = !s_axi_awvalid && !s_axi_wvalid && !s_axi_arvalid && !write_ready && !read_ready &&
                    !s_axi_bvalid && !s_axi_rvalid;

  always_ff @(negedge clk)
    core_low_seen <= 1'b1;

  always_ff @(negedge s_axi_aclk)
    axi_low_seen <= 1'b1;

  always_latch begin
    if (!clk) begin
      dwell_closed = !dwell_enable && !scan_en;
      output_closed = !dwell_enable && !fifo_nonempty && !scan_en;
    end
  end

  always_latch begin
    if (!s_axi_aclk)
      axi_closed = bus_idle && !request_pending && irq == core_irq && core_running && axi_up && !scan_en;
  end

  // a closed gate's clock stays low through the next high phase, and every gated clock is low while its
  // root clock is low
  always_comb begin
`ifdef GATE_FRONT_END
    assert (!clk_front_end || (clk && !(core_low_seen && dwell_closed)));
`endif
`ifdef GATE_LANES
    for (int lane = 0; lane < LANES; lane++)
      assert (!clk_lane[lane] || (clk && !(core_low_seen && dwell_closed)));
`endif
`ifdef GATE_PEAK
    assert (!clk_peak || (clk && !(core_low_seen && dwell_closed)));
`endif
`ifdef GATE_OUTPUT
    assert (!clk_output || (clk && !(core_low_seen && output_closed)));
`endif
`ifdef GATE_AXI
    assert (!clk_axi || (s_axi_aclk && !(axi_low_seen && axi_closed)));
`endif
  end

endmodule

bind godollo_bhs bhs_gate_properties u_gate_properties (
  .clk             (clk),
  .s_axi_aclk      (s_axi_aclk),
  .scan_en         (scan_en),
  .dwell_enable    (dwell_enable),
  .fifo_nonempty   (fifo_nonempty),
  .clk_front_end   (clk_front_end),
  .clk_lane        (clk_lane),
  .clk_peak        (clk_peak),
  .clk_output      (clk_output),
  .clk_axi         (clk_axi),
  .s_axi_awvalid   (s_axi_awvalid),
  .s_axi_wvalid    (s_axi_wvalid),
  .s_axi_arvalid   (s_axi_arvalid),
  .s_axi_bvalid    (s_axi_bvalid),
  .s_axi_rvalid    (s_axi_rvalid),
  .irq             (irq),
  .write_ready     (u_axi_slave.write_ready),
  .read_ready      (u_axi_slave.read_ready),
  .request_pending (u_axi_slave.request_pending),
  .core_irq        (core_irq),
  .core_running    (u_axi_slave.core_running),
  .axi_up          (u_axi_slave.axi_up)
);
