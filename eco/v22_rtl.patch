--- a/rtl/bhs_axi_slave.sv
+++ b/rtl/bhs_axi_slave.sv
@@ -208,16 +208,29 @@
                           | ~axi_up;
 
   // core side
-  logic core_transfer_clear;
-  logic request_seen;
-  logic access_start;
-  logic answer_owed;
+  logic       core_transfer_clear;
+  logic       request_seen;
+  logic [1:0] request_seen_q;
+  logic       access_start;
+  logic       answer_owed;
 
   // A cleared request toggle can differ from the acknowledge toggle, so a
   // request also needs request_pending, which the same clear drops.
   assign core_transfer_clear = ~core_rst_n | ~axi_running;
   assign request_seen        = request_pending & (request_toggle ^ acknowledge_toggle);
-  assign access_start        = request_seen & ~register_request & axi_running & core_up;
+  assign access_start        = request_seen & request_seen_q[1] & ~register_request & axi_running & core_up;
+
+  // An AXI reset asserted at an accepting edge can leave the transfer
+  // registers torn between the old and the new access, while axi_running can
+  // still read high on the next two core edges. A request is therefore taken
+  // only on the third core edge in a row that sees it.
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      request_seen_q <= '0;
+    end else begin
+      request_seen_q <= {request_seen_q[0] & request_seen, request_seen};
+    end
+  end
 
   // The copy for the core registers is core state only and keeps its
   // asynchronous reset. An AXI reset must not disturb an access that has
--- a/rtl/bhs_beam_state.sv
+++ b/rtl/bhs_beam_state.sv
@@ -43,6 +43,7 @@
   input  logic [127:0] memory_write_data,
   input  logic [4:0]   memory_mask,
   output logic         state_done,
+  output logic         state_error,
   output logic [127:0] state_read_data,
 
   output logic         pass_busy,
@@ -472,6 +473,8 @@
   assign working_code      = working_code_q;
 
   // capture macros: writer first, then the pass, then software
+  // A read of the half being written gives up in the 64th cycle in which the
+  // writer writes that half, and is answered SLVERR without a macro access.
   logic       software_write_q;
   logic [1:0] software_target_q;
   logic       software_half_q;
@@ -480,6 +483,10 @@
   logic [1:0] capture_pass;
   logic [1:0] capture_software;
   logic       software_capture_granted;
+  logic       software_capture_blocked;
+  logic       software_capture_abandoned;
+  logic [5:0] software_capture_wait_q;
+  logic       state_error_q;
 
   assign capture_writer[0]   = capture_write & ~writer_half_q;
   assign capture_writer[1]   = capture_write & writer_half_q;
@@ -488,7 +495,9 @@
   assign capture_software[0] = software_capture_q & ~software_half_q & ~capture_writer[0] & ~capture_pass[0];
   assign capture_software[1] = software_capture_q & software_half_q & ~capture_writer[1] & ~capture_pass[1];
 
