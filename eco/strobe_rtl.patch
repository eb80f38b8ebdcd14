--- a/rtl/bhs_axi_slave.sv
+++ b/rtl/bhs_axi_slave.sv
@@ -13,6 +13,7 @@
   input  logic        s_axi_wvalid,
   output logic        s_axi_wready,
   input  logic [31:0] s_axi_wdata,
+  input  logic [3:0]  s_axi_wstrb,
   output logic        s_axi_bvalid,
   input  logic        s_axi_bready,
   output logic [1:0]  s_axi_bresp,
@@ -86,6 +87,7 @@
   logic        write_accepted;
   logic        read_accepted;
   logic        access_accepted;
+  logic        strobe_refused;
   logic        bus_idle;
   logic        answer_arrived;
   logic        core_lost;
@@ -105,6 +107,9 @@
   assign read_accepted   = read_ready & s_axi_arvalid;
   assign access_accepted = write_accepted | read_accepted;
 
+  // a write of fewer than four bytes is answered SLVERR and never reaches the core
+  assign strobe_refused = write_accepted & (s_axi_wstrb != 4'b1111);
+
   assign bus_idle = ~request_pending & ~s_axi_bvalid & ~s_axi_rvalid & ~write_ready & ~read_ready;
 
   // A cleared acknowledge toggle can equal the request toggle, so an answer
@@ -112,7 +117,7 @@
   // a pending access, or seen in the cycle of an accept, answers SLVERR.
   assign answer_arrived = request_pending & answer_valid & (acknowledge_toggle == request_toggle);
   assign core_lost      = request_pending & ~core_running & ~answer_arrived;
-  assign refused        = access_accepted & ~core_running;
+  assign refused        = (access_accepted & ~core_running) | strobe_refused;
   assign respond        = answer_arrived | core_lost | refused;
   assign respond_write  = request_pending ? request_write : write_accepted;
   assign respond_error  = answer_arrived ? answer_error : 1'b1;
@@ -140,8 +145,8 @@
       request_address <= '0;
       request_data    <= '0;
     end else if (access_accepted) begin
-      request_pending <= 1'b1;
-      request_toggle  <= ~request_toggle;
+      request_pending <= ~strobe_refused;
+      request_toggle  <= request_toggle ^ ~strobe_refused;
       request_write   <= write_accepted;
       request_address <= write_accepted ? s_axi_awaddr : s_axi_araddr;
       if (write_accepted) begin
--- a/rtl/godollo_bhs.sv
+++ b/rtl/godollo_bhs.sv
@@ -420,6 +420,7 @@
     .s_axi_wvalid        (s_axi_wvalid),
     .s_axi_wready        (s_axi_wready),
     .s_axi_wdata         (s_axi_wdata),
+    .s_axi_wstrb         (s_axi_wstrb),
     .s_axi_bvalid        (s_axi_bvalid),
     .s_axi_bready        (s_axi_bready),
     .s_axi_bresp         (s_axi_bresp),
