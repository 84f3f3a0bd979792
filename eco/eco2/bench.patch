--- a/tb/beguinet_tb.sv
+++ b/tb/beguinet_tb.sv
@@ -284,6 +284,16 @@
     sync_in = 1'b0;
   endtask
 
+  // Edges of tx_en at each port. Both follow a REF_CLK edge, so their distance is a whole
+  // number of dibits.
+  realtime tx_rise_at[4] = '{default: 0.0};
+  realtime tx_fall_at[4] = '{default: 0.0};
+
+  for (genvar q = 0; q < 4; q++) begin : g_tx_edges
+    always @(posedge tx_en[q]) tx_rise_at[q] = $realtime;
+    always @(negedge tx_en[q]) tx_fall_at[q] = $realtime;
+  end
+
   // Reset and configuration
 
   int expected_count[4][7] = '{default: '{default: 0}};
@@ -578,11 +588,143 @@
     $display("FIGURE cut_through_cycles %0d", board.latency_max);
   endtask
 
+  // sync_out across datapath resets. Only the chip reset may move the sync_out toggle, so a
+  // datapath reset between two pulses gives no pulse, and one that lands in a pulse leaves it
+  // its full 1 us, which the sync_out monitor checks. Each reset comes after an odd number of
+  // pulses since the unit last left reset, while the toggle that crosses to REF_CLK is high,
+  // so a reset that cleared it would show as a pulse.
+  task automatic check_sync_out_reset();
+    int pulses;
+    realtime release_launch;
+
+    // Reset between two pulses
+    note("ptp: datapath reset 1.5 us after a sync_out pulse began, SYNC_OUT_PERIOD 5000");
+    sync_period_ns = 5000.0;
+    reg_write(REG_SYNC_OUT_PERIOD, 5000);
+    pulses = sync_pulses;
+    for (int i = 0; i < 500 && sync_pulses == pulses; i++) @(posedge ref_clk);
+    if (sync_pulses == pulses) begin
+      fail("ptp: no sync_out pulse in 10 us with SYNC_OUT_PERIOD 5000");
+      return;
+    end
+    #(sync_rise + 1500.0 - $realtime);
+    pulses = sync_pulses;
+    dp_known = 0;
+    time_known = 0;
+    reg_write(REG_CTRL, 32'h1);
+    release_launch = $realtime;
+    reg_write(REG_CTRL, 32'h0);
+    wait_ready();
+    if (sync_pulses != pulses)
+      fail($sformatf("ptp: sync_out pulse at %0t, from a datapath reset between two multiples",
+                     sync_rise));
+
+    // Reset in a pulse. The time base restarts about 2.4 us after the start of the release
+    // transfer, and the first pulse after it comes 5 us later.
+    note("ptp: datapath reset in the first sync_out pulse after the release");
+    pulses = sync_pulses;
+    #(release_launch + 5500.0 - $realtime);
+    dp_known = 0;
+    reg_write(REG_CTRL, 32'h1);
+    if (sync_out !== 1'b1 || sync_pulses != pulses + 1)
+      fail("ptp: no sync_out pulse under way when the datapath reset landed");
+    reg_write(REG_CTRL, 32'h0);
+    wait_ready();
+    reg_write(REG_SYNC_OUT_PERIOD, 0);
+    #(2000.0);
+    sync_period_ns = 0;
+    if (sync_pulses != pulses + 1)
+      fail($sformatf("ptp: %0d sync_out pulses from the first release to the end, expected 1",
+                     sync_pulses - pulses));
+  endtask
+
+  // sync_in held high across a datapath reset, as a PPS line can be. Its one rising edge is
+  // captured before the reset, which then clears SYNC_IN_NS, and the release must not take the
+  // high level for a new edge. A new edge after that is captured again.
+  task automatic check_sync_in_reset();
+    bit [31:0] status;
+    bit [31:0] low;
+    bit [31:0] high;
+    realtime release_launch;
+    realtime sampled_at;
+
+    // Capture the one edge, then reset
+    note("ptp: sync_in held high across a datapath reset");
+    set_irq_enable(6'b000001);
+    clear_irq(6'b111111);
+    @(posedge ref_clk);
+    #(10.0);
+    sync_in = 1'b1;
+    #(500.0);
+    expect_irq(6'b000001);
+    clear_irq(6'b000001);
+    dp_known = 0;
+    reg_write(REG_CTRL, 32'h1);
+    release_launch = $realtime;
+    reg_write(REG_CTRL, 32'h0);
+    wait_ready();
+    reg_read(REG_IRQ_STATUS, status);
+    reg_read(REG_SYNC_IN_NS_LO, low);
+    reg_read(REG_SYNC_IN_NS_HI, high);
+    if (status != 0 || {high, low} != 0)
+      fail($sformatf("ptp: sync_in event with no edge: IRQ_STATUS %08h, SYNC_IN_NS %0d", status,
+                     {high, low}));
+
+    note("ptp: a new sync_in edge after the datapath reset");
+    @(posedge ref_clk);
+    #(10.0);
+    sync_in = 1'b0;
+    pulse_sync_in(sampled_at);
+    #(200.0);
+    expect_irq(6'b000001);
+    reg_read(REG_SYNC_IN_NS_LO, low);
+    reg_expect(REG_SYNC_IN_NS_HI, 0);
+    // The time base restarted after the release began, so it reads less than the time since
+    if (low == 0 || real'(low) > sampled_at - release_launch)
+      fail($sformatf("ptp: SYNC_IN_NS_LO %0d for an edge %0.0f ns after the release started",
+                     low, sampled_at - release_launch));
+    clear_irq(6'b000001);
+    set_irq_enable(6'b000000);
+  endtask
+
+  // A PTP event frame that egress starts before its MAC has sent the SFD of the frame ahead of
+  // it. A frame of 24 bytes is cut through from port 1 to port 2: its last byte arrives 320 ns
+  // after byte 19, and its timed start sends its SFD 880 ns after byte 19. A PTP event frame
+  // from port 0 to port 2, whose header completes one to four bytes after the short frame's,
+  // waits behind it in the queue and is started in between. Its correction must come from its
+  // own SFD: taken at the short frame's, it would be about 3.5 us short.
+  task automatic check_ptp_behind_short();
+    int checked = board.ptp_count;
+    note("ptp: PTP event frames started before the SFD of the short frame ahead of them");
+    load_bench_setup();
+    for (int lag = 1; lag <= 4; lag++) begin
+      frame short_frame = make_frame(1, 24, BENCH_TYPE, 16'h8002);
+      frame event_frame = make_ptp(0, 90, 4'(lag - 1), 12);
+      expect_bench(short_frame);
+      expect_bench(event_frame);
+      if (short_frame.mask != 4'b0100 || !short_frame.cut || event_frame.mask != 4'b0100 ||
+          !event_frame.cut || !event_frame.ptp) begin
+        fail("ptp: the bench setup does not cut both frames through to port 2");
+        return;
+      end
+      offer(short_frame);
+      repeat (4 * lag) @(posedge ref_clk);
+      offer(event_frame);
+      wait_traffic();
+    end
+    if (board.ptp_count != checked + 4)
+      fail($sformatf("ptp: %0d corrections checked behind the short frames, expected 4",
+                     board.ptp_count - checked));
+  endtask
+
   task automatic test_ptp();
     run_case("ptp", 0);
     if (board.ptp_count == 0) fail("no PTP event frame was checked");
     note($sformatf("correction error over %0d frames: %0.2f to %0.2f ns", board.ptp_count,
                    board.ptp_error_min, board.ptp_error_max));
+    check_ptp_behind_short();
+    check_sync_out_reset();
+    check_sync_in_reset();
   endtask
 
   task automatic test_errors();
@@ -1536,6 +1678,122 @@
     set_irq_enable(6'b000000);
   endtask
 
+  task automatic expect_counter(int p, int k, bit [31:0] expected, string name);
+    bit [31:0] value;
+    reg_read(REG_COUNTERS + 8 * p + k, value);
+    if (value != expected)
+      fail($sformatf("resets: port %0d: %s is %0d, expected %0d", p, name, value, expected));
+  endtask
+
+  // MAC q goes into reset while egress q copies a frame that port p = q^2 is still receiving,
+  // and is back `left` bytes before that frame ends at port p, before egress has read its end
+  // flag. Egress must read the rest of the frame and drop it. A frame from port q^1, sent at
+  // the release, must leave port q once egress is done with the cut frame, and so must `later`
+  // frames from port p after it. 16 of them from port p show that the cut frame's slot was
+  // freed, since slots are freed in arrival order. Pass at least one, because the frame from
+  // port q^1 starts inside the reset window, so wait_traffic does not wait for it.
+  task automatic check_egress_cut(int q, int length, int left, int later);
+    int p = q ^ 2;
+    frame cut = make_frame(p, length, OTHER_TYPE, 16'h0101);
+    frame after[$];
+    bit [31:0] tx_frames;
+    bit [31:0] tx_drop;
+    bit [31:0] underruns;
+    bit [31:0] rx_drop;
+    realtime launch;
+    int missing = 0;
+
+    reg_read(REG_COUNTERS + 8 * q + TX_FRAMES, tx_frames);
+    reg_read(REG_COUNTERS + 8 * q + TX_DROP, tx_drop);
+    reg_read(REG_COUNTERS + 8 * q + TX_UNDERRUN, underruns);
+    reg_read(REG_COUNTERS + 8 * p + RX_DROP, rx_drop);
+
+    // Cut the frame
+    offer_bench(cut);
+    @(posedge tx_en[q]);
+    board.open_window(4'b1 << q);
+    reg_write(REG_CTRL, 32'h10 << q);
+    #(400.0);
+    tx_forbidden[q] = 1;
+    reg_expect(REG_STATUS, 32'hF1 & ~(32'h10 << q), 32'hFF);
+
+    // The release takes about 2.4 us from the start of its transfer to MAC_READY
+    launch = cut.t_start + (32 + 4 * (length - left)) * REF_PERIOD - 2400.0;
+    if (launch < $realtime) fail("resets: the release of the MAC cannot be launched in time");
+    else #(launch - $realtime);
+    tx_forbidden[q] = 0;
+    reg_write(REG_CTRL, 32'h0);
+    if (cut.sent) fail($sformatf("resets: %s ended before MAC %0d came back", cut.describe(), q));
+    after.push_back(make_frame(q ^ 1, 100, BENCH_TYPE, 16'h8000 + 16'(q)));
+    offer_bench(after[0]);
+    reg_wait(REG_STATUS, 32'hF1, 32'hFF);
+    board.close_window();
+    while (!cut.sent) @(posedge ref_clk);
+    #(1000.0);
+
+    // Frames after the cut one
+    for (int i = 0; i < later; i++) begin
+      case (i % 3)
+        0: after.push_back(make_frame(p, 64, OTHER_TYPE, 16'h0101));
+        1: after.push_back(make_frame(p, 64, BENCH_TYPE, 16'h8000 + 16'(q)));
+        default: after.push_back(make_frame(p, 64, BENCH_TYPE, 16'h8004 + 16'(q)));
+      endcase
+      offer_bench(after[i + 1]);
+    end
+    wait_traffic(50_000.0);
+
+    // Check the frames and counters
+    foreach (after[i]) if (after[i].delivered == 0) missing++;
+    if (missing > 0)
+      fail($sformatf("resets: port %0d sent %0d of the %0d frames after the cut one", q,
+                     after.size() - missing, after.size()));
+    expect_counter(q, TX_FRAMES, tx_frames + 1 + after.size(), "TX_FRAMES");
+    expect_counter(q, TX_DROP, tx_drop, "TX_DROP");
+    expect_counter(q, TX_UNDERRUN, underruns, "TX_UNDERRUN");
+    expect_counter(p, RX_DROP, rx_drop, "RX_DROP");
+  endtask
+
+  // MAC q held in reset past the end of the frame that egress q copies. Egress must read that
+  // frame to its end flag while the MAC is down, and drop a frame from port q^1 that reaches
+  // the head of its queue meanwhile.
+  task automatic check_egress_drop(int q);
+    int p = q ^ 2;
+    frame cut = make_frame(p, 100, OTHER_TYPE, 16'h0101);
+    frame dropped = make_frame(q ^ 1, 64, BENCH_TYPE, 16'h8000 + 16'(q));
+    frame after = make_frame(p, 64, OTHER_TYPE, 16'h0101);
+    bit [31:0] tx_drop;
+
+    reg_read(REG_COUNTERS + 8 * q + TX_DROP, tx_drop);
+
+    // Cut the frame, then queue one more
+    offer_bench(cut);
+    @(posedge tx_en[q]);
+    board.open_window(4'b1 << q);
+    reg_write(REG_CTRL, 32'h10 << q);
+    #(400.0);
+    tx_forbidden[q] = 1;
+    reg_expect(REG_STATUS, 32'hF1 & ~(32'h10 << q), 32'hFF);
+    offer_bench(dropped);
+    while (!dropped.sent) @(posedge ref_clk);
+    #(1000.0);
+    tx_forbidden[q] = 0;
+    reg_write(REG_CTRL, 32'h0);
+    reg_wait(REG_STATUS, 32'hF1, 32'hFF);
+    board.close_window();
+    #(1000.0);
+    offer_bench(after);
+    wait_traffic(50_000.0);
+
+    // Check the frames and counters
+    if (dropped.delivered != 0)
+      fail($sformatf("resets: port %0d sent %s, which reached it while MAC %0d was in reset", q,
+                     dropped.describe(), q));
+    if (after.delivered == 0)
+      fail($sformatf("resets: port %0d never sent %s after MAC %0d came back", q, after.describe(),
+                     q));
+    expect_counter(q, TX_DROP, tx_drop + 1, "TX_DROP");
+  endtask
+
   task automatic test_resets();
     bit [31:0] value;
     bit [31:0] unused;
@@ -1626,6 +1884,17 @@
 
     check_readers_in_turn();
 
+    note("resets: MAC 2 reset and released while egress 2 copies a frame, 80 bytes before its end");
+    check_egress_cut(2, 200, 80, 16);
+    note("resets: MAC 3 reset and released while egress 3 copies a frame, 12 bytes before its end");
+    check_egress_cut(3, 160, 12, 3);
+    note("resets: MAC 0 reset and released while egress 0 copies a frame, 80 bytes before its end");
+    check_egress_cut(0, 200, 80, 1);
+    note("resets: MAC 1 reset and released while egress 1 copies a frame, 80 bytes before its end");
+    check_egress_cut(1, 200, 80, 1);
+    note("resets: MAC 0 held in reset past the end of a frame that egress 0 copies");
+    check_egress_drop(0);
+
     // SPI by chip select: a write cut short must not land
     note("resets: SPI by chip select");
     reg_write(REG_DEFAULT_FWD + 3, 32'h10 | (32'h1 << 1));
@@ -1718,7 +1987,8 @@
   endtask
 
   // Corners: the whole low register block, SPI transfers that run on, droop samples closer
-  // than their window, a starved transmitter, short PTP event frames and the pins in test mode
+  // than their window, a starved transmitter, short PTP event frames, frames cut by core
+  // datapath resets and the pins in test mode
 
   // Reset value and writable bits of an address below the counters. Returns 0 for
   // registers that the sweep leaves alone, because a write there resets or loads something.
@@ -1969,6 +2239,78 @@
     expect_irq(6'b100000);
   endtask
 
+  // Send a 64-byte frame from port 3, which port 1 cuts through, and hold the core datapath in
+  // reset for one transfer (2.3 us) from `delay` after the frame's first dibit at port 3. The
+  // transmitter must end the frame where a byte ends and then send the inverted FCS of the
+  // bytes sent, so the frame is expected as a starved one. Returns the dibits with tx_en high.
+  task automatic cut_by_core_reset(input realtime delay, output frame f, output int dibits);
+    f = make_frame(3, 64, OTHER_TYPE, 16'h0101);
+    f.starve = 1;
+    offer_bench(f);
+    while (f.t_start == 0.0) @(posedge ref_clk);
+    #(f.t_start + delay - $realtime);
+    board.open_window(4'b1010);
+    dp_known = 0;
+    reg_write(REG_CTRL, 32'h1);
+    reg_write(REG_CTRL, 32'h0);
+    wait_ready();
+    board.close_window();
+    dibits = tx_rise_at[1] > f.t_start ? int'((tx_fall_at[1] - tx_rise_at[1]) / REF_PERIOD) : 0;
+  endtask
+
+  // The first reset lands about 20 bytes into the data at port 1. The next four land one
+  // REF_CLK cycle later each, so that the five cover every dibit of a byte, even when the
+  // core clock's drift against REF_CLK moves one of them by a cycle.
+  task automatic check_core_reset_cuts();
+    realtime first = 2400.0;
+    frame f;
+    frame after[$];
+    int dibits;
+    int data_first;
+    int data_least = 1 << 20;
+    int data_most = -1;
+
+    // Cuts in the data
+    note("corners: core datapath resets one REF_CLK cycle apart in the data of a frame");
+    for (int i = 0; i < 5; i++) begin
+      cut_by_core_reset(first + i * REF_PERIOD, f, dibits);
+      note($sformatf("corners: reset %0.0f ns into the frame at port 3: port 1 sent %0d dibits, %s",
+                     first + i * REF_PERIOD, dibits, "preamble and FCS included"));
+      if (f.delivered == 0)
+        fail($sformatf("corners: %s left port 1 as %0d dibits, not as bytes and an inverted FCS",
+                       f.describe(), dibits));
+      if (i == 0) data_first = dibits - 48;
+      if (dibits - 48 < data_least) data_least = dibits - 48;
+      if (dibits - 48 > data_most) data_most = dibits - 48;
+    end
+    if (data_least % 4 != 0 || data_most - data_least != 4)
+      fail($sformatf("corners: the cuts left %0d to %0d data dibits, %s", data_least, data_most,
+                     "expected whole bytes on both sides of one byte end"));
+
+    // Aim at the middle of the preamble, from where the first cut fell
+    note("corners: core datapath reset in the preamble of a frame");
+    cut_by_core_reset(first - (16 + data_first) * REF_PERIOD, f, dibits);
+    note($sformatf("corners: reset %0.0f ns into the frame at port 3: port 1 sent %0d dibits",
+                   first - (16 + data_first) * REF_PERIOD, dibits));
+    if (dibits != 48)
+      fail($sformatf("corners: reset in the preamble: port 1 sent %0d dibits, %s", dibits,
+                     "expected 48 for the preamble, the SFD and the inverted FCS"));
+    else if (f.delivered == 0)
+      fail($sformatf("corners: reset in the preamble: %s did not leave port 1 as %s", f.describe(),
+                     "its preamble, its SFD and the inverted FCS"));
+
+    // Frames after the cut ones
+    note("corners: frames from port 3 to port 1 after the resets");
+    #(1000.0);
+    after.push_back(make_frame(3, 64, OTHER_TYPE, 16'h0101));
+    after.push_back(make_frame(3, 100, BENCH_TYPE, 16'h8005));
+    foreach (after[i]) offer_bench(after[i]);
+    wait_traffic(50_000.0);
+    foreach (after[i])
+      if (after[i].delivered == 0)
+        fail($sformatf("corners: %s never sent after the resets", after[i].describe()));
+  endtask
+
   task automatic test_corners();
     start_run();
     check_register_map();
@@ -1976,6 +2318,7 @@
     check_fast_droop();
     check_underrun();
     check_short_ptp();
+    check_core_reset_cuts();
     finish_traffic_checks();
     check_rx_bad_beside_underrun();
     check_test_mode();
--- a/tb/scoreboard.svh
+++ b/tb/scoreboard.svh
@@ -198,9 +198,10 @@
 
     if (f.ptp && !check_correction(f, rx, result)) intact = 0;
 
-    // Check the forwarding mode
-    if (rx.t_start < f.t_end - 1000.0) early_starts[rx.egress]++;
-    if (rx.t_start > f.t_end + 1000.0) late_starts[rx.egress]++;
+    // Check the forwarding mode. A frame cut short at egress can end before its last byte
+    // arrives, so it started early.
+    if (!f.sent || rx.t_start < f.t_end - 1000.0) early_starts[rx.egress]++;
+    if (f.sent && rx.t_start > f.t_end + 1000.0) late_starts[rx.egress]++;
     if (!f.cut && rx.t_start < f.t_end) begin
       fail($sformatf("%s: store-and-forward frame started before its end", name));
       intact = 0;