-  assign software_capture_granted = capture_software[0] | capture_software[1];
+  assign software_capture_granted   = capture_software[0] | capture_software[1];
+  assign software_capture_blocked   = software_capture_q & capture_writer[software_half_q];
+  assign software_capture_abandoned = software_capture_blocked & (software_capture_wait_q == 6'd63);
 
   bhs_sram_256x48 u_capture_ram_0 (
     .clk        (clk),
@@ -515,24 +524,36 @@
   // software access sequence
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      software_access_q  <= 1'b0;
-      software_capture_q <= 1'b0;
-      software_wait_q    <= 1'b0;
-      state_done_q       <= 1'b0;
-      software_write_q   <= 1'b0;
-      software_target_q  <= '0;
-      software_half_q    <= 1'b0;
-      software_index_q   <= '0;
+      software_access_q       <= 1'b0;
+      software_capture_q      <= 1'b0;
+      software_capture_wait_q <= '0;
+      software_wait_q         <= 1'b0;
+      state_done_q            <= 1'b0;
+      state_error_q           <= 1'b0;
+      software_write_q        <= 1'b0;
+      software_target_q       <= '0;
+      software_half_q         <= 1'b0;
+      software_index_q        <= '0;
     end else begin
       software_access_q <= software_grant;
-      software_wait_q   <= (software_access_q & ~software_write_q) | software_capture_granted;
+      software_wait_q   <= (software_access_q & ~software_write_q) | software_capture_granted | software_capture_abandoned;
       state_done_q      <= (software_access_q & software_write_q) | software_wait_q
                          | (software_start & memory_write & (memory_target == TARGET_CAPTURE));
       if (software_start & ~memory_write & (memory_target == TARGET_CAPTURE)) begin
         software_capture_q <= 1'b1;
-      end else if (software_capture_granted) begin
+      end else if (software_capture_granted | software_capture_abandoned) begin
         software_capture_q <= 1'b0;
       end
+      if (!software_capture_q) begin
+        software_capture_wait_q <= '0;
+      end else if (software_capture_blocked) begin
+        software_capture_wait_q <= software_capture_wait_q + 6'd1;
+      end
+      if (software_capture_abandoned) begin
+        state_error_q <= 1'b1;
+      end else if (state_done_q) begin
+        state_error_q <= 1'b0;
+      end
       if (software_start) begin
         software_write_q  <= memory_write;
         software_target_q <= memory_target;
@@ -542,7 +563,8 @@
     end
   end
 
-  assign state_done = state_done_q;
+  assign state_done  = state_done_q;
+  assign state_error = state_error_q;
 
   always_comb begin
     state_read_data = '0;
--- a/rtl/bhs_core_registers.sv
+++ b/rtl/bhs_core_registers.sv
@@ -28,6 +28,7 @@
   input  logic         plan_error,
   input  logic [63:0]  plan_read_data,
   input  logic         state_done,
+  input  logic         state_error,
   input  logic [127:0] state_read_data,
 
   input  logic         window_open,
@@ -227,9 +228,11 @@
 
   // memory answer
   logic        memory_done;
+  logic        memory_error;
   logic [31:0] memory_word_data;
 
-  assign memory_done = memory_request & (memory_target == TARGET_PLAN ? plan_done : state_done);
+  assign memory_done  = memory_request & (memory_target == TARGET_PLAN ? plan_done : state_done);
+  assign memory_error = memory_target == TARGET_PLAN ? plan_error : state_error;
 
   always_comb begin
     case (memory_target)
@@ -283,8 +286,8 @@
       end else if (memory_done) begin
         memory_request     <= 1'b0;
         register_done      <= 1'b1;
-        register_error     <= memory_target == TARGET_PLAN && plan_error;
-        register_read_data <= (memory_write || (memory_target == TARGET_PLAN && plan_error)) ? '0 : memory_word_data;
+        register_error     <= memory_error;
+        register_read_data <= (memory_write || memory_error) ? '0 : memory_word_data;
       end else if (register_done) begin
         busy <= 1'b0;
       end
--- a/rtl/bhs_dwell_predictor.sv
+++ b/rtl/bhs_dwell_predictor.sv
@@ -204,6 +204,8 @@
   logic [1:0]  slot_error_q;
   logic [1:0]  slot_tick_fetch_q;
   logic [3:0]  fetch_age_q;
+  logic        fetch_late_q;
+  logic        fetch_late;
   logic [7:0]  entry_index_q;
   logic        entry_bank_q;
   logic        entry_last_q;
@@ -443,7 +445,8 @@
   logic bind_bank;
   logic fetch_bank;
 
-  assign swap_asked = swap_unbound_q | swap_request;
+  // a request while a swap is pending merges with it
+  assign swap_asked = swap_unbound_q | (swap_request & ~swap_pending_q);
   assign bind_bank  = fetch_start & fetch_next & (fetch_index == 8'd0);
 
   always_comb begin
@@ -496,6 +499,7 @@
       slot_next_q        <= '0;
       slot_tick_fetch_q  <= '0;
       fetch_age_q        <= '0;
+      fetch_late_q       <= 1'b0;
       entry_index_q      <= '0;
       entry_bank_q       <= 1'b0;
       outstanding_q      <= '0;
@@ -520,9 +524,10 @@
         fetch_age_q   <= '0;
         entry_index_q <= fetch_index;
         entry_bank_q  <= fetch_bank;
-      end else if (fetch_age_q != 4'd8) begin
+      end else if (fetch_age_q != 4'd8 && !fetch_late_q) begin
         fetch_age_q <= fetch_age_q + 4'd1;
       end
+      fetch_late_q       <= fetch_late;
       outstanding_q      <= outstanding_q + {1'b0, prefetch_request_q} - {1'b0, prefetch_done & (outstanding_q != 2'd0)};
       timing_valid_q     <= ~fetch_start & (timing_valid_q | capture);
       prefetch_request_q <= tail_valid & (fetch_age_q == 4'd1) & keep_tail;
@@ -674,9 +679,16 @@
   end
 
   // software access, after the predictor on each macro
+  // An access refused by fetch starts on its bank in four cycles in a row
+  // takes the bank in the next. That cycle's fetch on the bank reads one
+  // cycle late with its age held, unless a fetch starts in the late cycle.
   logic        software_take;
   logic        software_refuse;
   logic        software_busy;
+  logic        software_want;
+  logic        software_blocked;
+  logic        software_forced;
+  logic [2:0]  software_refused_q;
   logic [2:0]  software_stage_q;
   logic        software_bank_q;
   logic        software_write_q;
@@ -685,21 +697,27 @@
   logic        plan_error_q;
   logic [63:0] plan_read_data_q;
 
-  assign software_busy   = (software_stage_q != 3'd0) | plan_done_q;
-  assign software_take   = memory_request & (memory_target == TARGET_PLAN) & ~software_busy & ~(fetch_start & (fetch_bank == memory_bank));
-  assign software_refuse = memory_write & (memory_bank == active_bank_q);
+  assign software_busy    = (software_stage_q != 3'd0) | plan_done_q;
+  assign software_want    = memory_request & (memory_target == TARGET_PLAN) & ~software_busy;
+  assign software_blocked = software_want & fetch_start & (fetch_bank == memory_bank);
+  assign software_forced  = software_refused_q == 3'd4;
+  assign software_take    = software_want & (~software_blocked | software_forced);
+  assign software_refuse  = memory_write & (memory_bank == active_bank_q);
+  assign fetch_late       = software_blocked & software_forced;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      software_stage_q <= '0;
-      software_bank_q  <= 1'b0;
-      software_write_q <= 1'b0;
-      software_error_q <= 1'b0;
-      plan_done_q      <= 1'b0;
-      plan_error_q     <= 1'b0;
-      plan_read_data_q <= '0;
+      software_stage_q   <= '0;
+      software_refused_q <= '0;
+      software_bank_q    <= 1'b0;
+      software_write_q   <= 1'b0;
+      software_error_q   <= 1'b0;
+      plan_done_q        <= 1'b0;
+      plan_error_q       <= 1'b0;
+      plan_read_data_q   <= '0;
     end else begin
-      software_stage_q <= {software_stage_q[1:0], software_take};
+      software_stage_q   <= {software_stage_q[1:0], software_take};
+      software_refused_q <= (software_blocked & ~software_forced) ? software_refused_q + 3'd1 : 3'd0;
       if (software_take) begin
         software_bank_q  <= memory_bank;
         software_write_q <= memory_write;
@@ -725,10 +743,14 @@
       ram_write_data_q <= '0;
     end else begin
       for (int bank = 0; bank < 2; bank++) begin
-        if (fetch_start && fetch_bank == 1'(bank)) begin
+        if (fetch_start && !fetch_late && fetch_bank == 1'(bank)) begin
           ram_enable_q[bank]  <= 1'b1;
           ram_write_q[bank]   <= 1'b0;
           ram_address_q[bank] <= fetch_index;
+        end else if (fetch_late_q && !fetch_start && entry_bank_q == 1'(bank)) begin
+          ram_enable_q[bank]  <= 1'b1;
+          ram_write_q[bank]   <= 1'b0;
+          ram_address_q[bank] <= entry_index_q;
         end else if (software_take && !software_refuse && memory_bank == 1'(bank)) begin
           ram_enable_q[bank]  <= 1'b1;
           ram_write_q[bank]   <= memory_write;
--- a/rtl/godollo_bhs.sv
+++ b/rtl/godollo_bhs.sv
@@ -183,6 +183,7 @@
   logic         plan_error;
   logic [63:0]  plan_read_data;
   logic         state_done;
+  logic         state_error;
   logic [127:0] state_read_data;
 
   // core register access from the AXI slave
@@ -286,6 +287,7 @@
     .memory_write_data       (memory_write_data),
     .memory_mask             (memory_mask),
     .state_done              (state_done),
+    .state_error             (state_error),
     .state_read_data         (state_read_data),
     .pass_busy               (pass_busy),
     .event_writeback_dropped (event_writeback_dropped),
@@ -387,6 +389,7 @@
     .plan_error              (plan_error),
     .plan_read_data          (plan_read_data),
     .state_done              (state_done),
+    .state_error             (state_error),
     .state_read_data         (state_read_data),
     .window_open             (window_open),
     .dwell_enable            (dwell_enable),
