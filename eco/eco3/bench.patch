--- a/tb/beguinet_tb.sv
+++ b/tb/beguinet_tb.sv
@@ -366,8 +366,13 @@
 
   // Frames
 
+  // Bytes that the receiver keeps, a partial last byte counted as one
+  function automatic int received_length(frame f);
+    return f.data.size() + (f.extra_dibits + 3) / 4;
+  endfunction
+
   function automatic bit frame_bad(frame f);
-    int length = f.data.size();
+    int length = received_length(f);
     return f.corrupt_fcs || f.error_byte >= 0 || f.extra_dibits > 0 || length < 64 ||
            length > 1522;
   endfunction
@@ -376,7 +381,7 @@
   function automatic void expect_bench(frame f);
     bit [31:0] entry;
     int hit = mirror.classify(f.data, f.ingress, entry);
-    int length = f.data.size();
+    int length = received_length(f);
 
     f.mask = entry[3:0] & ~(4'b1 << f.ingress);
     f.cut = entry[4];
@@ -384,6 +389,8 @@
     f.ptp = f.is_ptp_event();
     if (length < 20 || (f.bad && !f.cut)) f.mask = 0;
     f.out_data = f.data;
+    // A partial byte is the last one, so egress drops it with the FCS
+    repeat (length - f.data.size()) f.out_data.push_back(8'h00);
 
     // Add the immediate to the half-words in the slot
     if (hit >= 0 && mirror.cfg[hit][5:0] == BENCH_CONTEXT) begin
@@ -441,7 +448,7 @@
 
   // Count what each port's counters must show for a frame
   function automatic void account(frame f);
-    int length = f.data.size();
+    int length = received_length(f);
     bit [31:0] entry;
     bit [3:0] route;
     if (length < 20) begin
@@ -1988,7 +1995,7 @@
 
   // Corners: the whole low register block, SPI transfers that run on, droop samples closer
   // than their window, a starved transmitter, short PTP event frames, frames cut by core
-  // datapath resets and the pins in test mode
+  // datapath resets, frames whose byte 19 is partial and the pins in test mode
 
   // Reset value and writable bits of an address below the counters. Returns 0 for
   // registers that the sweep leaves alone, because a write there resets or loads something.
@@ -2311,6 +2318,78 @@
         fail($sformatf("corners: %s never sent after the resets", after[i].describe()));
   endtask
 
+  localparam int CUT_THROUGH_EDGES = 12;
+
+  // Start of a frame at its egress port in REF_CLK edges after an ingress pin time, or -1 with
+  // an error when the frame did not leave
+  function automatic int check_start(int q, frame f, string name, realtime from, string mark);
+    int edges = int'((f.t_egress - from) / REF_PERIOD);
+    if (f.delivered == 0) begin
+      fail($sformatf("corners: port %0d: %s never left whole", q, name));
+      return -1;
+    end
+    if (edges != CUT_THROUGH_EDGES)
+      fail($sformatf("corners: port %0d: %s started %0d REF_CLK edges after %s, expected %0d", q,
+                     name, edges, mark, CUT_THROUGH_EDGES));
+    return edges;
+  endfunction
+
+  // A frame of 19 bytes and one to three dibits ends in its partial byte 19, so its byte 19
+  // time is the edge of its last dibit. It is cut through whole as a bad frame of 20 bytes, and
+  // port p^2 sends the 16 bytes ahead of its FCS and the inverted FCS. A good frame goes `gap`
+  // bytes ahead of it and another one 48 cycles behind it, which must leave at line rate.
+  task automatic check_partial_byte_19(int p, int extra, int gap);
+    int q = p ^ 2;
+    frame ahead = make_frame(p, 64, OTHER_TYPE, 16'h0101);
+    frame short_frame = make_frame(p, 64, OTHER_TYPE, 16'h0101, gap);
+    frame behind = make_frame(p, 64, OTHER_TYPE, 16'h0101);
+    string dibits = extra == 1 ? "dibit" : "dibits";
+    string name;
+    int edges;
+    int behind_edges;
+
+    // Send the three frames
+    while (short_frame.data.size() > 19) void'(short_frame.data.pop_back());
+    short_frame.extra_dibits = extra;
+    name = $sformatf("%s and %0d %s", short_frame.describe(), extra, dibits);
+    expect_bench(ahead);
+    expect_bench(short_frame);
+    expect_bench(behind);
+    if (short_frame.mask != 4'b1 << q || !short_frame.cut || !short_frame.bad ||
+        short_frame.out_data.size() != 16 || behind.mask != 4'b1 << q || !behind.cut) begin
+      fail($sformatf("corners: the bench setup does not cut port %0d through to port %0d", p, q));
+      return;
+    end
+    offer(ahead);
+    offer(short_frame);
+    offer(behind);
+    wait_traffic();
+
+    // Check the starts
+    void'(check_start(q, ahead, {ahead.describe(), " ahead of the short frame"}, ahead.t_header,
+                      "its byte 19"));
+    edges = check_start(q, short_frame, name, short_frame.t_end - REF_PERIOD, "its last dibit");
+    behind_edges = check_start(q, behind, {behind.describe(), " behind the short frame"},
+                               behind.t_header, "its byte 19");
+    note($sformatf("corners: port %0d to port %0d, %0d %s of byte 19, gap %0d bytes: %s", p, q,
+                   extra, dibits, gap,
+                   $sformatf("started after %0d edges, the frame behind after %0d", edges,
+                             behind_edges)));
+  endtask
+
+  // With a byte 19 time kept from the frame ahead, gaps of 26 to 56 bytes (25 with three
+  // dibits) would start the short frame 13 to 137 edges after its last dibit, and the other
+  // gaps 9 to 11 edges after it. Gaps 25, 56 and 57 lie next to those bounds.
+  task automatic check_partial_byte_19_starts();
+    // Port, dibits of byte 19, gap in bytes
+    int cases[12][3] = '{'{0, 1, 29}, '{0, 2, 16}, '{0, 3, 56}, '{1, 1, 57}, '{1, 2, 40},
+                         '{1, 3, 72}, '{2, 1, 20}, '{2, 2, 47}, '{2, 3, 25}, '{3, 1, 63},
+                         '{3, 2, 33}, '{3, 3, 57}};
+    note("corners: frames with a partial byte 19 cut through from every port");
+    load_bench_setup();
+    for (int i = 0; i < 12; i++) check_partial_byte_19(cases[i][0], cases[i][1], cases[i][2]);
+  endtask
+
   task automatic test_corners();
     start_run();
     check_register_map();
@@ -2319,6 +2398,7 @@
     check_underrun();
     check_short_ptp();
     check_core_reset_cuts();
+    check_partial_byte_19_starts();
     finish_traffic_checks();
     check_rx_bad_beside_underrun();
     check_test_mode();
--- a/tb/frame.svh
+++ b/tb/frame.svh
@@ -30,6 +30,9 @@
   realtime t_end;
   bit sent;
 
+  // First edge with tx_en high at the far end, for the latest copy at egress
+  realtime t_egress;
+
   // Capture at egress
   int egress;
   bit whole_bytes = 1;
--- a/tb/scoreboard.svh
+++ b/tb/scoreboard.svh
@@ -227,6 +227,7 @@
     end
 
     f.delivered++;
+    f.t_egress = rx.t_start;
     if (intact && f.may_drop) lossy_delivered++;
     else if (intact) delivered++;
   endfunction
