--- a/design.json
+++ b/design.json
@@ -64,7 +64,7 @@
       "+test=desc_hold",
       "+test=loop",
       "+test=writeback",
-      "+test=registers",
+      "+test=registers +strobe",
       "+test=irq_idle",
       "+test=reset_core",
       "+test=reset_axi",
--- a/tb/tb_godollo_bhs.sv
+++ b/tb/tb_godollo_bhs.sv
@@ -217,6 +217,7 @@
   int          read_completions;
   logic [15:0] write_request_addr;
   logic [31:0] write_request_data;
+  logic [3:0]  write_request_strobe;
   int          write_request_delays [3];
   axi_result_t write_request_result;
   logic [15:0] read_request_addr;
@@ -230,6 +231,7 @@
   bit          access_is_write;
   logic [15:0] access_addr;
   logic [31:0] access_data;
+  logic [3:0]  access_strobe;
   bit          access_compare;
   bit          access_by_address;
   logic [1:0]  access_resp;
@@ -394,6 +396,7 @@
     read_completions = 0;
     write_request_addr = '0;
     write_request_data = '0;
+    write_request_strobe = 4'b1111;
     write_request_delays = '{0, 0, 0};
     write_request_result = '0;
     read_request_addr = '0;
@@ -405,6 +408,7 @@
     access_is_write = 1'b0;
     access_addr = '0;
     access_data = '0;
+    access_strobe = 4'b1111;
     access_compare = 1'b0;
     access_by_address = 1'b0;
     access_resp = '0;
@@ -683,12 +687,14 @@
   // each channel is driven by one server process that callers hand their request to, which also keeps
   // the simulator from copying the channel code into every call site
   task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, output axi_result_t result,
-                           input int address_delay = -1, input int data_delay = -1, input int response_delay = -1);
+                           input int address_delay = -1, input int data_delay = -1, input int response_delay = -1,
+                           input logic [3:0] strobe = 4'b1111);
     while (write_channel_busy)
       wait (!write_channel_busy);
     write_channel_busy = 1'b1;
     write_request_addr = addr;
     write_request_data = data;
+    write_request_strobe = strobe;
     write_request_delays[0] = address_delay < 0 ? pick_delay() : address_delay;
     write_request_delays[1] = data_delay < 0 ? pick_delay() : data_delay;
     write_request_delays[2] = response_delay < 0 ? pick_delay() : response_delay;
@@ -716,8 +722,8 @@
     axi_result_t result;
     forever begin
       wait (write_requests != write_completions);
-      axi_write_channels(write_request_addr, write_request_data, result, write_request_delays[0],
-                         write_request_delays[1], write_request_delays[2]);
+      axi_write_channels(write_request_addr, write_request_data, write_request_strobe, result,
+                         write_request_delays[0], write_request_delays[1], write_request_delays[2]);
       write_request_result = result;
       write_completions = write_requests;
     end
@@ -733,8 +739,9 @@
     end
   endtask
 
-  task automatic axi_write_channels(input logic [15:0] addr, input logic [31:0] data, output axi_result_t result,
-                                    input int address_delay, input int data_delay, input int response_delay);
+  task automatic axi_write_channels(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
+                                    output axi_result_t result, input int address_delay, input int data_delay,
+                                    input int response_delay);
     int  epoch;
     int  count;
     bit  address_on;
@@ -764,7 +771,7 @@
       if (!data_on && count >= data_delay) begin
         s_axi_wvalid = 1'b1;
         s_axi_wdata = data;
-        s_axi_wstrb = 4'($urandom);
+        s_axi_wstrb = strobe;
         data_on = 1'b1;
       end
       if (address_on && data_on && !result.presented) begin
@@ -795,6 +802,7 @@
         if (data_done) begin
           s_axi_wvalid = 1'b0;
           s_axi_wdata = '0;
+          s_axi_wstrb = '0;
         end
       end
     end
