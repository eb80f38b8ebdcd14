--- a/design.json
+++ b/design.json
@@ -61,7 +61,7 @@
       "+test=workload",
       "+test=hops",
       "+test=ticks",
-      "+test=desc_hold",
+      "+test=desc_hold +fifo",
       "+test=loop",
       "+test=writeback",
       "+test=registers +strobe",
--- a/tb/tb_godollo_bhs.sv
+++ b/tb/tb_godollo_bhs.sv
@@ -19,6 +19,8 @@
   localparam int IRQ_BOUND       = 40;
   localparam int PLAN_READ_LEAD  = 6;
   localparam int CANDIDATE_RESET_LEAD = 12;
+  localparam int FIFO_DEPTH      = 4;
+  localparam int FIFO_READ_DELAY = 40;
   // AXI edges after the release of s_axi_aresetn at which no access may be accepted
   localparam int AXI_CLOSED_EDGES = 5;
   localparam int AXI_TIMEOUT     = 4000;
@@ -169,6 +171,22 @@
   int     hop_latency_worst;
   int     hop_bound;
 
+  // descriptor FIFO by release 2.1's rule, followed at the ports
+  bit          fifo_on;
+  bit          fifo_stream_done;
+  int          fifo_held;
+  bit          fifo_leaving;
+  int          fifo_detections;
+  int          fifo_kept_full;
+  int          fifo_dropped;
+  int          fifo_taken;
+  int          fifo_delivered;
+  int          fifo_decision [MAX_DESCRIPTORS];
+  int          fifo_found [MAX_DESCRIPTORS];
+  bit          fifo_found_leaving [MAX_DESCRIPTORS];
+  bit          fifo_lost [MAX_DESCRIPTORS];
+  logic [11:0] fifo_sequence [$];
+
   // AXI access records
   typedef struct packed {
     logic [15:0] addr;
@@ -426,6 +444,8 @@
     previous_rready = 1'b0;
     previous_rresp = '0;
     previous_rdata = '0;
+    fifo_on = 1'b0;
+    fifo_stream_done = 1'b0;
   endtask
 
   // core-side checks, sampled just before each clk edge
@@ -505,6 +525,43 @@
       desc_popped++;
   endfunction
 
+  // A detection shows as out_sof in the cycle after the FIFO took or dropped it, so each decision is
+  // made here for the cycle before, from that cycle's level and handshake.
+  function automatic void step_fifo(int cycle);
+    bit kept;
+    kept = 1'b0;
+    if (out_sof === 1'b1) begin
+      kept = fifo_held < FIFO_DEPTH || fifo_leaving;
+      if (fifo_detections < MAX_DESCRIPTORS) begin
+        fifo_decision[fifo_detections] = cycle - 1;
+        fifo_found[fifo_detections] = fifo_held;
+        fifo_found_leaving[fifo_detections] = fifo_leaving;
+        fifo_lost[fifo_detections] = !kept;
+      end
+      if (kept)
+        fifo_sequence.push_back(12'(fifo_detections));
+      else
+        fifo_dropped++;
+      if (kept && fifo_held == FIFO_DEPTH)
+        fifo_kept_full++;
+      fifo_detections++;
+    end
+    fifo_held = fifo_held + int'(kept) - int'(fifo_leaving);
+
+    if (desc_valid === 1'b1 && desc_ready === 1'b1)
+      fifo_delivered++;
+    if (desc_valid !== (fifo_held > 0))
+      mismatch($sformatf("desc_valid with %0d descriptors held by the FIFO rule", fifo_held), fifo_held > 0,
+               desc_valid);
+    fifo_leaving = fifo_held > 0 && desc_ready === 1'b1;
+    if (fifo_leaving) begin
+      if (desc_data[63:52] !== fifo_sequence[0])
+        mismatch($sformatf("sequence of descriptor %0d taken", fifo_taken), fifo_sequence[0], desc_data[63:52]);
+      void'(fifo_sequence.pop_front());
+      fifo_taken++;
+    end
+  endfunction
+
   always @(core_sample) begin
     print_failures();
     if (armed) begin
@@ -524,6 +581,8 @@
       end
       if (streaming && descriptors_on)
         step_descriptors(stream_cycle);
+      if (streaming && fifo_on)
+        step_fifo(stream_cycle);
     end
   end
 
@@ -1112,7 +1171,8 @@
   task automatic drive_stream_cycle(int cycle);
     @(core_drive);
     {sf_tick, in_valid, in_data} = stim[cycle][41:0];
-    desc_ready = !(cycle >= ready_low_from && cycle < ready_low_to);
+    // bit 42 of a stimulus word holds desc_ready low in that cycle
+    desc_ready = !(cycle >= ready_low_from && cycle < ready_low_to) && !stim[cycle][42];
     stream_cycle = cycle;
     streaming = 1'b1;
     if (cycle == 0)
@@ -2176,6 +2236,81 @@
     $display("strobe: %0d partial writes refused", refused_writes);
   endtask
 
+  // fifo run
+  function automatic string fifo_situation(int number);
+    string found;
+    if (fifo_found[number] < FIFO_DEPTH)
+      found = $sformatf("%0d held", fifo_found[number]);
+    else
+      found = fifo_found_leaving[number] ? "four held, one leaving" : "four held, none leaving";
+    return {found, fifo_lost[number] ? ", dropped" : ", kept"};
+  endfunction
+
+  // FIFO_OVERFLOW, DETECTION_COUNT and the level after each detection. The case clears FIFO_OVERFLOW
+  // after every drop and before the next detection, so the bit tells of this detection alone.
+  task automatic fifo_reader();
+    logic [31:0] value;
+    int held;
+    string what;
+    for (int number = 0; number < MAX_DESCRIPTORS; number++) begin
+      wait (fifo_detections > number || fifo_stream_done);
+      if (fifo_detections <= number)
+        break;
+      what = $sformatf("detection %0d (%s)", number, fifo_situation(number));
+      $display("fifo: %s in cycle %0d", what, fifo_decision[number]);
+      wait (stream_cycle >= fifo_decision[number] + FIFO_READ_DELAY);
+      read_value(ADDR_IRQ_STATUS, value, {"IRQ_STATUS after ", what});
+      if (value[7] !== fifo_lost[number])
+        mismatch({"IRQ_STATUS FIFO_OVERFLOW after ", what}, fifo_lost[number], value[7]);
+      read_check(ADDR_DETECTION_COUNT, 32'(number + 1), {"DETECTION_COUNT after ", what});
+      held = fifo_held;
+      read_value(ADDR_STATUS, value, {"STATUS after ", what});
+      if (fifo_held == held && value[5:3] !== 3'(held))
+        mismatch({"STATUS descriptors held after ", what}, held, value[5:3]);
+    end
+  endtask
+
+  task automatic run_fifo();
+    load_case("v21_fifo");
+    reset_both(RESET_CYCLES + 4);
+    configure();
+    fifo_held = 0;
+    fifo_leaving = 1'b0;
+    fifo_detections = 0;
+    fifo_kept_full = 0;
+    fifo_dropped = 0;
+    fifo_taken = 0;
+    fifo_delivered = 0;
+    fifo_sequence.delete();
+    fifo_stream_done = 1'b0;
+    fifo_on = 1'b1;
+    fork
+      begin
+        stream_case();
+        fifo_stream_done = 1'b1;
+      end
+      fifo_reader();
+    join
+    drain();
+    fifo_on = 1'b0;
+    final_reads();
+    report_figures();
+
+    // params 12 to 14 hold the case's detections, drops and detections kept with four held and one leaving
+    $display("fifo: %0d detections, %0d kept with four held and one leaving, %0d dropped, %0d descriptors taken",
+             fifo_detections, fifo_kept_full, fifo_dropped, fifo_delivered);
+    if (fifo_detections != int'(params[12]) || fifo_dropped != int'(params[13])
+        || fifo_kept_full != int'(params[14]))
+      failure($sformatf({"the FIFO rule gives %0d detections, %0d dropped and %0d kept with four held and one ",
+                         "leaving, the vectors %0d, %0d and %0d"}, fifo_detections, fifo_dropped, fifo_kept_full,
+                        params[12], params[13], params[14]));
+    if (fifo_kept_full == 0 || fifo_dropped == 0)
+      failure("no detection found four held");
+    if (fifo_delivered != fifo_taken || fifo_delivered != desc_count)
+      failure($sformatf("%0d descriptors taken at the ports, %0d by the FIFO rule and %0d in the vectors",
+                        fifo_delivered, fifo_taken, desc_count));
+  endtask
+
   initial begin
     initialize();
     period_ns = 6.25;
@@ -2202,8 +2337,16 @@
     // clock gate would never see their reset.
     core_cycles(4);
     case (test_name)
-      "workload", "hops", "ticks", "desc_hold", "loop", "writeback":
+      "workload", "hops", "ticks", "loop", "writeback":
+        run_model(test_name);
+      "desc_hold": begin
         run_model(test_name);
+        // release 2.1's FIFO checks join this run, since sign-off takes twelve runs at most
+        if ($test$plusargs("fifo"))
+          run_fifo();
+      end
+      "fifo":
+        run_fifo();
       "registers": begin
         run_registers();
         // the strobe checks of release 1.2 join this run, since sign-off takes twelve runs at most
