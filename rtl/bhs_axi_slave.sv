module bhs_axi_slave (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_up,
  input  logic        axi_clk,
  input  logic        axi_clk_gated,
  input  logic        axi_rst_n,
  output logic        axi_clock_enable,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  output logic        register_request,
  output logic        register_write,
  output logic [15:0] register_address,
  output logic [31:0] register_write_data,
  input  logic        register_done,
  input  logic        register_error,
  input  logic [31:0] register_read_data,
  input  logic        core_irq
);

  // each side's view of the other side's reset
  logic core_running;
  logic axi_running;
  logic axi_up;

  // The AXI reset asserts asynchronously, so the transfer registers, which
  // the core samples, are cleared only from synchronized views of it. These
  // two synchronizers therefore take no reset from it.
  bhs_sync u_core_reset_view (
    .clk      (axi_clk),
    .rst_n    (1'b1),
    .data_in  (core_up),
    .data_out (core_running)
  );

  bhs_sync u_axi_reset_seen (
    .clk      (axi_clk),
    .rst_n    (1'b1),
    .data_in  (axi_rst_n),
    .data_out (axi_up)
  );

  bhs_sync u_axi_reset_view (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (axi_rst_n),
    .data_out (axi_running)
  );

  // transfer registers, AXI side
  logic        request_pending;
  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;

  // transfer registers, core side
  logic        acknowledge_toggle;
  logic        answer_valid;
  logic        answer_error;
  logic [31:0] answer_data;

  // AXI side state
  logic        write_ready;
  logic        read_ready;
  logic        write_error;
  logic        read_error;

  logic        write_accepted;
  logic        read_accepted;
  logic        access_accepted;
  logic        bus_idle;
  logic        answer_arrived;
  logic        core_lost;
  logic        refused;
  logic        respond;
  logic        respond_write;
  logic        respond_error;
  logic        axi_transfer_clear;

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bresp   = {write_error, 1'b0};
  assign s_axi_rresp   = {read_error, 1'b0};

  assign write_accepted  = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign read_accepted   = read_ready & s_axi_arvalid;
  assign access_accepted = write_accepted | read_accepted;

  assign bus_idle = ~request_pending & ~s_axi_bvalid & ~s_axi_rvalid & ~write_ready & ~read_ready;

  // A cleared acknowledge toggle can equal the request toggle, so an answer
  // also needs answer_valid, which the same clear drops. A core reset under
  // a pending access, or seen in the cycle of an accept, answers SLVERR.
  assign answer_arrived = request_pending & answer_valid & (acknowledge_toggle == request_toggle);
  assign core_lost      = request_pending & ~core_running & ~answer_arrived;
  assign refused        = access_accepted & ~core_running;
  assign respond        = answer_arrived | core_lost | refused;
  assign respond_write  = request_pending ? request_write : write_accepted;
  assign respond_error  = answer_arrived ? answer_error : 1'b1;

  // the other domain samples these, so no asynchronous reset
  assign axi_transfer_clear = ~axi_up | ~core_running;

  // ready for one cycle, a write first
  always_ff @(posedge axi_clk_gated or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
    end else begin
      write_ready <= bus_idle & axi_up & core_running & s_axi_awvalid & s_axi_wvalid;
      read_ready  <= bus_idle & axi_up & core_running & s_axi_arvalid & ~(s_axi_awvalid & s_axi_wvalid);
    end
  end

  // request to the core
  always_ff @(posedge axi_clk_gated) begin
    if (axi_transfer_clear) begin
      request_pending <= 1'b0;
      request_toggle  <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else if (access_accepted) begin
      request_pending <= 1'b1;
      request_toggle  <= ~request_toggle;
      request_write   <= write_accepted;
      request_address <= write_accepted ? s_axi_awaddr : s_axi_araddr;
      if (write_accepted) begin
        request_data <= s_axi_wdata;
      end
    end else if (answer_arrived) begin
      request_pending <= 1'b0;
    end
  end

  // write response
  always_ff @(posedge axi_clk_gated or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_bvalid <= 1'b0;
      write_error  <= 1'b0;
    end else if (respond && respond_write) begin
      s_axi_bvalid <= 1'b1;
      write_error  <= respond_error;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // read response
  always_ff @(posedge axi_clk_gated or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_rvalid <= 1'b0;
      read_error   <= 1'b0;
      s_axi_rdata  <= '0;
    end else if (respond && !respond_write) begin
      s_axi_rvalid <= 1'b1;
      read_error   <= respond_error;
      s_axi_rdata  <= answer_arrived ? answer_data : '0;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  // interrupt
  always_ff @(posedge axi_clk_gated or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= core_irq & core_running;
    end
  end

  // clock gate enable
  assign axi_clock_enable = s_axi_awvalid
                          | s_axi_wvalid
                          | s_axi_arvalid
                          | write_ready
                          | read_ready
                          | s_axi_bvalid
                          | s_axi_rvalid
                          | request_pending
                          | (irq ^ (core_irq & core_running))
                          | ~core_running
                          | ~axi_up;

  // core side
  logic core_transfer_clear;
  logic request_seen;
  logic access_start;
  logic answer_owed;

  // A cleared request toggle can differ from the acknowledge toggle, so a
  // request also needs request_pending, which the same clear drops.
  assign core_transfer_clear = ~core_rst_n | ~axi_running;
  assign request_seen        = request_pending & (request_toggle ^ acknowledge_toggle);
  assign access_start        = request_seen & ~register_request & axi_running & core_up;

  // The copy for the core registers is core state only and keeps its
  // asynchronous reset. An AXI reset must not disturb an access that has
  // already started, it only withdraws the answer.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      register_request    <= 1'b0;
      register_write      <= 1'b0;
      register_address    <= '0;
      register_write_data <= '0;
      answer_owed         <= 1'b0;
    end else begin
      if (access_start) begin
        register_request    <= 1'b1;
        register_write      <= request_write;
        register_address    <= request_address;
        register_write_data <= request_data;
      end else if (register_done) begin
        register_request <= 1'b0;
      end

      if (!axi_running) begin
        answer_owed <= 1'b0;
      end else if (access_start) begin
        answer_owed <= 1'b1;
      end else if (register_done) begin
        answer_owed <= 1'b0;
      end
    end
  end

  // answer to the AXI side
  always_ff @(posedge clk) begin
    if (core_transfer_clear) begin
      acknowledge_toggle <= 1'b0;
      answer_valid       <= 1'b0;
      answer_error       <= 1'b0;
      answer_data        <= '0;
    end else if (register_done && register_request && answer_owed) begin
      acknowledge_toggle <= ~acknowledge_toggle;
      answer_valid       <= 1'b1;
      answer_error       <= register_error;
      answer_data        <= register_read_data;
    end else if (access_start) begin
      answer_valid <= 1'b0;
    end
  end

endmodule
