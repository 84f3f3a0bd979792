--- a/rtl/mac_rx.sv
+++ b/rtl/mac_rx.sv
@@ -138,9 +138,11 @@
     end
   end
 
-  // Record the time of the edge that sampled the last dibit of byte 19.
-  // It travels with every later word and is used with header word 4.
-  assign header_end = state_q == RX_FRAME && crs_dv_q && index_q == 4'd15
+  // Record the time of the edge that sampled the last dibit of byte 19,
+  // which is the frame's last dibit where byte 19 is a partial byte: take
+  // it at every dibit of byte 19, so that the last one sets it. It travels
+  // with every later word and is used with header word 4.
+  assign header_end = state_q == RX_FRAME && crs_dv_q && index_q[3:2] == 2'b11
                       && count_q == HEADER_LAST;
 
   always_ff @(posedge clk) begin
