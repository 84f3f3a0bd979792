--- a/rtl/beguinet_core.sv
+++ b/rtl/beguinet_core.sv
@@ -494,6 +494,7 @@ module beguinet_core
   tsu u_tsu (
     .clk            (core_clk),
     .rst_n          (dp_rst_n),
+    .chip_rst_n     (bank_rst_n),
     .ref_clk        (ref_clk),
     .ref_rst_n      (ref_rst_n),
     .sync_in        (sync_in),
--- a/rtl/egress.sv
+++ b/rtl/egress.sv
@@ -94,6 +94,9 @@ module egress #(
 
   // Current frame
   logic                              busy_q;
+  logic                              busy_next;
+  logic                              cut_q;
+  logic                              mac_up;
   logic                              current_tagged_q;
   logic [79:0]                       current_stamp_q;
 
@@ -164,6 +167,10 @@ module egress #(
 
   // Decide on the oldest descriptor. An empty queue passes the incoming one
   // straight through, so a cut-through start costs no queue cycle.
+  // Treat the MAC as in reset until the frame that its reset cut has been
+  // read to its end flag, since its release can come back before then
+  assign mac_up = mac_ready && !cut_q;
+
   assign queue_empty = queue_count_q == 3'd0;
   assign queue_full  = queue_count_q == 3'(QUEUE_DEPTH);
   assign head        = queue_empty ? incoming : queue_q[queue_head_q];
@@ -171,8 +178,8 @@ module egress #(
   assign head_done   = slot_done[head.src][head.slot];
   assign head_bad    = slot_bad[head.src][head.slot];
 
-  assign start     = !busy_q && head_valid && mac_ready && (head.cut || (head_done && !head_bad));
-  assign drop_head = !busy_q && head_valid && (!mac_ready || (!head.cut && head_done && head_bad));
+  assign start     = !busy_q && head_valid && mac_up && (head.cut || (head_done && !head_bad));
+  assign drop_head = !busy_q && head_valid && (!mac_up || (!head.cut && head_done && head_bad));
   assign pop       = start || drop_head;
   assign push      = incoming_valid && !(queue_empty && pop) && (!queue_full || pop);
   assign overflow  = incoming_valid && queue_full && !pop;
@@ -282,7 +289,7 @@ module egress #(
       field_ready_q     <= 1'b0;
       sum_ready_q       <= 1'b0;
     end else begin
-      if (!mac_ready) begin
+      if (!mac_up) begin
         start_count_q <= '0;
         sfd_count_q   <= '0;
       end else begin
@@ -313,7 +320,7 @@ module egress #(
         end
         // Leave a frame that ends inside the field, or whose MAC went down,
         // unchanged
-        if (!mac_ready || (at_field && field_end)
+        if (!mac_up || (at_field && field_end)
             || (word_pop && sum_ready_q && field_phase == 2'd2)) begin
           field_active_q <= 1'b0;
           field_ready_q  <= 1'b0;
@@ -347,13 +354,18 @@ module egress #(
 
   // Hold back one word, so that the word with the received FCS end can be
   // dropped and its flags moved to the word before
-  assign tx_accept = tx_ready || !mac_ready;
+  assign tx_accept = tx_ready || !mac_up;
   assign tx_room   = !tx_valid_q || tx_accept;
   assign word_pop  = word_count_q != 4'd0 && tx_room && !field_hold;
 
+  // Set the cut while the MAC is in reset during a frame, and keep it until
+  // the frame's end flag has been read
+  assign busy_next = start || (busy_q && !(tx_valid_q && tx_eof_q && tx_accept));
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       busy_q       <= 1'b0;
+      cut_q        <= 1'b0;
       hold_valid_q <= 1'b0;
       tx_valid_q   <= 1'b0;
       word_index_q <= '0;
@@ -364,6 +376,7 @@ module egress #(
       end else if (tx_valid_q && tx_eof_q && tx_accept) begin
         busy_q <= 1'b0;
       end
+      cut_q <= busy_next && (cut_q || (busy_q && !mac_ready));
 
       if (word_pop) begin
         if (word_index_q != 4'hF) begin
@@ -387,7 +400,7 @@ module egress #(
     end
   end
 
-  assign tx_valid = tx_valid_q;
+  assign tx_valid = tx_valid_q && !cut_q;
   assign tx_data  = tx_data_q;
   assign tx_eof   = tx_eof_q;
   assign tx_bytes = tx_bytes_q;
--- a/rtl/mac_tx.sv
+++ b/rtl/mac_tx.sv
@@ -84,8 +84,9 @@ module mac_tx (
   assign word_take  = (need_word || discard_q) && word_valid;
   assign underrun   = need_word && !word_valid;
 
-  // End the frame early with a bad FCS on an underrun or a core reset
-  assign abandon    = underrun || (clear && (state_q == TX_PREAMBLE || state_q == TX_DATA));
+  // End the frame early with a bad FCS on an underrun, or on a core reset
+  // where a byte ends. A frame in its preamble sends its SFD first.
+  assign abandon    = underrun || (clear && state_q == TX_DATA && left_q[1:0] == 2'd0);
   assign finish     = state_q == TX_DATA && left_q == 4'd0 && last_q;
   assign fcs_bad    = abandon || bad_q;
   assign fcs_dibit  = {crc_q[30], crc_q[31]} ^ {2{!fcs_bad}};
--- a/rtl/tsu.sv
+++ b/rtl/tsu.sv
@@ -3,6 +3,7 @@
 module tsu (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             chip_rst_n,
   input  logic             ref_clk,
   input  logic             ref_rst_n,
   input  logic             sync_in,
@@ -45,6 +46,7 @@ module tsu (
   logic [6:0]   divide_count_q;
   logic [63:0]  next_edge_q;
   logic         out_toggle_q;
+  logic         edge_pass;
 
   logic         out_toggle_ref;
   logic         out_toggle_prev_q;
@@ -92,22 +94,31 @@ module tsu (
     end
   end
 
+  // Keep the CORE_CLK ends of the pin crossings on the chip reset, as their
+  // REF_CLK ends are, so that a datapath reset neither makes an edge of a
+  // level that sync_in holds nor moves the sync_out toggle
   sync_2ff u_sync_in (
     .clk  (clk),
-    .rst_n(rst_n),
+    .rst_n(chip_rst_n),
     .d    (sync_in_ref_q),
     .q    (sync_in_core)
   );
 
+  always_ff @(posedge clk or negedge chip_rst_n) begin
+    if (!chip_rst_n) begin
+      sync_in_prev_q <= 1'b0;
+    end else begin
+      sync_in_prev_q <= sync_in_core;
+    end
+  end
+
   // Capture the time on a rising edge
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      sync_in_prev_q <= 1'b0;
-      sync_in_event  <= 1'b0;
-      sync_in_ns     <= '0;
+      sync_in_event <= 1'b0;
+      sync_in_ns    <= '0;
     end else begin
-      sync_in_prev_q <= sync_in_core;
-      sync_in_event  <= sync_in_core && !sync_in_prev_q;
+      sync_in_event <= sync_in_core && !sync_in_prev_q;
       if (sync_in_core && !sync_in_prev_q) begin
         sync_in_ns <= time_ns;
       end
@@ -123,7 +134,6 @@ module tsu (
       edge_state_q   <= EDGE_OFF;
       period_q       <= '0;
       divide_count_q <= '0;
-      out_toggle_q   <= 1'b0;
     end else if (time_load || sync_out_period != period_q) begin
       edge_state_q <= EDGE_OFF;
       period_q     <= sync_out_period;
@@ -141,15 +151,23 @@ module tsu (
             edge_state_q <= EDGE_RUN;
           end
         end
-        default: begin
-          if (time_ns >= next_edge_q) begin
-            out_toggle_q <= !out_toggle_q;
-          end
-        end
+        default: ;
       endcase
     end
   end
 
+  // Toggle once for each multiple of the period that the time base passes
+  assign edge_pass = !time_load && sync_out_period == period_q && edge_state_q != EDGE_OFF
+                     && edge_state_q != EDGE_DIVIDE && time_ns >= next_edge_q;
+
+  always_ff @(posedge clk or negedge chip_rst_n) begin
+    if (!chip_rst_n) begin
+      out_toggle_q <= 1'b0;
+    end else if (edge_pass) begin
+      out_toggle_q <= !out_toggle_q;
+    end
+  end
+
   always_ff @(posedge clk) begin
     unique case (edge_state_q)
       EDGE_OFF: begin
