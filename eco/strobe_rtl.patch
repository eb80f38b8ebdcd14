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
 
+  // a write of fewer than four bytes is answered SLVERR at once and never reaches the core
+  assign strobe_refused = write_accepted & (s_axi_wstrb != 4'b1111);
+
   assign bus_idle = ~request_pending & ~s_axi_bvalid & ~s_axi_rvalid & ~write_ready & ~read_ready;
 
   // A cleared acknowledge toggle can equal the request toggle, so an answer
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
@@ -157,9 +162,9 @@
     if (!axi_rst_n) begin
       s_axi_bvalid <= 1'b0;
       write_error  <= 1'b0;
-    end else if (respond && respond_write) begin
+    end else if ((respond && respond_write) || strobe_refused) begin
       s_axi_bvalid <= 1'b1;
-      write_error  <= respond_error;
+      write_error  <= respond_error | strobe_refused;
     end else if (s_axi_bready) begin
       s_axi_bvalid <= 1'b0;
     end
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
