--- a/design.json
+++ b/design.json
@@ -60,14 +60,14 @@
     "plusargs": [
       "+test=workload",
       "+test=hops",
-      "+test=ticks",
+      "+test=ticks +plan_reads",
       "+test=desc_hold +fifo",
       "+test=loop",
       "+test=writeback",
       "+test=registers +strobe",
-      "+test=irq_idle",
+      "+test=irq_idle +swap_merge",
       "+test=reset_core +verilator+rand+reset+2 +verilator+seed+11",
-      "+test=reset_axi",
+      "+test=reset_axi +capture_bound",
       "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+3",
       "+test=reset_core +verilator+rand+reset+2 +verilator+seed+7"
     ]
--- a/tb/tb_godollo_bhs.sv
+++ b/tb/tb_godollo_bhs.sv
@@ -21,6 +21,11 @@
   localparam int CANDIDATE_RESET_LEAD = 12;
   localparam int FIFO_DEPTH      = 4;
   localparam int FIFO_READ_DELAY = 40;
+  // bounds from acceptance to response, in core cycles. A capture read may wait CAPTURE_WAIT writer
+  // cycles on top of its own transfer.
+  localparam int CAPTURE_WAIT    = 64;
+  localparam int ACCESS_SLACK    = 40;
+  localparam int PLAN_READ_BOUND = 40;
   // AXI edges after the release of s_axi_aresetn at which no access may be accepted
   localparam int AXI_CLOSED_EDGES = 5;
   localparam int AXI_TIMEOUT     = 4000;
@@ -2311,6 +2316,355 @@
                         fifo_delivered, fifo_taken, desc_count));
   endtask
 
