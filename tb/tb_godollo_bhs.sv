`timescale 1ns/1ps

module tb_godollo_bhs;
  import bhs_bench_pkg::*;

  localparam int MAX_CYCLES      = 1 << 18;
  localparam int MAX_CONFIG      = 1 << 14;
  localparam int MAX_DESCRIPTORS = 1 << 12;
  localparam int MAX_HOPS        = 1 << 12;
  localparam int MAX_WRITES      = 1 << 10;
  localparam int MAX_CHECKS      = 1 << 12;
  localparam int RESET_CYCLES    = 16;
  // rst_n falling in cycle c puts the core domain in reset from cycle c + 13
  localparam int CORE_RESET_ENTRY = 14;
  localparam int DRAIN_CYCLES    = 400;
  localparam int STREAM_DELAY    = 6;
  localparam int HEADER_BOUND    = 9;
  localparam int HOP_BOUND       = 5;
  localparam int IRQ_BOUND       = 40;
  // AXI edges after the release of s_axi_aresetn at which no access may be accepted
  localparam int AXI_CLOSED_EDGES = 5;
  localparam int AXI_TIMEOUT     = 4000;
  localparam real SAMPLE_LEAD_NS = 0.1;
  localparam real DRIVE_DELAY_NS = 1.0;

  // design ports
  logic        clk;
  logic        rst_n;
  int          core_reset_age = 0;
  bit          core_down = 1'b0;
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

  // run state
  string  test_name;
  real    period_ns;
  longint core_cycle;
  longint watchdog_cycles;
  bit     axi_phase;
  bit     armed;
  int     mismatches;
  int     max_mismatches;
  bit     random_delays;

  event core_sample;
  event core_drive;
  event axi_sample;
  event axi_drive;

  // vectors of one model case
  logic [31:0] params [16];
  logic [47:0] config_words [MAX_CONFIG];
  logic [43:0] stim [MAX_CYCLES];
  logic [59:0] expected_out [MAX_CYCLES];
  logic [63:0] expected_desc [MAX_DESCRIPTORS];
  logic [31:0] desc_time [MAX_DESCRIPTORS];
  logic [31:0] hop_time [MAX_HOPS];
  logic [31:0] opening_time [MAX_HOPS];
  logic [71:0] runtime_writes [MAX_WRITES];
  logic [95:0] final_checks [MAX_CHECKS];
  int          case_cycles;
  int          config_count;
  int          desc_count;
  int          hop_count;
  int          write_count;
  int          check_count;
  int          ready_low_from;
  int          ready_low_to;

  // stream state
  int     stream_cycle;
  bit     streaming;
  bit     compare_on;
  bit     descriptors_on;
  bit     dark_on;
  bit     quiet_from_on;
  int     quiet_from;
  real    cycle0_time_ns;
  bit     observed_valid [MAX_CYCLES];
  logic [7:0] observed_beam [MAX_CYCLES];

  // expected descriptor queue
  int     desc_pushed;
  int     desc_popped;
  int     desc_seen;
  bit     desc_found_empty [MAX_DESCRIPTORS];
  bit     desc_shown;
  int     header_latency_max;
  int     hop_latency_max;
  int     header_latency_count;
  int     hop_latency_count;
  int     hop_latency_worst;
  int     hop_bound;

  // AXI access records
  typedef struct packed {
    logic [15:0] addr;
    logic [31:0] data;
    bit          core_reset_hit;
    longint      accept_cycle;
  } access_t;

  typedef struct packed {
    bit          presented;
    bit          accepted;
    bit          responded;
    bit          aborted;
    logic [1:0]  resp;
    logic [31:0] data;
    longint      present_cycle;
    longint      accept_cycle;
    longint      valid_cycle;
    longint      response_cycle;
  } axi_result_t;

  // AXI monitor
  access_t     write_queue[$];
  access_t     read_queue[$];
  int          write_accepts;
  int          read_accepts;
  int          write_presents;
  int          read_presents;
  int          axi_reset_count;
  int          axi_release_edge;
  bit          axi_release_checked;
  int          axi_release_accepts;
  longint      core_release_cycle;
  bit          previous_bvalid;
  bit          previous_bready;
  logic [1:0]  previous_bresp;
  bit          previous_rvalid;
  bit          previous_rready;
  logic [1:0]  previous_rresp;
  logic [31:0] previous_rdata;

  // channel servers
  bit          write_channel_busy;
  bit          read_channel_busy;
  int          write_requests;
  int          write_completions;
  int          read_requests;
  int          read_completions;
  logic [15:0] write_request_addr;
  logic [31:0] write_request_data;
  int          write_request_delays [3];
  axi_result_t write_request_result;
  logic [15:0] read_request_addr;
  int          read_request_delays [2];
  axi_result_t read_request_result;

  // checked accesses
  bit          access_busy;
  int          access_requests;
  int          access_completions;
  bit          access_is_write;
  logic [15:0] access_addr;
  logic [31:0] access_data;
  bit          access_compare;
  bit          access_by_address;
  logic [1:0]  access_resp;
  string       access_label;
  logic [31:0] access_read_data;

  // failures are queued with their cycle and printed by one process, because the simulator copies
  // a function into every place that calls it
  string  failure_text [$];
  longint failure_where [$];
  string  phase;

  function automatic void failure(string text);
    failure_text.push_back(phase == "" ? text : {text, " (", phase, ")"});
    failure_where.push_back({streaming, 31'(stream_cycle), 32'(core_cycle)});
  endfunction

  function automatic void mismatch(string signal, logic [127:0] expected, logic [127:0] seen);
    failure($sformatf("%s expected 0x%0h seen 0x%0h", signal, expected, seen));
  endfunction

  function automatic void print_failures();
    longint where;
    while (failure_text.size() > 0) begin
      where = failure_where.pop_front();
      mismatches++;
      if (mismatches <= max_mismatches) begin
        if (where[63])
          $display("MISMATCH cycle %0d (core cycle %0d): %s", where[62:32], where[31:0], failure_text.pop_front());
        else
          $display("MISMATCH core cycle %0d: %s", where[31:0], failure_text.pop_front());
      end else
        void'(failure_text.pop_front());
    end
    if (mismatches >= max_mismatches) begin
      $display("BENCH FAIL %s: %0d mismatches, stopped", test_name, mismatches);
      $finish;
    end
  endfunction

  function automatic void conclude();
    if (write_queue.size() != 0 || read_queue.size() != 0)
      failure($sformatf("%0d writes and %0d reads accepted and never answered", write_queue.size(), read_queue.size()));
    print_failures();
    $display("FIGURE cycles %0d", core_cycle);
    if (mismatches == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, mismatches);
      $error("bench failed");
    end
    $finish;
  endfunction

  // clocks
  task automatic clock_loop();
    #(period_ns / 2.0);
    forever begin
      #(period_ns / 2.0 - SAMPLE_LEAD_NS);
      core_reset_age = rst_n === 1'b0 ? core_reset_age + 1 : 0;
      core_down = core_reset_age >= CORE_RESET_ENTRY;
      -> core_sample;
      if (axi_phase)
        -> axi_sample;
      #(SAMPLE_LEAD_NS);
      clk = 1'b1;
      s_axi_aclk = axi_phase;
      core_cycle++;
      if (core_cycle > watchdog_cycles) begin
        print_failures();
        $display("BENCH FAIL %s: watchdog at core cycle %0d, stream cycle %0d", test_name, core_cycle, stream_cycle);
        $finish;
      end
      #(DRIVE_DELAY_NS);
      -> core_drive;
      if (axi_phase)
        -> axi_drive;
      #(period_ns / 2.0 - DRIVE_DELAY_NS);
      clk = 1'b0;
      axi_phase = !axi_phase;
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count)
      @(core_drive);
  endtask

  // start state
  task automatic initialize();
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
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
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_cycle = 0;
    watchdog_cycles = 400000;
    axi_phase = 1'b1;
    armed = 1'b0;
    mismatches = 0;
    random_delays = 1'b0;
    foreach (params[i])
      params[i] = '0;
    case_cycles = 0;
    config_count = 0;
    desc_count = 0;
    hop_count = 0;
    write_count = 0;
    check_count = 0;
    ready_low_from = 0;
    ready_low_to = 0;
    stream_cycle = 0;
    streaming = 1'b0;
    compare_on = 1'b0;
    descriptors_on = 1'b0;
    dark_on = 1'b0;
    quiet_from_on = 1'b0;
    quiet_from = 0;
    cycle0_time_ns = 0.0;
    desc_pushed = 0;
    desc_popped = 0;
    desc_seen = 0;
    desc_shown = 1'b0;
    header_latency_max = 0;
    hop_latency_max = 0;
    header_latency_count = 0;
    hop_latency_count = 0;
    hop_latency_worst = -1;
    write_queue.delete();
    read_queue.delete();
    write_accepts = 0;
    read_accepts = 0;
    write_presents = 0;
    read_presents = 0;
    axi_reset_count = 0;
    axi_release_edge = -1;
    axi_release_checked = 1'b0;
    axi_release_accepts = 0;
    core_release_cycle = 0;
    write_channel_busy = 1'b0;
    read_channel_busy = 1'b0;
    write_requests = 0;
    write_completions = 0;
    read_requests = 0;
    read_completions = 0;
    write_request_addr = '0;
    write_request_data = '0;
    write_request_delays = '{0, 0, 0};
    write_request_result = '0;
    read_request_addr = '0;
    read_request_delays = '{0, 0};
    read_request_result = '0;
    access_busy = 1'b0;
    access_requests = 0;
    access_completions = 0;
    access_is_write = 1'b0;
    access_addr = '0;
    access_data = '0;
    access_compare = 1'b0;
    access_by_address = 1'b0;
    access_resp = '0;
    access_label = "";
    access_read_data = '0;
    failure_text.delete();
    failure_where.delete();
    phase = "";
    previous_bvalid = 1'b0;
    previous_bready = 1'b0;
    previous_bresp = '0;
    previous_rvalid = 1'b0;
    previous_rready = 1'b0;
    previous_rresp = '0;
    previous_rdata = '0;
  endtask

  // core-side checks, sampled just before each clk edge
  function automatic void check_core_outputs();
    if ($isunknown({out_valid, out_sof, desc_valid}))
      mismatch("out_valid/out_sof/desc_valid known", 0, {out_valid, out_sof, desc_valid});
    if (core_down) begin
      if (out_valid !== 1'b0)
        mismatch("out_valid in core reset", 0, out_valid);
      if (out_sof !== 1'b0)
        mismatch("out_sof in core reset", 0, out_sof);
      if (desc_valid !== 1'b0)
        mismatch("desc_valid in core reset", 0, desc_valid);
      if (irq !== 1'b0)
        mismatch("irq in core reset", 0, irq);
    end
  endfunction

  function automatic void compare_stream(int cycle);
    logic [59:0] expected;
    expected = expected_out[cycle];
    if (out_valid !== expected[57])
      mismatch("out_valid", expected[57], out_valid);
    if (out_sof !== expected[56])
      mismatch("out_sof", expected[56], out_sof);
    if (out_beam !== expected[55:48])
      mismatch("out_beam", expected[55:48], out_beam);
    if (out_data !== expected[47:0])
      mismatch("out_data", expected[47:0], out_data);
  endfunction

  function automatic void check_quiet(string why);
    if (out_valid !== 1'b0)
      mismatch({"out_valid ", why}, 0, out_valid);
    if (out_sof !== 1'b0)
      mismatch({"out_sof ", why}, 0, out_sof);
    if (out_beam !== 8'd0)
      mismatch({"out_beam ", why}, 0, out_beam);
    if (out_data !== 48'd0)
      mismatch({"out_data ", why}, 0, out_data);
  endfunction

  // expected descriptor FIFO: a descriptor enters in cycle t + 7 and leaves when taken
  function automatic void step_descriptors(int cycle);
    bit expected_valid;
    while (desc_pushed < desc_count && int'(desc_time[desc_pushed]) + 7 <= cycle) begin
      if (int'(desc_time[desc_pushed]) + 7 < cycle)
        failure($sformatf("descriptor %0d due in cycle %0d, before the stream reached it", desc_pushed,
                          desc_time[desc_pushed] + 7));
      desc_found_empty[desc_pushed] = desc_pushed == desc_popped;
      desc_pushed++;
    end
    expected_valid = desc_pushed > desc_popped;
    if (desc_valid !== expected_valid)
      mismatch($sformatf("desc_valid (descriptor %0d)", expected_valid ? desc_popped : desc_pushed), expected_valid,
               desc_valid);
    else if (expected_valid && desc_data !== expected_desc[desc_popped])
      mismatch($sformatf("desc_data (descriptor %0d)", desc_popped), expected_desc[desc_popped], desc_data);
    if (desc_pushed - desc_popped > 4)
      failure($sformatf("the vectors expect %0d descriptors held, above the FIFO depth of 4",
                        desc_pushed - desc_popped));

    // header latency, from what the port shows, of descriptors that found the FIFO empty
    if (desc_valid === 1'b1 && desc_seen < desc_count && !desc_shown && desc_data === expected_desc[desc_seen]) begin
      desc_shown = 1'b1;
      if (desc_found_empty[desc_seen] || desc_seen >= desc_pushed) begin
        header_latency_count++;
        if (cycle - int'(desc_time[desc_seen]) > header_latency_max)
          header_latency_max = cycle - int'(desc_time[desc_seen]);
      end
    end
    if (desc_valid === 1'b1 && desc_ready === 1'b1 && desc_shown) begin
      desc_seen++;
      desc_shown = 1'b0;
    end
    if (expected_valid && desc_ready === 1'b1)
      desc_popped++;
  endfunction

  always @(core_sample) begin
    print_failures();
    if (armed) begin
      check_core_outputs();
      if (streaming && stream_cycle < MAX_CYCLES) begin
        observed_valid[stream_cycle] = out_valid === 1'b1;
        observed_beam[stream_cycle] = out_beam;
      end
      if (streaming && compare_on && stream_cycle < case_cycles)
        compare_stream(stream_cycle);
      if (streaming && quiet_from_on && stream_cycle >= quiet_from)
        check_quiet("after the stream");
      if (dark_on) begin
        check_quiet("while dark");
        if (desc_valid !== 1'b0)
          mismatch("desc_valid while dark", 0, desc_valid);
      end
      if (streaming && descriptors_on)
        step_descriptors(stream_cycle);
    end
  end

  // AXI-side checks, sampled just before each s_axi_aclk edge
  function automatic void check_axi();
    bit write_address;
    bit write_data;
    bit accepted;
    access_t access;

    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq}))
      mismatch("AXI ready, valid and irq known", 0,
               {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq});

    if (!s_axi_aresetn || core_down) begin
      if (s_axi_awready !== 1'b0)
        mismatch("s_axi_awready in reset", 0, s_axi_awready);
      if (s_axi_wready !== 1'b0)
        mismatch("s_axi_wready in reset", 0, s_axi_wready);
      if (s_axi_arready !== 1'b0)
        mismatch("s_axi_arready in reset", 0, s_axi_arready);
    end

    // an AXI reset abandons every access
    if (!s_axi_aresetn) begin
      if (s_axi_bvalid !== 1'b0)
        mismatch("s_axi_bvalid in AXI reset", 0, s_axi_bvalid);
      if (s_axi_rvalid !== 1'b0)
        mismatch("s_axi_rvalid in AXI reset", 0, s_axi_rvalid);
      write_queue.delete();
      read_queue.delete();
      previous_bvalid = 1'b0;
      previous_rvalid = 1'b0;
      return;
    end

    // a core reset owes SLVERR to each access not yet answered
    if (core_down) begin
      foreach (write_queue[i])
        if (!(i == 0 && s_axi_bvalid === 1'b1))
          write_queue[i].core_reset_hit = 1'b1;
      foreach (read_queue[i])
        if (!(i == 0 && s_axi_rvalid === 1'b1))
          read_queue[i].core_reset_hit = 1'b1;
    end

    // responses hold until taken
    if (previous_bvalid && !previous_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== previous_bresp))
      mismatch("s_axi_bvalid/bresp held until bready", {1'b1, previous_bresp}, {s_axi_bvalid, s_axi_bresp});
    if (previous_rvalid && !previous_rready
        && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== previous_rresp || s_axi_rdata !== previous_rdata))
      mismatch("s_axi_rvalid/rresp/rdata held until rready", {1'b1, previous_rresp, previous_rdata},
               {s_axi_rvalid, s_axi_rresp, s_axi_rdata});

    // write acceptance
    write_address = s_axi_awvalid && s_axi_awready === 1'b1;
    write_data = s_axi_wvalid && s_axi_wready === 1'b1;
    if (write_address != write_data)
      mismatch("awready and wready together (aw handshake, w handshake)", {write_address, write_address},
               {write_address, write_data});
    if (write_address && write_data) begin
      access = '{addr: s_axi_awaddr, data: s_axi_wdata, core_reset_hit: 1'b0, accept_cycle: core_cycle + 1};
      write_queue.push_back(access);
      write_accepts++;
    end
    if (s_axi_arvalid && s_axi_arready === 1'b1) begin
      access = '{addr: s_axi_araddr, data: '0, core_reset_hit: 1'b0, accept_cycle: core_cycle + 1};
      read_queue.push_back(access);
      read_accepts++;
    end

    // the slave stays closed for the first edges after its own reset ends
    accepted = (write_address && write_data) || (s_axi_arvalid && s_axi_arready === 1'b1);
    if (axi_release_edge >= 0) begin
      axi_release_edge++;
      if (accepted && axi_release_edge <= AXI_CLOSED_EDGES)
        failure($sformatf("access accepted at AXI edge %0d after s_axi_aresetn rose, the first %0d are closed",
                          axi_release_edge, AXI_CLOSED_EDGES));
      if (accepted) begin
        axi_release_accepts++;
        axi_release_edge = -1;
      end
    end

    // responses
    if (s_axi_bvalid === 1'b1) begin
      if (write_queue.size() == 0)
        failure($sformatf("s_axi_bvalid with bresp %0d and no write waiting for it", s_axi_bresp));
      else begin
        if (s_axi_bresp !== RESP_OKAY && s_axi_bresp !== RESP_SLVERR)
          mismatch("s_axi_bresp OKAY or SLVERR", RESP_OKAY, s_axi_bresp);
        if (write_queue[0].core_reset_hit && s_axi_bresp !== RESP_SLVERR)
          mismatch($sformatf("s_axi_bresp of the write to 0x%04h cut by a core reset", write_queue[0].addr),
                   RESP_SLVERR, s_axi_bresp);
        if (s_axi_bready)
          void'(write_queue.pop_front());
      end
    end
    if (s_axi_rvalid === 1'b1) begin
      if (read_queue.size() == 0)
        failure($sformatf("s_axi_rvalid with rresp %0d and no read waiting for it", s_axi_rresp));
      else begin
        if (s_axi_rresp !== RESP_OKAY && s_axi_rresp !== RESP_SLVERR)
          mismatch("s_axi_rresp OKAY or SLVERR", RESP_OKAY, s_axi_rresp);
        if (read_queue[0].core_reset_hit && s_axi_rresp !== RESP_SLVERR)
          mismatch($sformatf("s_axi_rresp of the read of 0x%04h cut by a core reset", read_queue[0].addr),
                   RESP_SLVERR, s_axi_rresp);
        if (s_axi_rresp === RESP_SLVERR && s_axi_rdata !== 32'd0)
          mismatch($sformatf("s_axi_rdata with SLVERR, read of 0x%04h", read_queue[0].addr), 0, s_axi_rdata);
        if (s_axi_rready)
          void'(read_queue.pop_front());
      end
    end

    previous_bvalid = s_axi_bvalid === 1'b1;
    previous_bready = s_axi_bready;
    previous_bresp = s_axi_bresp;
    previous_rvalid = s_axi_rvalid === 1'b1;
    previous_rready = s_axi_rready;
    previous_rresp = s_axi_rresp;
    previous_rdata = s_axi_rdata;
  endfunction

  always @(axi_sample) begin
    if (armed)
      check_axi();
  end

  // the master is in reset with the slave
  always @(negedge s_axi_aresetn) begin
    axi_reset_count++;
    axi_release_edge = -1;
    axi_release_checked = rst_n === 1'b1 && core_reset_age == 0 && core_cycle > core_release_cycle + 64;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  end

  // Edges are counted only where the core runs throughout the AXI reset, with its own last release well
  // behind, because a core reset keeps the port closed for longer.
  always @(posedge s_axi_aresetn) begin
    if (axi_release_checked && rst_n === 1'b1 && core_reset_age == 0)
      axi_release_edge = 0;
    axi_release_checked = 1'b0;
  end

  always @(posedge rst_n) begin
    core_release_cycle = core_cycle;
    axi_release_checked = 1'b0;
  end

  // AXI master
  function automatic int pick_delay();
    int delay;
    delay = 0;
    if (random_delays)
      delay = $urandom_range(0, 3);
    return delay;
  endfunction

  // each channel is driven by one server process that callers hand their request to, which also keeps
  // the simulator from copying the channel code into every call site
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, output axi_result_t result,
                           input int address_delay = -1, input int data_delay = -1, input int response_delay = -1);
    while (write_channel_busy)
      wait (!write_channel_busy);
    write_channel_busy = 1'b1;
    write_request_addr = addr;
    write_request_data = data;
    write_request_delays[0] = address_delay < 0 ? pick_delay() : address_delay;
    write_request_delays[1] = data_delay < 0 ? pick_delay() : data_delay;
    write_request_delays[2] = response_delay < 0 ? pick_delay() : response_delay;
    write_requests++;
    wait (write_requests == write_completions);
    result = write_request_result;
    write_channel_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output axi_result_t result,
                          input int address_delay = -1, input int response_delay = -1);
    while (read_channel_busy)
      wait (!read_channel_busy);
    read_channel_busy = 1'b1;
    read_request_addr = addr;
    read_request_delays[0] = address_delay < 0 ? pick_delay() : address_delay;
    read_request_delays[1] = response_delay < 0 ? pick_delay() : response_delay;
    read_requests++;
    wait (read_requests == read_completions);
    result = read_request_result;
    read_channel_busy = 1'b0;
  endtask

  task automatic write_server();
    axi_result_t result;
    forever begin
      wait (write_requests != write_completions);
      axi_write_channels(write_request_addr, write_request_data, result, write_request_delays[0],
                         write_request_delays[1], write_request_delays[2]);
      write_request_result = result;
      write_completions = write_requests;
    end
  endtask

  task automatic read_server();
    axi_result_t result;
    forever begin
      wait (read_requests != read_completions);
      axi_read_channels(read_request_addr, result, read_request_delays[0], read_request_delays[1]);
      read_request_result = result;
      read_completions = read_requests;
    end
  endtask

  task automatic axi_write_channels(input logic [15:0] addr, input logic [31:0] data, output axi_result_t result,
                                    input int address_delay, input int data_delay, input int response_delay);
    int  epoch;
    int  count;
    bit  address_on;
    bit  data_on;
    bit  address_done;
    bit  data_done;

    result = '0;
    address_on = 1'b0;
    data_on = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    epoch = axi_reset_count;
    @(axi_drive);
    count = 0;
    while (!(address_done && data_done)) begin
      if (axi_reset_count != epoch) begin
        result.aborted = 1'b1;
        return;
      end
      if (!address_on && count >= address_delay) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = addr;
        s_axi_awprot = 3'($urandom);
        address_on = 1'b1;
      end
      if (!data_on && count >= data_delay) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'($urandom);
        data_on = 1'b1;
      end
      if (address_on && data_on && !result.presented) begin
        result.presented = 1'b1;
        result.present_cycle = core_cycle;
        write_presents++;
      end
      @(axi_sample);
      if (axi_reset_count != epoch) begin
        result.aborted = 1'b1;
        return;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        data_done = 1'b1;
      count++;
      if (count > AXI_TIMEOUT) begin
        failure($sformatf("write to 0x%04h not accepted within %0d AXI cycles", addr, AXI_TIMEOUT));
        return;
      end
      @(axi_drive);
      if (axi_reset_count == epoch) begin
        if (address_done) begin
          s_axi_awvalid = 1'b0;
          s_axi_awaddr = '0;
        end
        if (data_done) begin
          s_axi_wvalid = 1'b0;
          s_axi_wdata = '0;
        end
      end
    end
    result.accepted = 1'b1;
    result.accept_cycle = core_cycle;

    count = 0;
    forever begin
      if (axi_reset_count != epoch) begin
        result.aborted = 1'b1;
        return;
      end
      if (count >= response_delay)
        s_axi_bready = 1'b1;
      @(axi_sample);
      if (axi_reset_count != epoch) begin
        result.aborted = 1'b1;
        return;
      end
      if (s_axi_bvalid === 1'b1 && result.valid_cycle == 0)
        result.valid_cycle = core_cycle - 1;
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        result.responded = 1'b1;
        result.resp = s_axi_bresp;
        result.response_cycle = core_cycle + 1;
        break;
      end
      count++;
      if (count > AXI_TIMEOUT) begin
        failure($sformatf("no write response for 0x%04h within %0d AXI cycles", addr, AXI_TIMEOUT));
        return;
      end
      @(axi_drive);
    end
    @(axi_drive);
    if (axi_reset_count == epoch)
      s_axi_bready = 1'b0;
  endtask

  task automatic axi_read_channels(input logic [15:0] addr, output axi_result_t result,
                                   input int address_delay, input int response_delay);
    int epoch;
    int count;

    result = '0;
    epoch = axi_reset_count;
    @(axi_drive);
    count = 0;
    forever begin
      if (axi_reset_count != epoch) begin
        result.aborted = 1'b1;
        return;
      end
      if (!result.presented && count >= address_delay) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = addr;
        s_axi_arprot = 3'($urandom);
        result.presented = 1'b1;
        result.present_cycle = core_cycle;
        read_presents++;
      end
      @(axi_sample);
      if (axi_reset_count != epoch) begin
        result.aborted = 1'b1;
        return;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        break;
      count++;
      if (count > AXI_TIMEOUT) begin
        failure($sformatf("read of 0x%04h not accepted within %0d AXI cycles", addr, AXI_TIMEOUT));
        return;
      end
      @(axi_drive);
    end
    @(axi_drive);
    if (axi_reset_count != epoch) begin
      result.aborted = 1'b1;
      return;
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    result.accepted = 1'b1;
    result.accept_cycle = core_cycle;

    count = 0;
    forever begin
      if (axi_reset_count != epoch) begin
        result.aborted = 1'b1;
        return;
      end
      if (count >= response_delay)
        s_axi_rready = 1'b1;
      @(axi_sample);
      if (axi_reset_count != epoch) begin
        result.aborted = 1'b1;
        return;
      end
      if (s_axi_rvalid === 1'b1 && result.valid_cycle == 0)
        result.valid_cycle = core_cycle - 1;
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        result.responded = 1'b1;
        result.resp = s_axi_rresp;
        result.data = s_axi_rdata;
        result.response_cycle = core_cycle + 1;
        break;
      end
      count++;
      if (count > AXI_TIMEOUT) begin
        failure($sformatf("no read response for 0x%04h within %0d AXI cycles", addr, AXI_TIMEOUT));
        return;
      end
      @(axi_drive);
    end
    @(axi_drive);
    if (axi_reset_count == epoch)
      s_axi_rready = 1'b0;
  endtask

  task automatic checked_access(input bit is_write, input logic [15:0] addr, input logic [31:0] data, input bit compare,
                                input logic [1:0] expected_resp, input bit by_address, input string what,
                                output logic [31:0] read_data);
    while (access_busy)
      wait (!access_busy);
    access_busy = 1'b1;
    access_is_write = is_write;
    access_addr = addr;
    access_data = data;
    access_compare = compare;
    access_resp = expected_resp;
    access_by_address = by_address;
    access_label = what;
    access_requests++;
    wait (access_requests == access_completions);
    read_data = access_read_data;
    access_busy = 1'b0;
  endtask

  task automatic access_server();
    axi_result_t result;
    forever begin
      wait (access_requests != access_completions);
      if (access_is_write) begin
        if (access_by_address)
          access_resp = write_response(access_addr, 1'b0);
        axi_write(access_addr, access_data, result);
        if (!result.responded)
          failure($sformatf("%s: write 0x%08h to 0x%04h got no response", access_label, access_data, access_addr));
        else if (result.resp !== access_resp)
          mismatch($sformatf("s_axi_bresp, %s, write 0x%08h to 0x%04h", access_label, access_data, access_addr),
                   access_resp, result.resp);
      end else begin
        access_resp = read_response(access_addr);
        axi_read(access_addr, result);
        if (!result.responded)
          failure($sformatf("%s: read of 0x%04h got no response", access_label, access_addr));
        else if (result.resp !== access_resp)
          mismatch($sformatf("s_axi_rresp, %s, read of 0x%04h", access_label, access_addr), access_resp, result.resp);
        else if (access_compare && result.data !== access_data)
          mismatch($sformatf("s_axi_rdata, %s, read of 0x%04h", access_label, access_addr), access_data, result.data);
      end
      access_read_data = result.data;
      access_completions = access_requests;
    end
  endtask

  task automatic write_check(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] expected_resp,
                             input string what);
    logic [31:0] unused;
    checked_access(1'b1, addr, data, 1'b0, expected_resp, 1'b0, what, unused);
  endtask

  // the response that the address map gives, with bank 0 active
  task automatic write_mapped(input logic [15:0] addr, input logic [31:0] data, input string what);
    logic [31:0] unused;
    checked_access(1'b1, addr, data, 1'b0, RESP_OKAY, 1'b1, what, unused);
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] data, input string what);
    checked_access(1'b0, addr, 32'h0, 1'b0, RESP_OKAY, 1'b1, what, data);
  endtask

  task automatic read_check(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] unused;
    checked_access(1'b0, addr, expected, 1'b1, RESP_OKAY, 1'b1, what, unused);
  endtask

  // resets
  task automatic reset_both(int cycles);
    @(axi_drive);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    core_cycles(2);
    armed = 1'b1;
    core_cycles(cycles - 2);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
  endtask

  task automatic pulse_tick(output longint tick_cycle);
    @(core_drive);
    sf_tick = 1'b1;
    tick_cycle = core_cycle;
    @(core_drive);
    sf_tick = 1'b0;
  endtask

  task automatic wait_irq(input bit level, input int bound, input string what);
    int count;
    count = 0;
    while (irq !== level) begin
      @(core_sample);
      count++;
      if (count > bound) begin
        mismatch($sformatf("irq within %0d cycles, %s", bound, what), level, irq);
        return;
      end
    end
  endtask

  // model cases
  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "params.hex"}, params);
    case_cycles = params[0];
    config_count = params[1];
    desc_count = params[2];
    hop_count = params[3];
    write_count = params[4];
    check_count = params[5];
    ready_low_from = params[6];
    ready_low_to = params[7];
    if (case_cycles == 0 || case_cycles > MAX_CYCLES || config_count > MAX_CONFIG || desc_count > MAX_DESCRIPTORS
        || hop_count > MAX_HOPS || write_count > MAX_WRITES || check_count > MAX_CHECKS) begin
      $display("BENCH FAIL %s: the vectors of case %s are missing or too large (params %p)", test_name, name, params);
      $finish;
    end
    if (config_count > 0)
      $readmemh({folder, "config.hex"}, config_words, 0, config_count - 1);
    $readmemh({folder, "stim.hex"}, stim, 0, case_cycles - 1);
    $readmemh({folder, "out.hex"}, expected_out, 0, case_cycles - 1);
    if (desc_count > 0) begin
      $readmemh({folder, "desc.hex"}, expected_desc, 0, desc_count - 1);
      $readmemh({folder, "desc_t.hex"}, desc_time, 0, desc_count - 1);
    end
    if (hop_count > 0) begin
      $readmemh({folder, "hops.hex"}, hop_time, 0, hop_count - 1);
      $readmemh({folder, "open.hex"}, opening_time, 0, hop_count - 1);
    end
    if (write_count > 0)
      $readmemh({folder, "writes.hex"}, runtime_writes, 0, write_count - 1);
    if (check_count > 0)
      $readmemh({folder, "checks.hex"}, final_checks, 0, check_count - 1);
    watchdog_cycles = core_cycle + 40 * longint'(config_count) + 4 * longint'(case_cycles) + 100000;
  endtask

  // irq_enable_override >= 0 replaces the IRQ_ENABLE value of the case
  task automatic configure(longint irq_enable_override = -1);
    logic [15:0] addr;
    logic [31:0] data;
    for (int i = 0; i < config_count; i++) begin
      {addr, data} = config_words[i];
      if (addr == ADDR_IRQ_ENABLE && irq_enable_override >= 0)
        data = 32'(irq_enable_override);
      write_mapped(addr, data, $sformatf("config write %0d", i));
    end
    core_cycles(4);
  endtask

  function automatic logic [31:0] config_value(logic [15:0] addr);
    logic [31:0] value;
    value = register_reset(addr);
    for (int i = 0; i < config_count; i++)
      if (config_words[i][47:32] == addr)
        value = config_words[i][31:0];
    return value;
  endfunction

  function automatic bit detection_between(int first, int last);
    for (int i = 0; i < desc_count; i++)
      if (int'(desc_time[i]) + 7 >= first && int'(desc_time[i]) + 7 <= last)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void start_stream_checks();
    desc_pushed = 0;
    desc_popped = 0;
    desc_seen = 0;
    desc_shown = 1'b0;
    header_latency_max = 0;
    hop_latency_max = 0;
    header_latency_count = 0;
    hop_latency_count = 0;
    hop_latency_worst = -1;
    compare_on = 1'b1;
    descriptors_on = 1'b1;
    dark_on = 1'b0;
    quiet_from_on = 1'b0;
  endfunction

  task automatic drive_stream_cycle(int cycle);
    @(core_drive);
    {sf_tick, in_valid, in_data} = stim[cycle][41:0];
    desc_ready = !(cycle >= ready_low_from && cycle < ready_low_to);
    stream_cycle = cycle;
    streaming = 1'b1;
    if (cycle == 0)
      cycle0_time_ns = $realtime - DRIVE_DELAY_NS;
  endtask

  task automatic drive_idle_cycle(int cycle);
    @(core_drive);
    {sf_tick, in_valid, in_data} = '0;
    desc_ready = 1'b1;
    stream_cycle = cycle;
  endtask

  task automatic stream_cycles(int first, int last);
    for (int cycle = first; cycle < last; cycle++)
      drive_stream_cycle(cycle);
  endtask

  // a plan commit is answered by the bank that is active, so CTRL is read together with it. The read is
  // taken after the write, and its ACTIVE_BANK holds unless a tick falls near the access.
  task automatic plan_commit(input logic [15:0] addr, input logic [31:0] data, input int index);
    axi_result_t write_result;
    axi_result_t read_result;
    int first;
    bit tick_near;
    first = stream_cycle;
    fork
      axi_write(addr, data, write_result, 0, 0, 0);
      axi_read(ADDR_CTRL, read_result, 0, 0);
    join
    tick_near = 1'b0;
    for (int cycle = first - 4; cycle <= stream_cycle + 4; cycle++)
      if (cycle >= 0 && cycle < case_cycles && stim[cycle][41])
        tick_near = 1'b1;
    if (!write_result.responded || !read_result.responded)
      failure($sformatf("runtime write %0d, a plan commit to 0x%04h, or the CTRL read with it got no response",
                        index, addr));
    else if (!tick_near && write_result.resp !== (addr[11] == read_result.data[8] ? RESP_SLVERR : RESP_OKAY))
      mismatch($sformatf("s_axi_bresp, runtime write %0d, plan commit to 0x%04h with ACTIVE_BANK %0d", index, addr,
                         read_result.data[8]),
               addr[11] == read_result.data[8] ? RESP_SLVERR : RESP_OKAY, write_result.resp);
  endtask

  task automatic runtime_writer(int last_cycle);
    logic [15:0] addr;
    logic [31:0] data;
    for (int i = 0; i < write_count; i++) begin
      {addr, data} = runtime_writes[i][47:0];
      if (int'(runtime_writes[i][71:48]) >= last_cycle)
        break;
      wait (streaming && stream_cycle >= int'(runtime_writes[i][71:48]));
      if (addr >= BASE_PLAN0 && addr < 16'h5000 && addr[2])
        plan_commit(addr, data, i);
      else
        write_mapped(addr, data, $sformatf("runtime write %0d", i));
    end
  endtask

  task automatic stream_case();
    start_stream_checks();
    fork
      stream_cycles(0, case_cycles);
      runtime_writer(case_cycles);
    join
  endtask

  task automatic drain();
    quiet_from = case_cycles + STREAM_DELAY;
    quiet_from_on = 1'b1;
    for (int cycle = case_cycles; cycle < case_cycles + DRAIN_CYCLES; cycle++)
      drive_idle_cycle(cycle);
    @(core_sample);
    streaming = 1'b0;
    compare_on = 1'b0;
    descriptors_on = 1'b0;
    quiet_from_on = 1'b0;
    if (desc_popped != desc_count)
      failure($sformatf("%0d of %0d descriptors delivered by the end of the drain", desc_popped, desc_count));
  endtask

  task automatic final_reads();
    logic [31:0] data;
    logic [15:0] addr;
    logic [31:0] first;
    logic [31:0] second;
    for (int i = 0; i < check_count; i++) begin
      {addr, first, second} = final_checks[i][95:16];
      read_value(addr, data, $sformatf("final check %0d", i));
      if (data !== first && data !== second)
        mismatch($sformatf("s_axi_rdata, final check %0d, read of 0x%04h (or 0x%08h)", i, addr, second), first, data);
    end
  endtask

  // latencies and figures

  // The hop latency runs from the plan's opening, the later of the count start + tau - G and the end of
  // the previous window, to the input cycle of the first output pair of the new dwell. The design's own
  // hop event is not used, because it already includes the wait for the prefetched entry.
  task automatic measure_hops();
    int expected_at;
    int seen_at;
    int opening;
    int latency;
    logic [7:0] beam;
    for (int i = 0; i < hop_count; i++) begin
      int hop;
      hop = hop_time[i];
      opening = opening_time[i];
      if (opening > hop) begin
        failure($sformatf("hop %0d at cycle %0d: the vectors put the opening later, at %0d", i, hop, opening));
        continue;
      end
      expected_at = -1;
      for (int cycle = hop + STREAM_DELAY; cycle < case_cycles; cycle++)
        if (expected_out[cycle][57]) begin
          expected_at = cycle;
          break;
        end
      if (expected_at < 0)
        continue;
      beam = expected_out[expected_at][55:48];
      seen_at = -1;
      for (int cycle = opening + STREAM_DELAY; cycle < case_cycles; cycle++)
        if (observed_valid[cycle] && observed_beam[cycle] == beam) begin
          seen_at = cycle;
          break;
        end
      if (seen_at < 0) begin
        failure($sformatf("hop %0d at cycle %0d: no out_valid cycle with out_beam %0d", i, hop, beam));
        continue;
      end
      latency = seen_at - STREAM_DELAY - opening;
      hop_latency_count++;
      if (latency > hop_latency_max) begin
        hop_latency_max = latency;
        hop_latency_worst = i;
      end
      if (latency > hop_bound)
        failure($sformatf("hop %0d: beam %0d opens at cycle %0d, in force from input cycle %0d, latency %0d above %0d",
                          i, beam, opening, seen_at - STREAM_DELAY, latency, hop_bound));
    end
  endtask

  task automatic report_figures();
    measure_hops();
    if (header_latency_count > 0) begin
      $display("FIGURE header_latency_cycles %0d", header_latency_max);
      if (header_latency_max > HEADER_BOUND)
        failure($sformatf("header latency %0d above %0d", header_latency_max, HEADER_BOUND));
    end
    if (hop_latency_count > 0) begin
      $display("FIGURE hop_latency_cycles %0d", hop_latency_max);
      if (hop_latency_worst >= 0)
        $display("hop latency %0d cycles at hop %0d, opening at cycle %0d", hop_latency_max, hop_latency_worst,
                 opening_time[hop_latency_worst]);
    end
  endtask

  task automatic report_workload();
    int from;
    int to;
    int valid_cycles;
    from = params[8];
    to = params[9];
    if (to <= from || to + STREAM_DELAY > case_cycles + DRAIN_CYCLES) begin
      failure($sformatf("no sustained dwell window in the vectors (%0d to %0d)", from, to));
      return;
    end
    valid_cycles = 0;
    for (int cycle = from; cycle < to; cycle++)
      if (observed_valid[cycle + STREAM_DELAY])
        valid_cycles++;
    $display("FIGURE samples_per_cycle %0.4f", 2.0 * valid_cycles / (to - from));
    if (valid_cycles != to - from)
      failure($sformatf("%0d of %0d cycles of the sustained dwell carry samples", valid_cycles, to - from));
    $display("FIGURE dwell_start_ns %0.3f", cycle0_time_ns + params[8] * period_ns);
    $display("FIGURE dwell_end_ns %0.3f", cycle0_time_ns + params[9] * period_ns);
    $display("FIGURE dark_start_ns %0.3f", cycle0_time_ns + params[10] * period_ns);
    $display("FIGURE dark_end_ns %0.3f", cycle0_time_ns + params[11] * period_ns);
  endtask

  // the commits of the writeback case race their passes so that at least one write-back is dropped
  task automatic check_dropped();
    logic [31:0] value;
    read_value(ADDR_DROP_COUNT, value, "DROP_COUNT after the racing commits");
    if (value[15:0] == 16'd0)
      failure("no write-back dropped by the commits that race their passes");
    read_value(ADDR_IRQ_STATUS, value, "IRQ_STATUS after the racing commits");
    if (value[5] !== 1'b1)
      mismatch("IRQ_STATUS WRITEBACK_DROPPED after the racing commits", 1, value[5]);
  endtask

  task automatic run_model(string name);
    load_case(name);
    reset_both(RESET_CYCLES + 4);
    configure();
    stream_case();
    drain();
    final_reads();
    report_figures();
    if (name == "workload")
      report_workload();
    if (name == "writeback")
      check_dropped();
  endtask

  // registers run
  logic [15:0] register_list [17] = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_GUARD,
                                      ADDR_SF_LENGTH, ADDR_LOOP_CONFIG, ADDR_BEAM_MASK, ADDR_DETECTION_COUNT,
                                      ADDR_DROP_COUNT, ADDR_PLAN_ERROR_COUNT, ADDR_CAPTURE_MISS_COUNT, ADDR_STAGING,
                                      ADDR_STAGING + 16'h4, ADDR_STAGING + 16'h8, ADDR_STAGING + 16'hC};

  logic [15:0] unmapped_list [16] = '{16'h0034, 16'h0038, 16'h003C, 16'h0050, 16'h0094, 16'h0114, 16'h0414,
                                      16'h0814, 16'h0FFC, 16'h2814, 16'h3FFC, 16'h5014, 16'h5FFC, 16'h7014,
                                      16'h8014, 16'hF004};

  task automatic check_reset_values(string what);
    foreach (register_list[i])
      read_check(register_list[i], register_reset(register_list[i]), what);
  endtask

  task automatic write_record(logic [15:0] base, int words, logic [127:0] record, int order);
    int index;
    for (int w = 0; w < words; w++) begin
      index = order == 0 ? w : (w + 2) % (words - 1);
      if (w == words - 1)
        index = words - 1;
      write_check(base + 16'(4 * index), record[32 * index +: 32], RESP_OKAY, $sformatf("record word %0d", index));
    end
  endtask

  task automatic read_record(logic [15:0] base, int words, logic [127:0] expected, string what);
    for (int w = 0; w < words; w++)
      read_check(base + 16'(4 * w), expected[32 * w +: 32], $sformatf("%s word %0d", what, w));
  endtask

  function automatic logic [127:0] random_record();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] low_word;
    logic [31:0] high_word;
    logic [31:0] patterns [4];
    logic [127:0] record;
    logic [127:0] stored;
    logic [127:0] beam_three;
    logic [4:0]   selects [9] = '{5'h01, 5'h02, 5'h04, 5'h08, 5'h10, 5'h00, 5'h0A, 5'h15, 5'h1F};
    longint tick_cycle;
    axi_result_t write_result;
    axi_result_t read_result;

    watchdog_cycles = 200000;
    random_delays = 1'b1;
    reset_both(RESET_CYCLES + 4);

    // reset values
    check_reset_values("reset value");

    // read-write registers
    patterns = '{32'hFFFF_FFFF, 32'h5A5A_A5A5, 32'hA5A5_5A5A, $urandom};
    foreach (register_list[i]) begin
      logic [15:0] addr;
      addr = register_list[i];
      if (space_of(addr) != SPACE_REGISTER_RW || addr == ADDR_CTRL)
        continue;
      foreach (patterns[p]) begin
        write_check(addr, patterns[p], RESP_OKAY, "read-write register");
        read_check(addr, patterns[p] & register_mask(addr), "read-write register");
      end
      write_check(addr, register_reset(addr), RESP_OKAY, "restore");
      read_check(addr, register_reset(addr), "restore");
    end
    write_check(ADDR_CTRL, 32'hFFFF_FFFD, RESP_OKAY, "CTRL without SWAP");
    read_check(ADDR_CTRL, 32'h1, "CTRL, ENABLE set, ACTIVE_BANK read-only");
    write_check(ADDR_CTRL, 32'h0, RESP_OKAY, "CTRL cleared");
    read_check(ADDR_CTRL, 32'h0, "CTRL cleared");

    // read-only registers
    foreach (register_list[i]) begin
      logic [15:0] addr;
      addr = register_list[i];
      if (space_of(addr) != SPACE_REGISTER_RO)
        continue;
      write_check(addr, ~register_reset(addr), RESP_SLVERR, "read-only register");
      read_check(addr, register_reset(addr), "read-only register after a write");
    end

    // unmapped addresses
    foreach (unmapped_list[i]) begin
      read_check(unmapped_list[i], 32'h0, "unmapped");
      write_check(unmapped_list[i], 32'hFFFF_FFFF, RESP_SLVERR, "unmapped");
    end
    check_reset_values("after writes to unmapped addresses");

    // write-one-to-clear, with superframe ticks and the flywheel
    pulse_tick(tick_cycle);
    core_cycles(8);
    write_check(ADDR_SF_LENGTH, 32'd300, RESP_OKAY, "SF_LENGTH");
    read_check(ADDR_IRQ_STATUS, 32'h002, "IRQ_STATUS after the first tick");
    while (core_cycle < tick_cycle + 340)
      @(core_drive);
    read_check(ADDR_IRQ_STATUS, 32'h00A, "IRQ_STATUS after a missing tick");
    pulse_tick(tick_cycle);
    core_cycles(4);
    write_check(ADDR_SF_LENGTH, 32'd0, RESP_OKAY, "SF_LENGTH");
    read_check(ADDR_IRQ_STATUS, 32'h01A, "IRQ_STATUS after an early tick");
    if (irq !== 1'b0)
      mismatch("irq with IRQ_ENABLE clear", 0, irq);
    write_check(ADDR_IRQ_ENABLE, 32'h010, RESP_OKAY, "IRQ_ENABLE");
    wait_irq(1'b1, IRQ_BOUND, "TICK_EARLY enabled");
    write_check(ADDR_IRQ_STATUS, 32'h002, RESP_OKAY, "IRQ_STATUS clear SUPERFRAME");
    read_check(ADDR_IRQ_STATUS, 32'h018, "IRQ_STATUS after clearing SUPERFRAME");
    write_check(ADDR_IRQ_STATUS, 32'h000, RESP_OKAY, "IRQ_STATUS write of zero");
    read_check(ADDR_IRQ_STATUS, 32'h018, "IRQ_STATUS after a write of zero");
    if (irq !== 1'b1)
      mismatch("irq with TICK_EARLY set and enabled", 1, irq);
    write_check(ADDR_IRQ_ENABLE, 32'h008, RESP_OKAY, "IRQ_ENABLE");
    core_cycles(IRQ_BOUND);
    if (irq !== 1'b1)
      mismatch("irq with TICK_MISSING set and enabled", 1, irq);
    write_check(ADDR_IRQ_STATUS, 32'h1E7, RESP_OKAY, "IRQ_STATUS clear of other bits");
    read_check(ADDR_IRQ_STATUS, 32'h018, "IRQ_STATUS after clearing other bits");
    write_check(ADDR_IRQ_STATUS, 32'h008, RESP_OKAY, "IRQ_STATUS clear TICK_MISSING");
    wait_irq(1'b0, IRQ_BOUND, "TICK_MISSING cleared");
    read_check(ADDR_IRQ_STATUS, 32'h010, "IRQ_STATUS after clearing TICK_MISSING");
    write_check(ADDR_IRQ_ENABLE, 32'h1FF, RESP_OKAY, "IRQ_ENABLE");
    wait_irq(1'b1, IRQ_BOUND, "TICK_EARLY enabled again");
    write_check(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, RESP_OKAY, "IRQ_STATUS clear all");
    wait_irq(1'b0, IRQ_BOUND, "all cleared");
    read_check(ADDR_IRQ_STATUS, 32'h000, "IRQ_STATUS cleared");
    write_check(ADDR_IRQ_ENABLE, 32'h000, RESP_OKAY, "IRQ_ENABLE");

    // beam records, whole commits
    write_check(ADDR_BEAM_MASK, 32'h1F, RESP_OKAY, "BEAM_MASK");
    beam_three = random_record();
    write_record(BASE_BEAM + 16'h30, 4, beam_three, 0);
    read_record(ADDR_STAGING, 4, beam_three, "staging after a beam record");
    read_record(BASE_BEAM + 16'h30, 4, beam_three, "beam 3");
    record = random_record();
    write_record(BASE_BEAM + 16'hFF0, 4, record, 1);
    read_record(BASE_BEAM + 16'hFF0, 4, record, "beam 255, written out of order");
    record = random_record();
    write_record(BASE_BEAM, 4, record, 0);
    read_record(BASE_BEAM, 4, record, "beam 0");
    read_record(BASE_BEAM + 16'h30, 4, beam_three, "beam 3 after beams 0 and 255");

    // beam records, partial commits
    stored = beam_three;
    foreach (selects[s]) begin
      record = random_record();
      write_check(ADDR_BEAM_MASK, 32'(selects[s]), RESP_OKAY, "BEAM_MASK");
      write_record(BASE_BEAM + 16'h30, 4, record, 0);
      stored = (stored & ~beam_field_mask(selects[s])) | (record & beam_field_mask(selects[s]));
      read_record(BASE_BEAM + 16'h30, 4, stored, $sformatf("beam 3 with BEAM_MASK 0x%02h", selects[s]));
    end
    read_check(ADDR_BEAM_MASK, 32'h1F, "BEAM_MASK");

    // the staging register is shared by every window
    record = random_record();
    for (int w = 0; w < 3; w++)
      write_check(ADDR_STAGING + 16'(4 * w), record[32 * w +: 32], RESP_OKAY, "staging word");
    write_check(BASE_BEAM + 16'h70 + 16'hC, record[127:96], RESP_OKAY, "beam 7 word 3");
    read_record(BASE_BEAM + 16'h70, 4, record, "beam 7 committed from the staging register");

    // history records
    record = random_record();
    write_record(BASE_HISTORY + 16'h28, 2, record, 0);
    read_record(ADDR_STAGING, 2, record, "staging after a history record");
    record[127:64] = {$urandom, $urandom};
    write_record(BASE_HISTORY + 16'h7D0, 2, {64'h0, record[127:64]}, 0);
    read_record(BASE_HISTORY + 16'h28, 2, record, "history 5");
    read_record(BASE_HISTORY + 16'h7D0, 2, {64'h0, record[127:64]}, "history 250");

    // hop plan, bank 1 inactive and bank 0 active
    record = random_record();
    write_record(BASE_PLAN1 + 16'h8, 2, record, 0);
    read_record(BASE_PLAN1 + 16'h8, 2, record, "plan bank 1 entry 1");
    write_record(BASE_PLAN1 + 16'h7F8, 2, {64'h0, record[127:64]}, 0);
    read_record(BASE_PLAN1 + 16'h7F8, 2, {64'h0, record[127:64]}, "plan bank 1 entry 255");
    read_record(BASE_PLAN1 + 16'h8, 2, record, "plan bank 1 entry 1 after entry 255");
    read_value(BASE_PLAN0 + 16'h50, low_word, "plan bank 0 entry 10");
    read_value(BASE_PLAN0 + 16'h54, high_word, "plan bank 0 entry 10");
    write_check(BASE_PLAN0 + 16'h50, ~low_word, RESP_OKAY, "plan bank 0 word 0 to staging");
    write_check(BASE_PLAN0 + 16'h54, ~high_word, RESP_SLVERR, "plan commit to the active bank");
    read_record(BASE_PLAN0 + 16'h50, 2, {64'h0, high_word, low_word}, "plan bank 0 entry 10 after a refused commit");

    // capture halves are read-only
    for (int i = 0; i < 8; i++) begin
      logic [15:0] addr;
      addr = (i % 2 == 0 ? BASE_CAPTURE0 : BASE_CAPTURE1) + 16'(8 * (37 * i % 256)) + 16'(4 * (i / 2 % 2));
      read_value(addr, value, "capture");
      write_check(addr, ~value, RESP_SLVERR, "capture write");
    end

    // a write and a read presented together, the write first
    random_delays = 1'b0;
    for (int i = 0; i < 4; i++) begin
      logic [15:0] addr;
      addr = i % 2 == 0 ? ADDR_GUARD : ADDR_STAGING + 16'h8;
      value = $urandom & register_mask(addr);
      fork
        axi_write(addr, value, write_result, 0, 0, i);
        axi_read(addr, read_result, 0, 3 - i);
      join
      if (!write_result.responded || write_result.resp !== RESP_OKAY)
        mismatch("s_axi_bresp of a write presented with a read", RESP_OKAY,
                 {write_result.responded, write_result.resp});
      if (!read_result.responded || read_result.data !== value)
        mismatch($sformatf("s_axi_rdata of 0x%04h read together with its write", addr), value, read_result.data);
      if (read_result.accept_cycle < write_result.accept_cycle)
        failure($sformatf("read accepted in core cycle %0d before the write presented with it (%0d)",
                          read_result.accept_cycle, write_result.accept_cycle));
    end
    random_delays = 1'b1;
    write_check(ADDR_GUARD, 32'd64, RESP_OKAY, "restore");
    write_check(ADDR_STAGING + 16'h8, 32'd0, RESP_OKAY, "restore");
    read_check(ADDR_STATUS, 32'h0, "STATUS idle");
  endtask

  // interrupt with the bus idle
  task automatic run_irq_idle();
    logic [31:0] value;
    longint tick_cycle;
    axi_result_t result;
    int first;
    int cleared_at;

    watchdog_cycles = 100000;
    reset_both(RESET_CYCLES + 4);

    // bank swap: one entry in bank 1, beam 0 with a threshold no sample reaches
    write_record(BASE_BEAM, 4, {5'h0, 15'h7FFF, 12'd0, 16'd0, 16'd0, 64'h0}, 0);
    write_record(BASE_PLAN1, 2, {64'h0, 1'b1, 11'd0, 8'd0, 20'd200, 24'd1000}, 0);
    write_check(ADDR_IRQ_ENABLE, 32'h100, RESP_OKAY, "IRQ_ENABLE SWAP_DONE");
    write_check(ADDR_CTRL, 32'h3, RESP_OKAY, "CTRL ENABLE and SWAP");
    read_check(ADDR_CTRL, 32'h3, "CTRL with a swap pending");
    core_cycles(20);
    if (irq !== 1'b0)
      mismatch("irq before the tick", 0, irq);
    pulse_tick(tick_cycle);
    wait_irq(1'b1, IRQ_BOUND, "SWAP_DONE with the bus idle");
    read_check(ADDR_IRQ_STATUS, 32'h102, "IRQ_STATUS after the swap");
    read_check(ADDR_CTRL, 32'h101, "CTRL after the swap");
    write_check(ADDR_IRQ_STATUS, 32'h1FF, RESP_OKAY, "IRQ_STATUS clear");
    wait_irq(1'b0, IRQ_BOUND, "IRQ_STATUS cleared");
    read_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS cleared");
    write_check(BASE_PLAN1 + 16'h10, 32'h0, RESP_OKAY, "plan bank 1 word 0");
    write_check(BASE_PLAN1 + 16'h14, 32'h0, RESP_SLVERR, "plan commit to bank 1, now active");
    write_check(BASE_PLAN0 + 16'h10, 32'h1234_5678, RESP_OKAY, "plan bank 0 word 0");
    write_check(BASE_PLAN0 + 16'h14, 32'h0000_0ABC, RESP_OKAY, "plan commit to bank 0, now inactive");
    read_record(BASE_PLAN0 + 16'h10, 2, {64'h0, 32'h0000_0ABC, 32'h1234_5678}, "plan bank 0 entry 2");

    // the window of entry 0 opens a guard before start and closes at start + length
    while (core_cycle < tick_cycle + 1050)
      @(core_drive);
    read_value(ADDR_STATUS, value, "STATUS in the window");
    if (value[1:0] !== 2'b11)
      mismatch("STATUS window open and dwell enable, in the window", 2'b11, value[1:0]);
    while (core_cycle < tick_cycle + 1300)
      @(core_drive);
    read_check(ADDR_STATUS, 32'h0, "STATUS after the window");

    // detection: a model case streamed with only DETECTION enabled
    load_case("workload");
    reset_both(RESET_CYCLES + 4);
    configure(32'h001);
    if (desc_count == 0) begin
      failure("the case streamed for a detection has no descriptors");
      return;
    end
    first = desc_time[0] + 7;
    fork
      stream_case();
      begin
        wait (streaming && stream_cycle >= first - 1);
        if (irq !== 1'b0)
          mismatch("irq before the first detection", 0, irq);
        wait (stream_cycle >= first);
        wait_irq(1'b1, IRQ_BOUND, "DETECTION with the bus idle");
        read_value(ADDR_IRQ_STATUS, value, "IRQ_STATUS after a detection");
        if (value[0] !== 1'b1)
          mismatch("IRQ_STATUS DETECTION", 1, value[0]);
        cleared_at = stream_cycle;
        write_check(ADDR_IRQ_STATUS, 32'h1, RESP_OKAY, "IRQ_STATUS clear DETECTION");
        if (!detection_between(cleared_at, stream_cycle + IRQ_BOUND))
          wait_irq(1'b0, IRQ_BOUND, "DETECTION cleared");
        write_check(ADDR_IRQ_ENABLE, config_value(ADDR_IRQ_ENABLE), RESP_OKAY, "IRQ_ENABLE of the case");
      end
    join
    drain();
    final_reads();
    report_figures();
  endtask

  // core reset in mid-traffic
  task automatic run_reset_core();
    int reset_at;
    logic [31:0] irq_enable_before;
    axi_result_t cut_write;
    axi_result_t held_read;
    axi_result_t first_write;
    bit cut_done;
    longint release_cycle;

    load_case("hops");
    reset_both(RESET_CYCLES + 4);
    write_check(ADDR_IRQ_ENABLE, 32'h1FF, RESP_OKAY, "IRQ_ENABLE");
    configure();
    watchdog_cycles = core_cycle + 40 * longint'(config_count) + 8 * longint'(case_cycles) + 100000;

    // mid-traffic: a few cycles after the middle detection was offered
    reset_at = desc_count > 0 ? int'(desc_time[desc_count / 2]) + 9 : case_cycles / 2;
    cut_done = 1'b0;
    fork
      begin
        start_stream_checks();
        fork
          stream_cycles(0, case_cycles);
          runtime_writer(reset_at - 50);
        join
        compare_on = 1'b0;
      end
      begin
        wait (streaming && stream_cycle >= reset_at - 8);
        fork
          begin
            axi_write(ADDR_STAGING + 16'h8, 32'hC0DE_0002, cut_write, 0, 0, 0);
            cut_done = 1'b1;
          end
          axi_read(ADDR_ID, held_read, 0, 0);
          begin
            int accepts;
            accepts = write_accepts;
            wait (write_accepts != accepts);
            @(core_drive);
            rst_n = 1'b0;
            compare_on = 1'b0;
            descriptors_on = 1'b0;
            phase = "core reset in mid-traffic";
            $display("core reset at cycle %0d (core cycle %0d), write accepted in the edge before", stream_cycle,
                     core_cycle);
            // the outputs are checked dark from the core's entry into reset
            core_cycles(CORE_RESET_ENTRY);
            dark_on = 1'b1;
            core_cycles(RESET_CYCLES - CORE_RESET_ENTRY);
            rst_n = 1'b1;
            release_cycle = core_cycle;
            wait (cut_done);
            axi_write(ADDR_STAGING + 16'hC, 32'hC0DE_0003, first_write, 0, 0, 0);
            if (first_write.present_cycle > release_cycle + 2)
              failure($sformatf("the SLVERR of the cut write came in core cycle %0d, after the release in %0d",
                                cut_write.response_cycle, release_cycle));
          end
        join
        // the core may finish the write before it enters reset
        if (!cut_write.responded || (cut_write.resp !== RESP_SLVERR && cut_write.resp !== RESP_OKAY))
          mismatch("s_axi_bresp of the write cut by the core reset", {1'b1, RESP_SLVERR},
                   {cut_write.responded, cut_write.resp});
        if (!held_read.responded || held_read.resp !== RESP_OKAY || held_read.data !== ID_VALUE)
          mismatch("s_axi_rdata of the read held over the core reset", {1'b1, RESP_OKAY, ID_VALUE},
                   {held_read.responded, held_read.resp, held_read.data});
        if (!first_write.responded || first_write.resp !== RESP_OKAY)
          mismatch("s_axi_bresp of the first write after the core reset", {1'b1, RESP_OKAY},
                   {first_write.responded, first_write.resp});
        read_check(ADDR_CTRL, 32'h0, "CTRL after the core reset");
        read_check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the core reset");
        read_check(ADDR_STAGING + 16'h8, 32'h0, "STAGING2, written when the core reset came");
        read_check(ADDR_STAGING + 16'hC, 32'hC0DE_0003, "STAGING3, written after the core reset");
        read_check(ADDR_STATUS, 32'h0, "STATUS after the core reset");
      end
    join

    // dark until ENABLE is written
    for (int cycle = case_cycles; cycle < case_cycles + 200; cycle++)
      drive_idle_cycle(cycle);
    @(core_sample);
    streaming = 1'b0;

    // recovery
    configure();
    dark_on = 1'b0;
    phase = "recovery after the core reset";
    stream_case();
    drain();
    final_reads();
    report_figures();
  endtask

  // AXI reset in mid-traffic
  task automatic run_reset_axi();
    int inject [3];
    logic [31:0] irq_enable_config;
    logic [31:0] value;
    axi_result_t cut_write;
    axi_result_t cut_read;
    bit read_done;
    bit stalled;

    load_case("workload");
    irq_enable_config = config_value(ADDR_IRQ_ENABLE);
    reset_both(RESET_CYCLES + 4);
    configure();

    // inside the sustained dwell, then twice more, away from runtime writes
    inject[0] = int'(params[8]) + 400;
    inject[1] = case_cycles / 3;
    inject[2] = 2 * case_cycles / 3;
    for (int k = 0; k < 3; k++)
      for (int i = 0; i < write_count; i++)
        if (inject[k] + 100 > int'(runtime_writes[i][71:48]) && inject[k] < int'(runtime_writes[i][71:48]) + 100)
          inject[k] = int'(runtime_writes[i][71:48]) + 100;

    fork
      stream_case();
      begin
        // a read of the capture half being written waits in the core for the dark interval
        wait (streaming && stream_cycle >= inject[0]);
        stalled = 1'b0;
        for (int half = 0; half < 2 && !stalled; half++) begin
          read_done = 1'b0;
          fork
            begin
              axi_read(half == 0 ? BASE_CAPTURE0 : BASE_CAPTURE1, cut_read, 0, 0);
              read_done = 1'b1;
            end
            begin
              int accepts;
              accepts = read_accepts;
              wait (read_accepts != accepts);
              core_cycles(40);
              if (!read_done) begin
                stalled = 1'b1;
                s_axi_aresetn = 1'b0;
                $display("AXI reset at cycle %0d (core cycle %0d), capture read waiting", stream_cycle, core_cycle);
                core_cycles(RESET_CYCLES);
                s_axi_aresetn = 1'b1;
              end
            end
          join
        end
        if (!stalled)
          failure("no read of a capture half waited for the dark interval during the dwell");
        else if (cut_read.responded)
          failure("the capture read cut by the AXI reset was answered");
        write_check(ADDR_IRQ_ENABLE, 32'h0F0, RESP_OKAY, "first write after the AXI reset, behind the capture read");
        read_check(ADDR_IRQ_ENABLE, 32'h0F0, "IRQ_ENABLE after the capture read completed");

        // a write accepted, a read presented
        wait (stream_cycle >= inject[1]);
        fork
          axi_write(ADDR_IRQ_ENABLE, 32'h0AA, cut_write, 0, 0, 0);
          axi_read(ADDR_ID, cut_read, 0, 0);
          begin
            int accepts;
            accepts = write_accepts;
            wait (write_accepts != accepts);
            @(core_drive);
            s_axi_aresetn = 1'b0;
            $display("AXI reset at cycle %0d (core cycle %0d), write accepted in the edge before", stream_cycle,
                     core_cycle);
            core_cycles(RESET_CYCLES);
            s_axi_aresetn = 1'b1;
          end
        join
        if (cut_write.responded || cut_read.responded)
          failure("an access cut by the AXI reset was answered");
        read_value(ADDR_IRQ_ENABLE, value, "first read after the AXI reset");
        if (value !== 32'h0F0 && value !== 32'h0AA)
          mismatch("IRQ_ENABLE after a write cut by the AXI reset (old value, or 0x0aa)", 32'h0F0, value);

        // a read accepted
        wait (stream_cycle >= inject[2]);
        fork
          axi_read(ADDR_GUARD, cut_read, 0, 0);
          begin
            int accepts;
            accepts = read_accepts;
            wait (read_accepts != accepts);
            @(core_drive);
            s_axi_aresetn = 1'b0;
            $display("AXI reset at cycle %0d (core cycle %0d), read accepted in the edge before", stream_cycle,
                     core_cycle);
            core_cycles(RESET_CYCLES);
            s_axi_aresetn = 1'b1;
          end
        join
        if (cut_read.responded)
          failure("a read cut by the AXI reset was answered");
        write_check(ADDR_IRQ_ENABLE, 32'h155, RESP_OKAY, "first write after the AXI reset");
        read_check(ADDR_IRQ_ENABLE, 32'h155, "IRQ_ENABLE after the AXI reset");
        write_check(ADDR_IRQ_ENABLE, irq_enable_config, RESP_OKAY, "IRQ_ENABLE restored");
      end
    join
    drain();
    final_reads();
    report_figures();
    if (axi_release_accepts == 0)
      failure("no access was accepted in the edges counted after an AXI reset");
  endtask

  // each reset at each cycle of an access
  typedef enum int {RESET_AXI, RESET_BOTH, RESET_CORE} reset_kind_t;

  task automatic sweep_one(reset_kind_t kind, bit is_write, int offset, int iteration);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] expected;
    longint reset_edge;
    axi_result_t access;
    axi_result_t first_access;
    bit access_done;
    bit after_release;
    bit core_reset;
    string label;

    case (kind)
      RESET_CORE: label = "core";
      RESET_AXI:  label = "AXI";
      default:    label = "core and AXI";
    endcase
    label = $sformatf("%s reset %0d cycles into a", label, offset);
    label = {label, is_write ? " write" : " read"};
    phase = label;
    core_reset = kind != RESET_AXI;
    old_value = {16'h0, 8'(iteration), ~8'(iteration)};
    new_value = {16'h0, ~8'(iteration), 8'(iteration)};
    write_check(ADDR_GUARD, old_value, RESP_OKAY, "known value");
    read_check(ADDR_GUARD, old_value, "known value");
    access_done = 1'b0;
    fork
      begin
        if (is_write)
          axi_write(ADDR_GUARD, new_value, access, 0, 0, 0);
        else
          axi_read(ADDR_GUARD, access, 0, 0);
        access_done = 1'b1;
      end
      begin
        int presents;
        presents = is_write ? write_presents : read_presents;
        wait ((is_write ? write_presents : read_presents) != presents);
        if (offset > 0)
          core_cycles(offset);
        reset_edge = core_cycle;
        if (core_reset)
          rst_n = 1'b0;
        if (kind != RESET_CORE)
          s_axi_aresetn = 1'b0;
        core_cycles(RESET_CYCLES);
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;

        // an access in the first AXI cycle after the release, on the other channel
        if (is_write)
          axi_read(ADDR_ID, first_access);
        else
          axi_write(ADDR_STAGING, 32'(iteration) ^ 32'h5A5A_0000, first_access);
        if (!first_access.responded || first_access.resp !== RESP_OKAY || (is_write && first_access.data !== ID_VALUE))
          mismatch("first access after the release", {1'b1, RESP_OKAY, is_write ? ID_VALUE : 32'h0},
                   {first_access.responded, first_access.resp, is_write ? first_access.data : 32'h0});
      end
    join
    wait (access_done);

    // responses
    after_release = access.accepted && access.accept_cycle > reset_edge + RESET_CYCLES;
    if (kind == RESET_CORE) begin
      if (!access.responded)
        failure("no response");
      else if (after_release) begin
        if (access.resp !== RESP_OKAY)
          mismatch("response of an access accepted after the release", RESP_OKAY, access.resp);
      end else if (access.valid_cycle > reset_edge + CORE_RESET_ENTRY && access.resp !== RESP_SLVERR)
        mismatch("response of an access cut by the core reset", RESP_SLVERR, access.resp);
    end else if (access.responded && access.response_cycle > reset_edge)
      failure("response after the AXI reset");

    // reads return the value they found
    if (!is_write && access.responded && access.resp === RESP_OKAY) begin
      expected = after_release ? register_reset(ADDR_GUARD) : old_value;
      if (access.data !== expected)
        mismatch("s_axi_rdata of GUARD", expected, access.data);
    end

    // no invented, replayed or torn write
    read_value(ADDR_GUARD, value, "GUARD after");
    if (core_reset) begin
      expected = is_write && after_release ? new_value : register_reset(ADDR_GUARD);
      if (value !== expected)
        mismatch("GUARD after", expected, value);
    end else if (!is_write) begin
      if (value !== old_value)
        mismatch("GUARD after", old_value, value);
    end else if (access.responded) begin
      if (value !== new_value)
        mismatch("GUARD after", new_value, value);
    end else if (!access.accepted) begin
      if (value !== old_value)
        mismatch("GUARD after a write never accepted", old_value, value);
    end else if (value !== old_value && value !== new_value)
      mismatch("GUARD after, old or new value", new_value, value);
    if (!is_write) begin
      read_value(ADDR_STAGING, value, "STAGING0 after");
      if (value !== (32'(iteration) ^ 32'h5A5A_0000))
        mismatch("STAGING0 written in the first cycle after the release", 32'(iteration) ^ 32'h5A5A_0000, value);
    end
    if (write_queue.size() != 0 || read_queue.size() != 0)
      failure("accesses left unanswered");
  endtask

  task automatic run_reset_sweep();
    int iteration;
    watchdog_cycles = 150000;
    reset_both(RESET_CYCLES + 4);
    iteration = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int is_write = 1; is_write >= 0; is_write--)
        for (int offset = 0; offset < 16; offset++) begin
          sweep_one(reset_kind_t'(kind), is_write[0], offset, iteration);
          iteration++;
        end
    phase = "";
    if (axi_release_accepts == 0)
      failure("no access was accepted in the edges counted after an AXI reset");
  endtask

  initial begin
    initialize();
    period_ns = 6.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    max_mismatches = 10;
    void'($value$plusargs("mismatches=%d", max_mismatches));

    // a copy of the runs may raise the hop bound to measure coverage and mutants while a known miss is open
    hop_bound = HOP_BOUND;
    void'($value$plusargs("hop_bound=%d", hop_bound));
    if (hop_bound != HOP_BOUND)
      $display("hop latency bound raised from %0d to %0d cycles", HOP_BOUND, hop_bound);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    fork
      clock_loop();
      write_server();
      read_server();
      access_server();
    join_none

    // the reset synchronizers fill with ones before the first reset, so that their outputs fall with it. A
    // netlist that starts at random can otherwise hold one low from the start, and registers behind a closed
    // clock gate would never see their reset.
    core_cycles(4);
    case (test_name)
      "workload", "hops", "ticks", "desc_hold", "loop", "writeback":
        run_model(test_name);
      "registers":
        run_registers();
      "irq_idle":
        run_irq_idle();
      "reset_core":
        run_reset_core();
      "reset_axi":
        run_reset_axi();
      "reset_sweep":
        run_reset_sweep();
      default:
        failure($sformatf("unknown test %s", test_name));
    endcase
    core_cycles(4);
    conclude();
  end

endmodule
