`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD_NS = 6.25;
  localparam real SAMPLE_LEAD_NS = 0.5;
  localparam real RELEASE_DELAY_NS = 1.0;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;
  localparam int IDLE_CYCLES = 200;
  localparam int PORTS = 16;

  // design ports
  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [39:0] in_data;
  logic        sf_tick;
  logic        out_valid;
  logic [47:0] out_data;
  logic        out_sof;
  logic [7:0]  out_beam;
  logic        desc_valid;
  logic [63:0] desc_data;
  logic        desc_ready;
  logic        s_axi_aclk;
  logic        s_axi_aresetn;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  godollo_bhs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .sf_tick       (sf_tick),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_sof       (out_sof),
    .out_beam      (out_beam),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // results by port
  string port_name [PORTS];
  int    unknown_cycles [PORTS];
  int    first_cycle [PORTS];
  string first_value [PORTS];
  int    cycle;

  // s_axi_aclk is clk divided by two, both rising in the same time step
  initial begin
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b1;
      s_axi_aclk = !s_axi_aclk;
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  task automatic check(int index, string name, logic [63:0] value, int width);
    port_name[index] = name;
    if ((^value) === 1'bx) begin
      if (unknown_cycles[index] == 0) begin
        first_cycle[index] = cycle;
        first_value[index] = "";
        for (int bit_index = width - 1; bit_index >= 0; bit_index--)
          first_value[index] = {first_value[index], $sformatf("%b", value[bit_index])};
      end
      unknown_cycles[index]++;
    end
  endtask

  task automatic check_outputs();
    check(0,  "out_valid",     out_valid,     $bits(out_valid));
    check(1,  "out_sof",       out_sof,       $bits(out_sof));
    check(2,  "out_beam",      out_beam,      $bits(out_beam));
    check(3,  "out_data",      out_data,      $bits(out_data));
    check(4,  "desc_valid",    desc_valid,    $bits(desc_valid));
    check(5,  "desc_data",     desc_data,     $bits(desc_data));
    check(6,  "s_axi_awready", s_axi_awready, $bits(s_axi_awready));
    check(7,  "s_axi_wready",  s_axi_wready,  $bits(s_axi_wready));
    check(8,  "s_axi_bvalid",  s_axi_bvalid,  $bits(s_axi_bvalid));
    check(9,  "s_axi_bresp",   s_axi_bresp,   $bits(s_axi_bresp));
    check(10, "s_axi_arready", s_axi_arready, $bits(s_axi_arready));
    check(11, "s_axi_rvalid",  s_axi_rvalid,  $bits(s_axi_rvalid));
    check(12, "s_axi_rresp",   s_axi_rresp,   $bits(s_axi_rresp));
    check(13, "s_axi_rdata",   s_axi_rdata,   $bits(s_axi_rdata));
    check(14, "irq",           irq,           $bits(irq));
    check(15, "scan_out",      scan_out,      $bits(scan_out));
  endtask

  initial begin
    int passed;
    int failed;

    // every input known, both resets asserted
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    sf_tick = 1'b0;
    desc_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    foreach (unknown_cycles[index]) begin
      unknown_cycles[index] = 0;
      first_cycle[index] = -1;
    end

    // release both resets together, clear of the clock edges
    repeat (RESET_CYCLES) @(posedge clk);
    #(RELEASE_DELAY_NS);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;

    // idle, sampled just before each rising edge
    for (cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      #(CLK_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
      if (cycle > SETTLE_CYCLES)
        check_outputs();
      @(posedge clk);
    end

    // report
    passed = 0;
    failed = 0;
    for (int index = 0; index < PORTS; index++) begin
      if (unknown_cycles[index] == 0) begin
        passed++;
        $display("%s: known", port_name[index]);
      end else begin
        failed++;
        $display("%s: unknown in %0d cycles, first in cycle %0d after release, %s",
                 port_name[index], unknown_cycles[index], first_cycle[index], first_value[index]);
      end
    end
    $display("checked cycles %0d to %0d after release", SETTLE_CYCLES + 1, IDLE_CYCLES);
    if (failed > 0)
      $error("%0d outputs unknown after reset", failed);
    $display("reset_xcheck: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
