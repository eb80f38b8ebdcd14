--- a/rtl/bhs_peak_detector.sv
+++ b/rtl/bhs_peak_detector.sv
@@ -227,7 +227,10 @@
   logic [63:0] buffer_head;
 
   assign held             = {2'b00, desc_valid_q} + {1'b0, buffer_count_q};
-  assign push             = detect_now & (held != 3'd4);
+  // release 2.1: a detection that finds four held is kept when a descriptor
+  // leaves in the same cycle; the head moves to the output register and the
+  // new descriptor takes the buffer entry that the head frees
+  assign push             = detect_now & ((held != 3'd4) | pop);
   assign pop              = desc_valid_q & desc_ready;
   assign output_free      = ~desc_valid_q | pop;
   assign load_from_buffer = output_free & (buffer_count_q != 2'd0);