@@ -916,13 +924,14 @@
 
   task automatic checked_access(input bit is_write, input logic [15:0] addr, input logic [31:0] data, input bit compare,
                                 input logic [1:0] expected_resp, input bit by_address, input string what,
-                                output logic [31:0] read_data);
+                                output logic [31:0] read_data, input logic [3:0] strobe = 4'b1111);
     while (access_busy)
       wait (!access_busy);
     access_busy = 1'b1;
     access_is_write = is_write;
     access_addr = addr;
     access_data = data;
+    access_strobe = strobe;
     access_compare = compare;
     access_resp = expected_resp;
     access_by_address = by_address;
@@ -940,11 +949,12 @@
       if (access_is_write) begin
         if (access_by_address)
           access_resp = write_response(access_addr, 1'b0);
-        axi_write(access_addr, access_data, result);
+        axi_write(access_addr, access_data, result, -1, -1, -1, access_strobe);
         if (!result.responded)
           failure($sformatf("%s: write 0x%08h to 0x%04h got no response", access_label, access_data, access_addr));
         else if (result.resp !== access_resp)
-          mismatch($sformatf("s_axi_bresp, %s, write 0x%08h to 0x%04h", access_label, access_data, access_addr),
+          mismatch($sformatf("s_axi_bresp, %s, write 0x%08h to 0x%04h with wstrb %4b", access_label, access_data,
+                             access_addr, access_strobe),
                    access_resp, result.resp);
       end else begin
         access_resp = read_response(access_addr);
@@ -962,9 +972,9 @@
   endtask
 
   task automatic write_check(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] expected_resp,
-                             input string what);
+                             input string what, input logic [3:0] strobe = 4'b1111);
     logic [31:0] unused;
-    checked_access(1'b1, addr, data, 1'b0, expected_resp, 1'b0, what, unused);
+    checked_access(1'b1, addr, data, 1'b0, expected_resp, 1'b0, what, unused, strobe);
   endtask
 
   // the response that the address map gives, with bank 0 active
@@ -1930,6 +1940,186 @@
       failure("no access was accepted in the edges counted after an AXI reset");
   endtask
 
+  // strobes run
+  logic [3:0] partial_strobes [10] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b1100, 4'b0000, 4'b0111,
+                                       4'b1110, 4'b1011};
+
+  // what every visible word should hold, by address
+  logic [31:0] visible_words [logic [15:0]];
+  int          refused_writes;
+
+  // a byte store copies its byte onto every lane, and a halfword store its halfword onto both halves
+  function automatic logic [31:0] store_data(logic [3:0] strobe, logic [31:0] value);
+    case (strobe)
+      4'b0001: return {4{value[7:0]}};
+      4'b0010: return {4{value[15:8]}};
+      4'b0100: return {4{value[23:16]}};
+      4'b1000: return {4{value[31:24]}};
+      4'b0011: return {2{value[15:0]}};
+      4'b1100: return {2{value[31:16]}};
+      default: return value;
+    endcase
+  endfunction
+
+  // A write with all strobes set, as the interface applies it: registers take their bits, window words
+  // go into the staging register, and the last word of a record commits the staging register to it.
+  // Beam commits rely on BEAM_MASK at its reset value, which selects every field.
+  function automatic void apply_write(logic [15:0] addr, logic [31:0] data);
+    logic [15:0] base;
+    int words;
+    int word;
+    case (space_of(addr))
+      SPACE_REGISTER_RW: begin
+        visible_words[addr] = addr == ADDR_CTRL ? data & 32'h1 : data & register_mask(addr);
+        return;
+      end
+      SPACE_REGISTER_W1C: begin
+        visible_words[addr] &= ~data;
+        return;
+      end
+      SPACE_BEAM: begin
+        words = 4;
+        base = addr & ~16'hF;
+      end
+      SPACE_HISTORY, SPACE_PLAN: begin
+        words = 2;
+        base = addr & ~16'h7;
+      end
+      default:
+        return;
+    endcase
+    word = (addr - base) / 4;
+    visible_words[ADDR_STAGING + 16'(4 * word)] = data;
+    if (word == words - 1)
+      for (int w = 0; w < words; w++)
+        visible_words[base + 16'(4 * w)] = visible_words[ADDR_STAGING + 16'(4 * w)];
+  endfunction
+
+  task automatic check_visible(string what);
+    foreach (visible_words[addr])
+      read_check(addr, visible_words[addr], what);
+  endtask
+
+  task automatic full_write(logic [15:0] addr, logic [31:0] data, string what);
+    write_check(addr, data, RESP_OKAY, what);
+    apply_write(addr, data);
+  endtask
+
+  // refused with SLVERR, and nothing that the port shows has changed
+  task automatic partial_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strobe, string what);
+    write_check(addr, data, RESP_SLVERR, what, strobe);
+    refused_writes++;
+    check_visible($sformatf("after the write of 0x%08h to %s with wstrb %4b", data, what, strobe));
+  endtask
+
+  // a value whose stored bits differ from the word's, so that a write taken by mistake shows
+  function automatic logic [31:0] fresh_value(logic [15:0] addr, logic [3:0] strobe);
+    logic [31:0] value;
+    logic [31:0] mask;
+    mask = space_of(addr) == SPACE_REGISTER_RW ? register_mask(addr) : 32'hFFFF_FFFF;
+    do
+      value = store_data(strobe, $urandom);
+    while ((value & mask) == (visible_words[addr] & mask));
+    return value;
+  endfunction
+
+  task automatic run_strobe();
+    logic [15:0] beam_word = BASE_BEAM + 16'h54;
+    logic [15:0] beam_last = BASE_BEAM + 16'h5C;
+    logic [15:0] history_last = BASE_HISTORY + 16'h4C;
+    logic [15:0] plan_last = BASE_PLAN1 + 16'h1C;
+    logic [15:0] targets [4];
+    string       target_names [4] = '{"GUARD", "beam 5 word 1", "beam 5 word 3", "plan bank 1 entry 3 word 1"};
+    logic [31:0] value;
+    longint tick_cycle;
+    axi_result_t write_result;
+    axi_result_t read_result;
+
+    watchdog_cycles = core_cycle + 300000;
+    random_delays = 1'b1;
+    refused_writes = 0;
+    reset_both(RESET_CYCLES + 4);
+    visible_words.delete();
+    foreach (register_list[i])
+      visible_words[register_list[i]] = register_reset(register_list[i]);
+
+    // records that the partial writes aim at, written whole first
+    for (int w = 0; w < 4; w++)
+      full_write(beam_last - 16'hC + 16'(4 * w), $urandom, "beam 5");
+    for (int w = 0; w < 2; w++)
+      full_write(history_last - 16'h4 + 16'(4 * w), $urandom, "history 9");
+    for (int w = 0; w < 2; w++)
+      full_write(plan_last - 16'h4 + 16'(4 * w), $urandom, "plan bank 1 entry 3");
+    check_visible("records written whole");
+
+    // a byte store to GUARD, which release 1.1 took as a write of 0x4040
+    partial_write(ADDR_GUARD, 32'h4040_4040, 4'b0001, "GUARD");
+    full_write(ADDR_GUARD, 32'h4040_4040, "GUARD word store");
+    read_check(ADDR_GUARD, 32'h4040, "GUARD after a word store");
+
+    // every pattern on a register, a staging word and the last words of three records
+    targets = '{ADDR_GUARD, beam_word, beam_last, plan_last};
+    foreach (partial_strobes[p])
+      foreach (targets[t]) begin
+        partial_write(targets[t], fresh_value(targets[t], partial_strobes[p]), partial_strobes[p], target_names[t]);
+        full_write(targets[t], fresh_value(targets[t], 4'b1111), target_names[t]);
+        if (is_commit(targets[t]))
+          check_visible({"after the commit by ", target_names[t]});
+        else
+          read_check(targets[t], visible_words[targets[t]], {target_names[t], " after a word store"});
+      end
+
+    // a history commit and CTRL with its swap request, fewer patterns
+    for (int p = 4; p < 7; p++) begin
+      partial_write(history_last, fresh_value(history_last, partial_strobes[p]), partial_strobes[p],
+                    "history 9 word 1");
+      full_write(history_last, fresh_value(history_last, 4'b1111), "history 9 word 1");
+      check_visible("after the commit of history 9");
+      partial_write(ADDR_CTRL, store_data(partial_strobes[p], 32'h0303_0303), partial_strobes[p], "CTRL");
+      full_write(ADDR_CTRL, 32'h1, "CTRL ENABLE");
+      read_check(ADDR_CTRL, 32'h1, "CTRL ENABLE");
+      full_write(ADDR_CTRL, 32'h0, "CTRL cleared");
+      read_check(ADDR_CTRL, 32'h0, "CTRL cleared");
+    end
+
+    // a partial write presented with a read of the same word, the write first
+    random_delays = 1'b0;
+    for (int i = 0; i < 4; i++) begin
+      value = fresh_value(ADDR_GUARD, partial_strobes[i]);
+      fork
+        axi_write(ADDR_GUARD, value, write_result, 0, 0, i, partial_strobes[i]);
+        axi_read(ADDR_GUARD, read_result, 0, 3 - i);
+      join
+      if (!write_result.responded || write_result.resp !== RESP_SLVERR)
+        mismatch("s_axi_bresp of a partial write presented with a read", {1'b1, RESP_SLVERR},
+                 {write_result.responded, write_result.resp});
+      if (!read_result.responded || read_result.data !== visible_words[ADDR_GUARD])
+        mismatch("s_axi_rdata of GUARD read together with a partial write", visible_words[ADDR_GUARD],
+                 read_result.data);
+      refused_writes++;
+    end
+    random_delays = 1'b1;
+
+    // interrupts: a tick sets SUPERFRAME, which neither strobe pattern may clear or mask
+    full_write(ADDR_IRQ_ENABLE, 32'h002, "IRQ_ENABLE SUPERFRAME");
+    foreach (partial_strobes[p]) begin
+      pulse_tick(tick_cycle);
+      visible_words[ADDR_IRQ_STATUS] = 32'h002;
+      wait_irq(1'b1, IRQ_BOUND, "SUPERFRAME after a tick");
+      partial_write(ADDR_IRQ_STATUS, store_data(partial_strobes[p], 32'hFFFF_FFFF), partial_strobes[p], "IRQ_STATUS");
+      partial_write(ADDR_IRQ_ENABLE, 32'h0, partial_strobes[p], "IRQ_ENABLE");
+      core_cycles(IRQ_BOUND);
+      if (irq !== 1'b1)
+        mismatch($sformatf("irq after partial writes with wstrb %4b", partial_strobes[p]), 1, irq);
+      full_write(ADDR_IRQ_STATUS, 32'h002, "IRQ_STATUS clear SUPERFRAME");
+      wait_irq(1'b0, IRQ_BOUND, "SUPERFRAME cleared");
+      read_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS cleared");
+    end
+    full_write(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE cleared");
+    check_visible("at the end");
+    $display("strobe: %0d partial writes refused", refused_writes);
+  endtask
+
   initial begin
     initialize();
     period_ns = 6.25;
@@ -1958,8 +2148,12 @@
     case (test_name)
       "workload", "hops", "ticks", "desc_hold", "loop", "writeback":
         run_model(test_name);
-      "registers":
+      "registers": begin
         run_registers();
+        // the strobe checks of release 1.2 join this run, since sign-off takes twelve runs at most
+        if ($test$plusargs("strobe"))
+          run_strobe();
+      end
       "irq_idle":
         run_irq_idle();
       "reset_core":
@@ -1968,6 +2162,8 @@
         run_reset_axi();
       "reset_sweep":
         run_reset_sweep();
+      "strobe":
+        run_strobe();
       default:
         failure($sformatf("unknown test %s", test_name));
     endcase