+  // release 2.2 checks
+  localparam logic [11:0] CAPTURE_VALUE = 12'd165;
+
+  function automatic logic [63:0] plan_entry(int start, int length, int beam, bit last);
+    return {last, 11'd0, 8'(beam), 20'(length), 24'(start)};
+  endfunction
+
+  // a beam whose threshold no input reaches, with no carrier or timing offset
+  function automatic logic [127:0] quiet_beam(logic [11:0] gain);
+    return {5'h0, 15'h7FFF, gain, 16'd0, 16'd0, 64'h0};
+  endfunction
+
+  task automatic wait_core_cycle(longint cycle);
+    while (core_cycle < cycle)
+      @(core_drive);
+  endtask
+
+  // An access still waiting past its bound is failed and then cut by a core reset, which answers it, so
+  // that the run ends with a verdict.
+  task automatic bounded_access(input bit is_write, input logic [15:0] addr, input logic [31:0] data, input int bound,
+                                input string what, output axi_result_t result, output bit late);
+    bit done;
+    int latency;
+    done = 1'b0;
+    late = 1'b0;
+    fork
+      begin
+        if (is_write)
+          axi_write(addr, data, result, 0, 0, 0);
+        else
+          axi_read(addr, result, 0, 0);
+        done = 1'b1;
+      end
+      begin
+        int accepts;
+        int waited;
+        accepts = is_write ? write_accepts : read_accepts;
+        wait (done || (is_write ? write_accepts : read_accepts) != accepts);
+        waited = 0;
+        while (!done && waited <= bound + 2) begin
+          @(core_drive);
+          waited++;
+        end
+        if (!done) begin
+          late = 1'b1;
+          if (is_write)
+            failure($sformatf("%s: write to 0x%04h not answered within %0d cycles of its acceptance", what, addr, bound));
+          else
+            failure($sformatf("%s: read of 0x%04h not answered within %0d cycles of its acceptance", what, addr, bound));
+          rst_n = 1'b0;
+          core_cycles(RESET_CYCLES);
+          rst_n = 1'b1;
+        end
+      end
+    join
+    if (late)
+      return;
+    if (!result.responded) begin
+      failure($sformatf("%s: no response", what));
+      return;
+    end
+    latency = int'(result.valid_cycle - result.accept_cycle);
+    $display("%s: answered %0d cycles after its acceptance", what, latency);
+    if (latency > bound)
+      failure($sformatf("%s: answered %0d cycles after its acceptance, above %0d", what, latency, bound));
+  endtask
+
+  // Superframes of 3,000 cycles with SF_LENGTH 0. The first request is bound to the next superframe when
+  // entry 0 is fetched from bank 0, about 137 cycles into the second superframe, and the second comes while
+  // SWAP still reads 1.
+  task automatic run_swap_merge();
+    longint tick_cycle;
+    longint later_tick;
+    logic [31:0] value;
+
+    phase = "swap requests merge";
+    watchdog_cycles = core_cycle + 20000;
+    reset_both(RESET_CYCLES + 4);
+    write_record(BASE_BEAM + 16'h30, 4, quiet_beam(12'd0), 0);
+    write_record(BASE_PLAN1, 2, plan_entry(200, 300, 3, 1'b0), 0);
+    write_record(BASE_PLAN1 + 16'h8, 2, plan_entry(700, 300, 3, 1'b1), 0);
+    write_check(ADDR_GUARD, 32'd64, RESP_OKAY, "GUARD");
+    write_check(ADDR_CTRL, 32'h3, RESP_OKAY, "CTRL ENABLE and SWAP");
+    pulse_tick(tick_cycle);
+    fork
+      for (int k = 1; k <= 3; k++) begin
+        wait_core_cycle(tick_cycle + 3000 * k - 1);
+        pulse_tick(later_tick);
+      end
+      begin
+        wait_core_cycle(tick_cycle + 100);
+        read_check(ADDR_CTRL, 32'h101, "CTRL after the first swap");
+        write_check(ADDR_IRQ_STATUS, 32'h1FF, RESP_OKAY, "IRQ_STATUS clear");
+        write_record(BASE_PLAN0, 2, plan_entry(400, 300, 3, 1'b1), 0);
+
+        wait_core_cycle(tick_cycle + 3040);
+        write_check(ADDR_CTRL, 32'h3, RESP_OKAY, "CTRL swap request before the fetch of entry 0");
+        wait_core_cycle(tick_cycle + 3400);
+        read_check(ADDR_CTRL, 32'h103, "CTRL with the swap bound to the next superframe");
+        write_check(ADDR_CTRL, 32'h3, RESP_OKAY, "CTRL swap request while SWAP reads 1");
+
+        wait_core_cycle(tick_cycle + 6100);
+        read_check(ADDR_CTRL, 32'h001, "CTRL after the tick that takes the merged swap");
+        read_value(ADDR_IRQ_STATUS, value, "IRQ_STATUS after the merged swap");
+        if (value[8] !== 1'b1)
+          mismatch("IRQ_STATUS SWAP_DONE after the merged swap", 1, value[8]);
+        write_check(ADDR_IRQ_STATUS, 32'h1FF, RESP_OKAY, "IRQ_STATUS clear");
+
+        wait_core_cycle(tick_cycle + 9100);
+        read_check(ADDR_CTRL, 32'h001, "CTRL a superframe after the merged swap");
+        read_value(ADDR_IRQ_STATUS, value, "IRQ_STATUS a superframe after the merged swap");
+        if (value[8] !== 1'b0)
+          mismatch("IRQ_STATUS SWAP_DONE a superframe after the merged swap", 0, value[8]);
+      end
+    join
+    write_check(ADDR_CTRL, 32'h0, RESP_OKAY, "CTRL");
+    phase = "";
+  endtask
+
+  // The first superframe skips entry 0, which would open before count 8. From count 1,000 on, windows
+  // touch and the flywheel keeps them going, so the writer writes half 0 in every cycle until ENABLE falls.
+  task automatic run_capture_bound();
+    longint tick_cycle;
+    axi_result_t result;
+    bit late;
+    logic [47:0] stream_word;
+    logic [31:0] value;
+
+    phase = "capture read while its half is written";
+    watchdog_cycles = core_cycle + 20000;
+    reset_both(RESET_CYCLES + 4);
+    write_record(BASE_BEAM + 16'h30, 4, quiet_beam(12'd1024), 0);
+    write_record(BASE_BEAM + 16'h40, 4, quiet_beam(12'd1024), 0);
+    write_record(BASE_PLAN1, 2, plan_entry(64, 1000, 3, 1'b0), 0);
+    write_record(BASE_PLAN1 + 16'h8, 2, plan_entry(1064, 1000, 4, 1'b0), 0);
+    write_record(BASE_PLAN1 + 16'h10, 2, plan_entry(2064, 936, 3, 1'b1), 0);
+    write_check(ADDR_GUARD, 32'd64, RESP_OKAY, "GUARD");
+    write_check(ADDR_SF_LENGTH, 32'd3000, RESP_OKAY, "SF_LENGTH");
+    write_check(ADDR_CTRL, 32'h3, RESP_OKAY, "CTRL ENABLE and SWAP");
+    @(core_drive);
+    in_valid = 1'b1;
+    in_data = {4{CAPTURE_VALUE[9:0]}};
+    pulse_tick(tick_cycle);
+
+    // unit gain and no carrier, so every corrected component equals the input
+    wait_core_cycle(tick_cycle + 6000);
+    @(core_sample);
+    stream_word = out_data;
+    if (out_valid !== 1'b1 || out_data !== {4{CAPTURE_VALUE}})
+      mismatch("out_valid and out_data in the open stretch", {1'b1, {4{CAPTURE_VALUE}}}, {out_valid, out_data});
+    bounded_access(1'b0, BASE_CAPTURE0, 32'h0, CAPTURE_WAIT + ACCESS_SLACK, "read of capture half 0 while it is written",
+                   result, late);
+    if (!late && (result.resp !== RESP_SLVERR || result.data !== 32'h0))
+      mismatch("s_axi_rresp and s_axi_rdata of the read of capture half 0 while it is written", {RESP_SLVERR, 32'h0},
+               {result.resp, result.data});
+    if (!late) begin
+      bounded_access(1'b1, ADDR_CTRL, 32'h0, ACCESS_SLACK, "CTRL write after the refused capture read", result, late);
+      if (!late && result.resp !== RESP_OKAY)
+        mismatch("s_axi_bresp of the CTRL write after the refused capture read", RESP_OKAY, result.resp);
+    end
+
+    // The open window runs to its end, then the half is read. A core reset that cut a read left waiting
+    // keeps the memory and leaves the block dark.
+    value = 32'h3;
+    for (int poll = 0; poll < 20 && value[1:0] != 2'b00; poll++) begin
+      core_cycles(100);
+      read_value(ADDR_STATUS, value, "STATUS after ENABLE fell");
+    end
+    if (value[1:0] != 2'b00)
+      mismatch("STATUS window open and dwell enable, 2,000 cycles after ENABLE fell", 0, value[1:0]);
+    @(core_drive);
+    in_valid = 1'b0;
+    in_data = '0;
+    bounded_access(1'b0, BASE_CAPTURE0, 32'h0, ACCESS_SLACK, "read of capture half 0 in a dark interval", result, late);
+    if (!late && (result.resp !== RESP_OKAY || result.data !== stream_word[31:0]))
+      mismatch("s_axi_rresp and s_axi_rdata of capture half 0 word 0 in a dark interval", {RESP_OKAY, stream_word[31:0]},
+               {result.resp, result.data});
+    bounded_access(1'b0, BASE_CAPTURE0 + 16'h4, 32'h0, ACCESS_SLACK, "read of capture half 0 word 1 in a dark interval",
+                   result, late);
+    if (!late && (result.resp !== RESP_OKAY || result.data !== {16'h0, stream_word[47:32]}))
+      mismatch("s_axi_rresp and s_axi_rdata of capture half 0 word 1 in a dark interval",
+               {RESP_OKAY, 16'h0, stream_word[47:32]}, {result.resp, result.data});
+    phase = "";
+  endtask
+
+  // With SF_LENGTH at 4 or below the flywheel acts every few cycles, and at 1 in every cycle, and each
+  // tick fetches entry 0 of the active bank again.
+  task automatic run_plan_reads();
+    logic [63:0] entry;
+    longint tick_cycle;
+    axi_result_t result;
+    bit late;
+
+    phase = "plan reads with short superframes";
+    watchdog_cycles = core_cycle + 20000;
+    entry = plan_entry(300, 200, 3, 1'b1);
+    reset_both(RESET_CYCLES + 4);
+    write_record(BASE_BEAM + 16'h30, 4, quiet_beam(12'd0), 0);
+    write_record(BASE_PLAN1, 2, entry, 0);
+    write_check(ADDR_CTRL, 32'h3, RESP_OKAY, "CTRL ENABLE and SWAP");
+    pulse_tick(tick_cycle);
+    core_cycles(200);
+    for (int length = 4; length >= 1; length--) begin
+      phase = $sformatf("plan reads with SF_LENGTH %0d", length);
+      write_check(ADDR_SF_LENGTH, 32'(length), RESP_OKAY, "SF_LENGTH");
+      core_cycles(100);
+      bounded_access(1'b0, BASE_PLAN1 + 16'h4, 32'h0, PLAN_READ_BOUND, "read of the active bank", result, late);
+      if (late) begin
+        phase = "";
+        return;
+      end
+      if (result.resp !== RESP_OKAY || result.data !== entry[63:32])
+        mismatch("s_axi_rresp and s_axi_rdata of the active bank", {RESP_OKAY, entry[63:32]}, {result.resp, result.data});
+    end
+
+    bounded_access(1'b1, BASE_PLAN1, 32'h0000_1234, ACCESS_SLACK, "plan word 0 to the active bank", result, late);
+    if (!late && result.resp !== RESP_OKAY)
+      mismatch("s_axi_bresp of plan word 0 to the active bank", RESP_OKAY, result.resp);
+    if (!late)
+      bounded_access(1'b1, BASE_PLAN1 + 16'h4, entry[63:32], PLAN_READ_BOUND, "plan commit to the active bank", result,
+                     late);
+    if (!late && result.resp !== RESP_SLVERR)
+      mismatch("s_axi_bresp of a plan commit to the active bank", RESP_SLVERR, result.resp);
+    if (!late)
+      bounded_access(1'b0, BASE_PLAN1, 32'h0, PLAN_READ_BOUND, "read of the active bank after the refused commit",
+                     result, late);
+    if (!late && (result.resp !== RESP_OKAY || result.data !== entry[31:0]))
+      mismatch("s_axi_rresp and s_axi_rdata of the active bank after the refused commit", {RESP_OKAY, entry[31:0]},
+               {result.resp, result.data});
+    if (late) begin
+      phase = "";
+      return;
+    end
+    write_check(ADDR_SF_LENGTH, 32'h0, RESP_OKAY, "SF_LENGTH");
+    write_check(ADDR_CTRL, 32'h0, RESP_OKAY, "CTRL");
+    phase = "";
+  endtask
+
+`ifdef BHS_TRANSFER_FAULTS
+  // The accept term reaches the AXI side's transfer registers at different times in silicon, so an AXI
+  // reset that falls just before an accepting edge can leave each group with its old or its new value.
+  // Zero-delay simulation cannot show this, so each combination is forced right after that edge. The bench
+  // that sign-off and the netlists take must not reach inside the design, so this test is built only with
+  // BHS_TRANSFER_FAULTS defined and is not one of design.json's runs.
+  localparam logic [31:0] TEAR_GUARD = 32'h0000_0123;
+  localparam logic [31:0] TEAR_DATA  = 32'h0000_0456;
+  localparam real TEAR_LEAD_NS = 0.2;
+
+  // values forced into the transfer registers, static because a force takes no automatic variable
+  logic        tear_pending;
+  logic        tear_toggle;
+  logic        tear_write;
+  logic [15:0] tear_address;
+  logic [31:0] tear_data;
+
+  function automatic string tear_groups(logic [4:0] combination);
+    string names [5];
+    string text;
+    names = '{"pending", "toggle", "write", "address", "data"};
+    text = "";
+    for (int i = 0; i < 5; i++)
+      if (combination[i])
+        text = {text, text == "" ? "" : " ", names[i]};
+    return text == "" ? "all groups old" : {text, " new"};
+  endfunction
+
+  task automatic tear_one(logic [4:0] combination, bit read_last);
+    logic        old_pending;
+    logic        old_toggle;
+    logic        old_write;
+    logic [15:0] old_address;
+    logic [31:0] old_data;
+    longint      tick_cycle;
+    axi_result_t cut;
+
+    phase = $sformatf("AXI reset at an accepting edge after a %s, %s", read_last ? "read" : "write",
+                      tear_groups(combination));
+    reset_both(RESET_CYCLES + 4);
+    write_check(ADDR_GUARD, TEAR_GUARD, RESP_OKAY, "GUARD");
+    // a replay of this write, or a write of its data to CTRL, requests a second swap
+    write_check(ADDR_CTRL, 32'h2, RESP_OKAY, "CTRL SWAP");
+    pulse_tick(tick_cycle);
+    core_cycles(40);
+    // a read last leaves the write group with a value of its own to tear
+    if (read_last)
+      read_check(ADDR_CTRL, 32'h100, "CTRL after the swap");
+
+    fork
+      axi_write(ADDR_GUARD, TEAR_DATA, cut, 0, 0, 0);
+      begin
+        @(axi_drive);
+        while (!(s_axi_awready === 1'b1 && s_axi_awvalid && s_axi_wvalid))
+          @(axi_drive);
+        old_pending = dut.u_axi_slave.request_pending;
+        old_toggle = dut.u_axi_slave.request_toggle;
+        old_write = dut.u_axi_slave.request_write;
+        old_address = dut.u_axi_slave.request_address;
+        old_data = dut.u_axi_slave.request_data;
+        tear_pending = combination[0] ? 1'b1 : old_pending;
+        tear_toggle = combination[1] ? !old_toggle : old_toggle;
+        tear_write = combination[2] ? 1'b1 : old_write;
+        tear_address = combination[3] ? ADDR_GUARD : old_address;
+        tear_data = combination[4] ? TEAR_DATA : old_data;
+
+        // s_axi_aresetn falls just before the edge that would accept the write
+        #(2.0 * period_ns - DRIVE_DELAY_NS - TEAR_LEAD_NS);
+        s_axi_aresetn = 1'b0;
+        #(TEAR_LEAD_NS + SAMPLE_LEAD_NS);
+        force dut.u_axi_slave.request_pending = tear_pending;
+        force dut.u_axi_slave.request_toggle = tear_toggle;
+        force dut.u_axi_slave.request_write = tear_write;
+        force dut.u_axi_slave.request_address = tear_address;
+        force dut.u_axi_slave.request_data = tear_data;
+        #(SAMPLE_LEAD_NS);
+        release dut.u_axi_slave.request_pending;
+        release dut.u_axi_slave.request_toggle;
+        release dut.u_axi_slave.request_write;
+        release dut.u_axi_slave.request_address;
+        release dut.u_axi_slave.request_data;
+        #(SAMPLE_LEAD_NS);
+        if ({dut.u_axi_slave.request_pending, dut.u_axi_slave.request_toggle, dut.u_axi_slave.request_write,
+             dut.u_axi_slave.request_address, dut.u_axi_slave.request_data}
+            !== {tear_pending, tear_toggle, tear_write, tear_address, tear_data})
+          failure("the transfer registers did not keep their forced values after the release");
+        core_cycles(RESET_CYCLES);
+        s_axi_aresetn = 1'b1;
+      end
+    join
+    if (cut.responded)
+      failure("the write cut by the AXI reset was answered");
+
+    // no replay, no torn write and no write of the cut access
+    read_check(ADDR_GUARD, TEAR_GUARD, "GUARD after the cut write");
+    read_check(ADDR_CTRL, 32'h100, "CTRL after the cut write, bank 1 active and no swap pending");
+    read_check(ADDR_IRQ_STATUS, 32'h102, "IRQ_STATUS after the cut write");
+    foreach (register_list[i])
+      if (register_list[i] != ADDR_GUARD && register_list[i] != ADDR_CTRL && register_list[i] != ADDR_IRQ_STATUS)
+        read_check(register_list[i], register_reset(register_list[i]), "after the cut write");
+  endtask
+
+  task automatic run_transfer_tear();
+    watchdog_cycles = core_cycle + 100000;
+    for (int last = 0; last < 2; last++)
+      for (int combination = 0; combination < 32; combination++)
+        tear_one(5'(combination), last[0]);
+    phase = "";
+  endtask
+`endif
+
   initial begin
     initialize();
     period_ns = 6.25;
@@ -2337,8 +2691,14 @@
     // clock gate would never see their reset.
     core_cycles(4);
     case (test_name)
-      "workload", "hops", "ticks", "loop", "writeback":
+      "workload", "hops", "loop", "writeback":
+        run_model(test_name);
+      "ticks": begin
         run_model(test_name);
+        // release 2.2's plan reads join this run, since sign-off takes twelve runs at most
+        if ($test$plusargs("plan_reads"))
+          run_plan_reads();
+      end
       "desc_hold": begin
         run_model(test_name);
         // release 2.1's FIFO checks join this run, since sign-off takes twelve runs at most
@@ -2353,16 +2713,34 @@
         if ($test$plusargs("strobe"))
           run_strobe();
       end
-      "irq_idle":
+      "irq_idle": begin
         run_irq_idle();
+        if ($test$plusargs("swap_merge"))
+          run_swap_merge();
+      end
       "reset_core":
         run_reset_core();
-      "reset_axi":
+      "reset_axi": begin
         run_reset_axi();
+        if ($test$plusargs("capture_bound"))
+          run_capture_bound();
+      end
       "reset_sweep":
         run_reset_sweep();
       "strobe":
         run_strobe();
+      "swap_merge":
+        run_swap_merge();
+      "capture_bound":
+        run_capture_bound();
+      "plan_reads":
+        run_plan_reads();
+      "transfer_tear":
+`ifdef BHS_TRANSFER_FAULTS
+        run_transfer_tear();
+`else
+        failure("transfer_tear forces registers inside the design and is built only with BHS_TRANSFER_FAULTS defined");
+`endif
       default:
         failure($sformatf("unknown test %s", test_name));
     endcase
