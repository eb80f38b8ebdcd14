`timescale 1ns/1ps

module scan_shift_tb;

  localparam real CLK_PERIOD_NS = 50.0;
  localparam real SAMPLE_LEAD_NS = 5.0;
  localparam int CHAINS = 16;
  localparam int GUARD = 8;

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

  int chain_length [CHAINS];
  int longest;
  logic pattern [$];

  // both clocks at the tester's rate, in phase
  initial begin
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b1;
      s_axi_aclk = 1'b1;
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b0;
      s_axi_aclk = 1'b0;
    end
  end

  // zeros, a walking one, zeros to carry it through the longest chain, then an alternating run as long
  // as that chain; the zeros around both parts pin the delay, which the alternating run alone would not
  function automatic void build_pattern();
    pattern.delete();
    repeat (GUARD) pattern.push_back(1'b0);
    pattern.push_back(1'b1);
    repeat (longest + GUARD) pattern.push_back(1'b0);
    for (int bit_index = 0; bit_index < longest + 1; bit_index++)
      pattern.push_back(bit_index % 2 == 0);
    repeat (GUARD) pattern.push_back(1'b0);
  endfunction

  function automatic logic expected_bit(int position);
    return (position >= 0 && position < pattern.size()) ? pattern[position] : 1'b0;
  endfunction

  initial begin
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    logic first_value [CHAINS];
    int seen_delay [CHAINS];
    int cycles;
    int passed;
    int failed;
    logic missing;

    // chain lengths as the stitching step reported them
    missing = 1'b0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain])) begin
        $display("chain %0d: no length given", chain);
        missing = 1'b1;
      end else if (chain_length[chain] > longest)
        longest = chain_length[chain];
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      seen_delay[chain] = -1;
    end
    if (missing) begin
      $error("chain lengths missing");
      $display("scan_shift: 0 passed, %0d failed", CHAINS);
      $finish;
    end
    build_pattern();
    cycles = pattern.size() + longest + GUARD;

    // shift mode, resets held high, functional inputs at rest
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    in_valid = 1'b0;
    in_data = '0;
    sf_tick = 1'b0;
    desc_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b0;

    // cycle k drives bit k after the falling edge and samples before the rising edge, where a chain of
    // length L shows bit k - L
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = {CHAINS{expected_bit(cycle)}};
      #(CLK_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - chain_length[chain];
        if (position < 0)
          continue;
        if (scan_out[chain] === 1'b1 && seen_delay[chain] < 0)
          seen_delay[chain] = cycle - GUARD;
        if (scan_out[chain] !== expected_bit(position)) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = cycle;
            first_value[chain] = scan_out[chain];
          end
          mismatches[chain]++;
        end
      end
    end

    // report
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && seen_delay[chain] == chain_length[chain]) begin
        passed++;
        $display("chain %0d: %0d flops, passed", chain, chain_length[chain]);
      end else begin
        failed++;
        $display("chain %0d: %0d flops, failed: walking one after %0d cycles, %0d bits wrong, the first in cycle %0d (%b, expected %b)",
                 chain, chain_length[chain], seen_delay[chain], mismatches[chain], first_mismatch[chain],
                 first_value[chain], expected_bit(first_mismatch[chain] - chain_length[chain]));
      end
    end
    $display("shifted %0d cycles at %0.1f ns", cycles, CLK_PERIOD_NS);
    if (failed > 0)
      $error("%0d chains failed", failed);
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
