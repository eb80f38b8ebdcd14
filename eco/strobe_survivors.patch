--- a/design.json
+++ b/design.json
@@ -66,9 +66,9 @@
       "+test=writeback",
       "+test=registers +strobe",
       "+test=irq_idle",
-      "+test=reset_core",
+      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+11",
       "+test=reset_axi",
-      "+test=reset_sweep",
+      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+3",
       "+test=reset_core +verilator+rand+reset+2 +verilator+seed+7"
     ]
   },
diff -ru a/tb/tb_godollo_bhs.sv b/tb/tb_godollo_bhs.sv
--- a/tb/tb_godollo_bhs.sv
+++ b/tb/tb_godollo_bhs.sv
@@ -17,6 +17,8 @@
   localparam int HEADER_BOUND    = 9;
   localparam int HOP_BOUND       = 5;
   localparam int IRQ_BOUND       = 40;
+  localparam int PLAN_READ_LEAD  = 6;
+  localparam int CANDIDATE_RESET_LEAD = 12;
   // AXI edges after the release of s_axi_aresetn at which no access may be accepted
   localparam int AXI_CLOSED_EDGES = 5;
   localparam int AXI_TIMEOUT     = 4000;
@@ -1177,6 +1179,21 @@
     join
   endtask
 
+  // The hops case fills bank 1 and swaps at its only tick, so bank 1 is active throughout. Entry 0 is
+  // read once for each fetch after a hop, timed so that the read is taken in the cycle after the fetch
+  // begins and replaces the macro's output between the decode and the placement sums. The start is
+  // spread over three cycles so that a change of the read path by a cycle still meets the fetch.
+  task automatic plan_reader();
+    logic [31:0] expected;
+    int lead;
+    expected = config_value(BASE_PLAN1);
+    for (int i = 0; i + 2 < hop_count; i++) begin
+      lead = PLAN_READ_LEAD + i % 3;
+      wait (streaming && stream_cycle >= int'(hop_time[i]) - lead);
+      read_check(BASE_PLAN1, expected, $sformatf("entry 0 of the active bank in the fetch of entry %0d", i + 2));
+    end
+  endtask
+
   task automatic drain();
     quiet_from = case_cycles + STREAM_DELAY;
     quiet_from_on = 1'b1;
@@ -1307,7 +1324,13 @@
     load_case(name);
     reset_both(RESET_CYCLES + 4);
     configure();
-    stream_case();
+    if (name == "hops")
+      fork
+        stream_case();
+        plan_reader();
+      join
+    else
+      stream_case();
     drain();
     final_reads();
     report_figures();
@@ -1699,6 +1722,39 @@
     drain();
     final_reads();
     report_figures();
+    reset_on_candidate();
+    phase = "";
+  endtask
+
+  // The compare stage of the first detection loads its candidate in the edge that ends stream cycle
+  // desc_time + 5. The core domain enters reset in that edge, so the candidate is held behind the closed
+  // peak detector gate, where only its reset clears it.
+  task automatic reset_on_candidate();
+    int entry_cycle;
+    int fall_cycle;
+    rst_n = 1'b0;
+    core_cycles(RESET_CYCLES);
+    rst_n = 1'b1;
+    core_cycles(4);
+    configure();
+    phase = "core reset on a candidate cycle";
+    entry_cycle = int'(desc_time[0]) + 5;
+    fall_cycle = entry_cycle - CANDIDATE_RESET_LEAD;
+    compare_on = 1'b0;
+    descriptors_on = 1'b0;
+    for (int cycle = 0; cycle <= entry_cycle + 2; cycle++) begin
+      drive_stream_cycle(cycle);
+      if (cycle == fall_cycle)
+        rst_n = 1'b0;
+    end
+    drive_idle_cycle(entry_cycle + 3);
+    streaming = 1'b0;
+    core_cycles(fall_cycle + RESET_CYCLES - entry_cycle - 3);
+    rst_n = 1'b1;
+    core_cycles(8);
+    read_check(ADDR_DETECTION_COUNT, 32'h0, "DETECTION_COUNT after a core reset on a candidate");
+    read_check(ADDR_IRQ_STATUS, register_reset(ADDR_IRQ_STATUS), "IRQ_STATUS after a core reset on a candidate");
+    read_check(ADDR_DETECTION_COUNT, 32'h0, "DETECTION_COUNT after a core reset on a candidate");
   endtask
 
   // AXI reset in mid-traffic
