--- a/tb/beguinet_tb.sv
+++ b/tb/beguinet_tb.sv
@@ -163,28 +163,45 @@ module beguinet_tb;
 
   // Interrupt line
 
-  bit [4:0] irq_enable_mirror = '0;
+  bit [5:0] irq_enable_mirror = '0;
 
   always @(negedge irq_n)
     if (pins_valid && irq_known && irq_enable_mirror == 0)
       fail("irq_n low with every interrupt disabled");
 
-  task automatic set_irq_enable(bit [4:0] value);
+  // Edges of irq_n and their times, which show the core cycle in which IRQ_STATUS & IRQ_ENABLE
+  // changed: irq_n follows it one core cycle later
+  int irq_rises = 0;
+  int irq_falls = 0;
+  realtime irq_rise_at = 0.0;
+  realtime irq_fall_at = 0.0;
+
+  always @(posedge irq_n) begin
+    irq_rises++;
+    irq_rise_at = $realtime;
+  end
+
+  always @(negedge irq_n) begin
+    irq_falls++;
+    irq_fall_at = $realtime;
+  end
+
+  task automatic set_irq_enable(bit [5:0] value);
     irq_known = 0;
     reg_write(REG_IRQ_ENABLE, 32'(value));
     irq_enable_mirror = value;
     irq_known = 1;
   endtask
 
-  task automatic expect_irq(bit [4:0] expected_status);
+  task automatic expect_irq(bit [5:0] expected_status);
     bit expected_low = (expected_status & irq_enable_mirror) != 0;
     reg_expect(REG_IRQ_STATUS, 32'(expected_status));
     if (irq_n !== !expected_low)
-      fail($sformatf("irq_n is %b with IRQ_STATUS %05b and IRQ_ENABLE %05b", irq_n,
+      fail($sformatf("irq_n is %b with IRQ_STATUS %06b and IRQ_ENABLE %06b", irq_n,
                      expected_status, irq_enable_mirror));
   endtask
 
-  task automatic clear_irq(bit [4:0] bits);
+  task automatic clear_irq(bit [5:0] bits);
     reg_write(REG_IRQ_STATUS, 32'(bits));
   endtask
 
@@ -500,9 +517,10 @@ module beguinet_tb;
   endtask
 
   // Interrupt bits that the counted events must have set
-  function automatic bit [4:0] counted_events();
-    bit [4:0] bits = 0;
+  function automatic bit [5:0] counted_events();
+    bit [5:0] bits = 0;
     for (int p = 0; p < 4; p++) begin
+      if (expected_count[p][RX_BAD] > 0) bits[IRQ_RX_BAD] = 1;
       if (expected_count[p][RX_DROP] > 0) bits[IRQ_RX_DROP] = 1;
       if (expected_count[p][TX_DROP] > 0) bits[IRQ_TX_DROP] = 1;
       if (expected_count[p][TX_UNDERRUN] > 0) bits[IRQ_UNDERRUN] = 1;
@@ -536,7 +554,7 @@ module beguinet_tb;
   task automatic run_case(string name, bit latency);
     case_file file = read_case(name);
     start_run();
-    set_irq_enable(5'h1F);
+    set_irq_enable(6'h3F);
     apply_config(file);
     note($sformatf("%s: configured, sending %0d frames", name, file.frames.size()));
     board.check_latency = latency;
@@ -569,6 +587,252 @@ module beguinet_tb;
 
   task automatic test_errors();
     run_case("errors", 0);
+    check_rx_bad_ports();
+    check_rx_bad_enable();
+    check_rx_bad_clear();
+    check_rx_bad_same_cycle();
+    note("errors: counters after the RX_BAD interrupt checks");
+    board.finish();
+    check_counters();
+    expect_irq(6'b000000);
+  endtask
+
+  // ECO 1: IRQ_STATUS bit 5 (RX_BAD) is set in the core cycle in which any port's RX_BAD
+  // counter counts a frame, that is a frame with a complete header that ended bad, and it is
+  // cleared by writing 1, like bits 0 to 4. The checks below follow the case of the errors
+  // run, on the bench setup. Their frames miss the classifier and are cut through from port p
+  // to port p^2, so that a bad one counts in RX_FRAMES and RX_BAD and sets bit 5 alone.
+
+  // A bad frame with a complete header: kind 0 has a corrupted FCS, 1 rx_er in byte 30, 2 is
+  // short (40 bytes) and 3 is only the header (20 bytes), which ingress ends with its header
+  function automatic frame make_bad_frame(int ingress, int kind, int length = 64);
+    frame f = make_frame(ingress, kind == 2 ? 40 : kind == 3 ? 20 : length, OTHER_TYPE, 16'h0101);
+    case (kind)
+      0: f.corrupt_fcs = 1;
+      1: f.error_byte = 30;
+      default: ;
+    endcase
+    return f;
+  endfunction
+
+  // Good frames leave bit 5 clear, and a bad frame on each port in turn sets it
+  task automatic check_rx_bad_ports();
+    note("errors: good frames on every port leave IRQ_STATUS bit 5 clear");
+    load_bench_setup();
+    set_irq_enable(6'b000000);
+    clear_irq(6'b111111);
+    for (int p = 0; p < 4; p++) offer_bench(make_frame(p, 64 + 16 * p, OTHER_TYPE, 16'h0101));
+    wait_traffic();
+    expect_irq(6'b000000);
+    note("errors: IRQ_STATUS bit 5 from a bad frame on each port, one at a time");
+    for (int p = 0; p < 4; p++) begin
+      frame f = make_bad_frame(p, p);
+      expect_irq(6'b000000);
+      offer_bench(f);
+      wait_traffic();
+      note($sformatf("errors: bad frame of kind %0d on port %0d", p, p));
+      reg_expect(REG_COUNTERS + 8 * p + RX_BAD, expected_count[p][RX_BAD]);
+      expect_irq(6'b100000);
+      clear_irq(6'b100000);
+    end
+    expect_irq(6'b000000);
+  endtask
+
+  // irq_n stays high while bit 5 is set and its enable clear, goes low when bit 5 is enabled,
+  // and goes high again when bit 5 is cleared (expect_irq checks irq_n each time)
+  task automatic check_rx_bad_enable();
+    note("errors: IRQ_ENABLE bit 5 and irq_n");
+    set_irq_enable(6'b011111);
+    reg_expect(REG_IRQ_ENABLE, 32'h1F);
+    offer_bench(make_bad_frame(1, 0));
+    wait_traffic();
+    expect_irq(6'b100000);
+    set_irq_enable(6'b100000);
+    reg_expect(REG_IRQ_ENABLE, 32'h20);
+    expect_irq(6'b100000);
+    clear_irq(6'b100000);
+    expect_irq(6'b000000);
+    set_irq_enable(6'b000000);
+  endtask
+
+  // Writing 1 to bit 5 clears it and leaves bits 0 to 3, and writing 1 to every other bit
+  // leaves bit 5. Bit 4 (TX_UNDERRUN) takes a stopped core clock, so corners checks it.
+  task automatic check_rx_bad_clear();
+    realtime sampled_at;
+    note("errors: writing 1 to bit 5 clears it alone, writing 1 to the other bits leaves it");
+    reg_write(REG_DROOP_PERIOD, 100);
+    reg_write(REG_DROOP_THRESH, 1700);
+    reg_write(REG_DROOP_CTRL, 1);
+    droop_supply_pkg::supply_mv = 1000;
+    pulse_sync_in(sampled_at);
+    offer_bench(make_frame(2, 16, OTHER_TYPE, 16'h0101));
+    begin
+      frame f = make_frame(3, 80, BENCH_TYPE, 16'h8005);
+      f.corrupt_fcs = 1;
+      offer_bench(f);
+    end
+    #(2000.0);
+    droop_supply_pkg::supply_mv = 1200;
+    wait_traffic();
+    reg_write(REG_DROOP_CTRL, 0);
+    reg_write(REG_DROOP_PERIOD, 1000);
+    reg_write(REG_DROOP_THRESH, 0);
+    expect_irq(6'b101111);
+    clear_irq(6'b100000);
+    expect_irq(6'b001111);
+    offer_bench(make_bad_frame(0, 1));
+    wait_traffic();
+    expect_irq(6'b101111);
+    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFDF);
+    expect_irq(6'b100000);
+    reg_write(REG_IRQ_STATUS, 32'h0000_0000);
+    expect_irq(6'b100000);
+    clear_irq(6'b100000);
+    expect_irq(6'b000000);
+  endtask
+
+  // A write of 1 to bit 5 and an RX_BAD event in the same core cycle: the event wins and bit 5
+  // stays set, as for bits 0 to 4.
+  //
+  // The SPI port gives no way to aim a write at a given core cycle, but irq_n shows at the pins
+  // the core cycle of every change of IRQ_STATUS & IRQ_ENABLE, one cycle late. Each trial sets
+  // bit 0 (a sync_in pulse), enables bits 0 and 5, sends a bad frame on port 0, and writes 1 to
+  // bits 0 and 5 while the frame ends. With C the cycle of the clear and E that of the event:
+  //   C before E: irq_n rises after C and falls after E, E - C cycles later; bit 5 reads 1.
+  //   C equal E:  irq_n never rises, since bit 5 is set in the cycle that clears bit 0; bit 5
+  //               reads 1 and bit 0 reads 0. An event before C would have been cleared by
+  //               it, and one after C would have left irq_n high for a cycle, so the event
+  //               came in C, and won.
+  //   C after E:  irq_n rises after C for good, and bit 5 reads 0.
+  // A calibration frame and a calibration clear measure, from the pins, how long after a
+  // frame's first dibit its event, and how long after its start a transfer's clear, reach
+  // irq_n. The trials then start with the clear one or two cycles early and move it a quarter
+  // core cycle later each time, until it no longer comes before the event. Both cycles are the
+  // first core edges after fixed delays from pin times, and the clocks drift by well under a
+  // cycle between trials, so E - C changes by at most one cycle from one trial to the next:
+  // after a trial with E - C = 1 the next one has C equal E, or E still later. The check
+  // therefore requires a trial with C equal E, which proves from the pins that the clear and
+  // the event met in one cycle and that bit 5 stayed set.
+  //
+  // What the pins cannot show: a single trial cannot tell a lost event from an event one cycle
+  // before the clear, since both leave irq_n high and bit 5 at 0. A lost event shows only as a
+  // trial of "C after E" right after one with E - C = 1, and that inference rests on the
+  // fixed latencies above. The rule is shown for an event of port 0 only; the events of the
+  // other ports are checked without a clear in their cycle.
+  task automatic same_cycle_trial(input realtime offset, input realtime event_after,
+                                  output int outcome, output int width);
+    frame f = make_bad_frame(0, 0, 40);
+    realtime sampled_at;
+    realtime launch;
+    int rises;
+    int falls;
+    bit [31:0] value;
+    outcome = -1;
+    width = 0;
+    pulse_sync_in(sampled_at);
+    #(200.0);
+    if (irq_n !== 1'b0) fail("errors: irq_n high before a trial, with bit 0 set and enabled");
+    offer_bench(f);
+    while (f.t_start == 0.0) @(posedge ref_clk);
+    launch = f.t_start + offset;
+    if (launch < $realtime) begin
+      fail("errors: the clear of a trial cannot be launched in time");
+      return;
+    end
+    #(launch - $realtime);
+    rises = irq_rises;
+    falls = irq_falls;
+    reg_write(REG_IRQ_STATUS, 32'h21);
+    while ($realtime < f.t_start + event_after + 20.0 * core_period) @(posedge ref_clk);
+    rises = irq_rises - rises;
+    falls = irq_falls - falls;
+    reg_read(REG_IRQ_STATUS, value);
+    if (rises == 1 && falls == 1 && value == 32'h20 && irq_fall_at > irq_rise_at) begin
+      outcome = 2;
+      width = int'((irq_fall_at - irq_rise_at) / core_period);
+    end else if (rises == 0 && falls == 0 && value == 32'h20)
+      outcome = 1;
+    else if (rises == 1 && falls == 0 && value == 32'h00)
+      outcome = 0;
+    else
+      fail($sformatf("errors: clear %0.3f ns into the frame: irq_n rose %0d, fell %0d times, %s",
+                     offset, rises, falls, $sformatf("IRQ_STATUS reads %08h", value)));
+  endtask
+
+  task automatic check_rx_bad_same_cycle();
+    frame f;
+    realtime sampled_at;
+    realtime launch;
+    realtime event_after;
+    realtime commit_after;
+    realtime offset;
+    int count;
+    int outcome = -1;
+    int width = 0;
+    int previous_width = 0;
+    note("errors: a write of 1 to bit 5 in the core cycle of an RX_BAD event");
+
+    // The event's cycle after the frame's first dibit: bit 5 enabled alone, irq_n falls after it
+    clear_irq(6'b111111);
+    set_irq_enable(6'b100000);
+    f = make_bad_frame(0, 0, 40);
+    count = irq_falls;
+    offer_bench(f);
+    wait_traffic();
+    if (irq_falls != count + 1) fail("errors: irq_n did not fall once after a bad frame");
+    event_after = irq_fall_at - f.t_start;
+    expect_irq(6'b100000);
+
+    // The clear's cycle after the start of its transfer: bit 0 set and enabled alone, irq_n
+    // rises after it
+    clear_irq(6'b100000);
+    set_irq_enable(6'b100001);
+    pulse_sync_in(sampled_at);
+    #(200.0);
+    count = irq_rises;
+    launch = $realtime;
+    reg_write(REG_IRQ_STATUS, 32'h1);
+    if (irq_rises != count + 1) fail("errors: irq_n did not rise once after a clear of bit 0");
+    commit_after = irq_rise_at - launch;
+    expect_irq(6'b000000);
+    note($sformatf("errors: irq_n falls %0.3f ns after a bad frame's first dibit, %s %0.3f ns",
+                   event_after, "rises after the start of a clear by", commit_after));
+
+    // Start with the clear one or two cycles before the event
+    offset = event_after - commit_after - 1.75 * core_period;
+    for (int start = 0; start < 3; start++) begin
+      same_cycle_trial(offset, event_after, outcome, width);
+      if (outcome == 2) break;
+      offset -= 3.0 * core_period;
+    end
+    if (outcome != 2) begin
+      fail("errors: no trial with the clear before the RX_BAD event");
+      return;
+    end
+
+    // Move the clear a quarter cycle later in each trial while it comes before the event
+    for (int trial = 0; trial < 24 && outcome == 2; trial++) begin
+      note($sformatf("errors: clear %0.3f ns into the frame, %0d cycles before the event: %s",
+                     offset, width, "bit 5 set again"));
+      previous_width = width;
+      offset += core_period / 4.0;
+      same_cycle_trial(offset, event_after, outcome, width);
+    end
+    case (outcome)
+      1: note($sformatf("errors: clear %0.3f ns into the frame, in the cycle of the event: %s",
+                        offset, "irq_n stayed low, bit 0 cleared and bit 5 set"));
+      0: if (previous_width == 1)
+           fail($sformatf({"errors: RX_BAD event lost: with the clear %0.3f ns into the frame ",
+                           "the event came one cycle after it, and with the clear at %0.3f ns, ",
+                           "where the two meet in one cycle, irq_n rose for good and bit 5 ",
+                           "reads 0"}, offset - core_period / 4.0, offset));
+         else
+           fail($sformatf("errors: the clear moved from %0d cycles before the event to after it",
+                          previous_width));
+      default: fail("errors: no trial had the clear and the RX_BAD event in one core cycle");
+    endcase
+    clear_irq(6'b111111);
+    set_irq_enable(6'b000000);
   endtask
 
   task automatic test_lookup();
@@ -580,7 +844,7 @@ module beguinet_tb;
     case_file file = read_case("array");
     case_file busy = read_case("array", 1000);
     start_run();
-    set_irq_enable(5'h1F);
+    set_irq_enable(6'h3F);
     apply_config(file);
 
     note("array: port 0 alone");
@@ -638,7 +902,7 @@ module beguinet_tb;
     bit [31:0] value;
 
     start_run();
-    set_irq_enable(5'h1F);
+    set_irq_enable(6'h3F);
     load_bench_setup();
 
     // Send 64 bytes and one more dibit as the first frame of port 1. Its odd last word is
@@ -738,6 +1002,7 @@ module beguinet_tb;
     chip_reset();
     reg_write(REG_DEFAULT_FWD + 3, 32'h5AC3_0F96);
     reg_expect(REG_DEFAULT_FWD + 3, 32'h5AC3_0F96);
+    note($sformatf("spi: ID must read %08h, revision %02h", CHIP_ID, CHIP_ID[7:0]));
     reg_expect(REG_ID, CHIP_ID);
     wait_ready();
 
@@ -773,7 +1038,7 @@ module beguinet_tb;
     for (int pass = 0; pass < 2; pass++) begin
       bit [31:0] pattern = pass ? 32'h5A5A_A5A5 : 32'hA5A5_5A5A;
       reg_write(REG_IRQ_ENABLE, pattern);
-      reg_expect(REG_IRQ_ENABLE, pattern & 32'h1F);
+      reg_expect(REG_IRQ_ENABLE, pattern & 32'h3F);
       reg_write(REG_TIME_SET_NS_LO, pattern);
       reg_expect(REG_TIME_SET_NS_LO, pattern);
       reg_write(REG_TIME_SET_NS_HI, ~pattern);
@@ -905,22 +1170,25 @@ module beguinet_tb;
     expect_irq(5'b00001);
     clear_irq(5'b00001);
     expect_irq(5'b00000);
-    set_irq_enable(5'b11110);
+    set_irq_enable(6'b111110);
     offer_bench(make_frame(0, 16, BENCH_TYPE, 16'h8002));
     wait_traffic();
-    expect_irq(5'b00100);
-    clear_irq(5'b11011);
-    expect_irq(5'b00100);
-    clear_irq(5'b11111);
+    expect_irq(6'b000100);
+    clear_irq(6'b111011);
+    expect_irq(6'b000100);
+    clear_irq(6'b111111);
+    // A bad frame stored and forwarded: RX_BAD at ingress (bit 5) and TX_DROP at egress (bit 3)
     begin
       frame f = make_frame(1, 90, BENCH_TYPE, 16'h8007);
       f.corrupt_fcs = 1;
       offer_bench(f);
     end
     wait_traffic();
-    expect_irq(5'b01000);
-    clear_irq(5'b01000);
-    expect_irq(5'b00000);
+    expect_irq(6'b101000);
+    clear_irq(6'b001000);
+    expect_irq(6'b100000);
+    clear_irq(6'b100000);
+    expect_irq(6'b000000);
     check_counters();
 
     // Droop monitor: 1.5 counts per mV, so 1200 mV gives 1800
@@ -1173,18 +1441,124 @@ module beguinet_tb;
     reg_write(REG_DEFAULT_FWD + 0, 32'h0000_0014);
   endtask
 
+  // ECO 1: read the RX_BAD counters of every port
+  task automatic read_rx_bad(output bit [31:0] counts[4]);
+    for (int p = 0; p < 4; p++) reg_read(REG_COUNTERS + 8 * p + RX_BAD, counts[p]);
+  endtask
+
+  task automatic expect_rx_bad(input bit [31:0] counts[4], input string when);
+    bit [31:0] value;
+    for (int p = 0; p < 4; p++) begin
+      reg_read(REG_COUNTERS + 8 * p + RX_BAD, value);
+      if (value != counts[p])
+        fail($sformatf("port %0d: RX_BAD is %0d %s, expected %0d", p, value, when, counts[p]));
+    end
+  endtask
+
+  // ECO 1: a MAC reset in the middle of a frame whose header is complete. Ingress ends the
+  // frame that it is writing into the buffer as bad, and counts it in RX_BAD, which sets bit 5
+  // (Resets and the RX_BAD interrupt). The 200-byte frame is cut about 100 bytes in, and the
+  // MAC stays in reset until the frame is over on the wire, so that it never takes its rest
+  // for a new frame. Then the same reset in the middle of a header: the frame is dropped and
+  // counted in RX_DROP alone, which sets bit 2 and not bit 5.
+  task automatic check_mac_reset_mid_frame(int n);
+    frame f = make_frame(n, 200, OTHER_TYPE, 16'h0101);
+    frame cut = make_frame(n, 64, OTHER_TYPE, 16'h0101);
+    bit [31:0] rx_bad;
+    bit [31:0] rx_frames;
+    bit [31:0] rx_drop;
+    realtime launch;
+    note($sformatf("resets: MAC %0d in mid-frame sets IRQ_STATUS bit 5", n));
+    set_irq_enable(6'b100000);
+    clear_irq(6'b111111);
+    reg_read(REG_COUNTERS + 8 * n + RX_BAD, rx_bad);
+    reg_read(REG_COUNTERS + 8 * n + RX_FRAMES, rx_frames);
+    expect_bench(f);
+    board.expect_frame(f);
+    send_queue[n].push_back(f);
+    while (f.t_start == 0.0) @(posedge ref_clk);
+    #(4000.0);
+    expect_irq(6'b000000);
+    board.open_window(4'b1 << n);
+    reg_write(REG_CTRL, 32'h10 << n);
+    if (f.sent) fail($sformatf("resets: the frame of port %0d ended before its MAC reset", n));
+    #(400.0);
+    tx_forbidden[n] = 1;
+    reg_wait(REG_STATUS, 32'h0, 32'h10 << n);
+    expect_irq(6'b100000);
+    reg_expect(REG_COUNTERS + 8 * n + RX_BAD, rx_bad + 1);
+    reg_expect(REG_COUNTERS + 8 * n + RX_FRAMES, rx_frames + 1);
+    while (!f.sent) @(posedge ref_clk);
+    #(1000.0);
+    tx_forbidden[n] = 0;
+    reg_write(REG_CTRL, 32'h0);
+    reg_expect(REG_IRQ_STATUS, 32'h20);
+    reg_expect(REG_IRQ_ENABLE, 32'h20);
+    reg_wait(REG_STATUS, 32'hF1, 32'hFF);
+    board.close_window();
+    wait_traffic();
+    expect_irq(6'b100000);
+    clear_irq(6'b100000);
+    expect_irq(6'b000000);
+
+    // A write lands about 2.27 us after its transfer starts. The frame is queued 0.5 us after
+    // that start, so the reset lands about 1.7 us after its first dibit, with 13 of the 20
+    // header bytes in. The frame may start 0.5 us earlier or 0.6 us later and still meet the
+    // reset with part of its header at ingress.
+    note($sformatf("resets: MAC %0d in mid-header sets IRQ_STATUS bit 2, not bit 5", n));
+    reg_read(REG_COUNTERS + 8 * n + RX_DROP, rx_drop);
+    board.open_window(4'b1 << n);
+    launch = $realtime;
+    fork
+      begin
+        #(500.0);
+        send_queue[n].push_back(cut);
+      end
+    join_none
+    reg_write(REG_CTRL, 32'h10 << n);
+    if (cut.t_start <= launch || cut.t_start > launch + 1000.0)
+      fail($sformatf("resets: the frame of port %0d did not start just before its MAC reset", n));
+    #(400.0);
+    tx_forbidden[n] = 1;
+    reg_wait(REG_STATUS, 32'h0, 32'h10 << n);
+    while (!cut.sent) @(posedge ref_clk);
+    #(1000.0);
+    tx_forbidden[n] = 0;
+    reg_write(REG_CTRL, 32'h0);
+    expect_irq(6'b000100);
+    reg_wait(REG_STATUS, 32'hF1, 32'hFF);
+    board.close_window();
+    reg_expect(REG_COUNTERS + 8 * n + RX_DROP, rx_drop + 1);
+    reg_expect(REG_COUNTERS + 8 * n + RX_BAD, rx_bad + 1);
+    reg_expect(REG_COUNTERS + 8 * n + RX_FRAMES, rx_frames + 1);
+    clear_irq(6'b000100);
+    expect_irq(6'b000000);
+    set_irq_enable(6'b000000);
+  endtask
+
   task automatic test_resets();
     bit [31:0] value;
     bit [31:0] unused;
     bit [7:0] status;
+    bit [31:0] rx_bad[4];
 
     start_run();
     load_bench_setup();
     offer_round(0);
     wait_traffic();
 
-    // Core datapath
+    // Core datapath. ECO 1: bit 5 is set and enabled before the reset. The register bank is
+    // not in the datapath reset, so bit 5 must stay set through it and clear by writing 1 while
+    // the datapath is in reset. Frames cut by the reset (those that egress cuts, below) are
+    // lost with ingress, which the reset clears: the specification says that ingress ends a
+    // frame as bad only when its MAC goes into reset, and the bench takes it that no frame cut
+    // by the datapath reset counts in RX_BAD or sets bit 5.
     note("resets: core datapath");
+    set_irq_enable(6'b100000);
+    offer_bench(make_bad_frame(1, 0));
+    wait_traffic();
+    expect_irq(6'b100000);
+    read_rx_bad(rx_bad);
     offer_round(1);
     wait_frames_sent(2);
     reg_write(REG_FWD + 'h30, 32'h1111_2222);
@@ -1202,9 +1576,18 @@ module beguinet_tb;
     reg_expect(REG_TIME_NS_LO, 0);
     reg_expect(REG_CTX + 16 * BENCH_CONTEXT, 0);
     reg_expect(REG_STATUS, 32'h0, 32'h1);
+    note("resets: IRQ_STATUS bit 5 while the datapath is in reset");
+    reg_expect(REG_IRQ_STATUS, 32'h20, 32'h20);
+    reg_expect(REG_IRQ_ENABLE, 32'h20);
+    if (irq_n !== 1'b0) fail("irq_n high in the datapath reset with bit 5 set and enabled");
+    expect_rx_bad(rx_bad, "in the datapath reset");
+    clear_irq(6'b100000);
+    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h20);
     dp_known = 0;
     reg_write(REG_CTRL, 32'h0);
     read_after_reset(REG_FWD + 'h21, 32'h0003_0112);
+    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h20);
+    reg_expect(REG_IRQ_ENABLE, 32'h20);
     wait_ready();
     board.close_window();
     reg_expect(REG_FWD + 'h30, 32'h1111_2222);
@@ -1215,6 +1598,9 @@ module beguinet_tb;
     wait_traffic();
     offer_round(2);
     wait_traffic();
+    expect_rx_bad(rx_bad, "after the datapath reset");
+    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h20);
+    set_irq_enable(6'b000000);
 
     // Each MAC
     for (int n = 0; n < 4; n++) begin
@@ -1235,6 +1621,7 @@ module beguinet_tb;
       wait_traffic();
       offer_round(8 + n);
       wait_traffic();
+      check_mac_reset_mid_frame(n);
     end
 
     check_readers_in_turn();
@@ -1253,24 +1640,57 @@ module beguinet_tb;
     reg_expect(REG_SYNC_OUT_PERIOD, 0);
     wait_traffic();
 
-    // Chip reset in mid-traffic, then the first transfer at once
+    // ECO 1: transfers cut by chip select, the SPI side's reset, leave bit 5 as it is
+    note("resets: SPI chip select high in mid-transfer leaves IRQ_STATUS bit 5");
+    set_irq_enable(6'b100000);
+    clear_irq(6'b111111);
+    begin
+      frame f = make_bad_frame(2, 1);
+      offer_bench(f);
+      while (f.t_start == 0.0) @(posedge ref_clk);
+      spi.transfer(1'b0, 15'(REG_IRQ_STATUS), 32'hFFFF_FFFF, unused, status, 20);
+    end
+    wait_traffic();
+    expect_irq(6'b100000);
+    spi.transfer(1'b0, 15'(REG_IRQ_STATUS), 32'hFFFF_FFFF, unused, status, 55);
+    expect_irq(6'b100000);
+    spi.transfer(1'b0, 15'(REG_IRQ_ENABLE), 32'h0, unused, status, 55);
+    reg_expect(REG_IRQ_ENABLE, 32'h20);
+    expect_irq(6'b100000);
+    clear_irq(6'b100000);
+    spi.transfer(1'b0, 15'(REG_IRQ_ENABLE), 32'h0, unused, status, 40);
+    expect_irq(6'b000000);
+
+    // Chip reset in mid-traffic, then the first transfer at once. ECO 1: bit 5 is set and
+    // enabled before, and the chip reset clears both, which the first two reads show.
     note("resets: chip");
+    set_irq_enable(6'b100000);
+    offer_bench(make_bad_frame(3, 3));
+    wait_traffic();
+    expect_irq(6'b100000);
     offer_round(13);
     wait_frames_sent(2);
     board.open_window();
     pins_valid = 0;
+    irq_known = 0;
     rst_n = 1'b0;
     #(300.0);
     pins_valid = 1;
     for (int p = 0; p < 4; p++)
       if (tx_en[p] !== 1'b0) fail($sformatf("port %0d: tx_en is %b in reset", p, tx_en[p]));
+    if (irq_n !== 1'b1) fail("irq_n low in the chip reset, with bit 5 set and enabled before it");
     rst_n = 1'b1;
     write_state = 0;
     read_state = 0;
     dp_known = 0;
-    spi.transfer(1'b0, 15'(REG_IRQ_ENABLE), 32'h0000_0015, unused, status);
-    reg_expect(REG_IRQ_ENABLE, 32'h15);
+    irq_enable_mirror = 0;
+    reg_expect(REG_IRQ_ENABLE, 32'h0);
+    note("resets: IRQ_ENABLE read first after the chip reset, then IRQ_STATUS bit 5");
+    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h20);
+    spi.transfer(1'b0, 15'(REG_IRQ_ENABLE), 32'h0000_0035, unused, status);
+    reg_expect(REG_IRQ_ENABLE, 32'h35);
     reg_write(REG_IRQ_ENABLE, 0);
+    irq_known = 1;
     reg_expect(REG_DEFAULT_FWD + 0, 0);
     reg_expect(REG_DROOP_THRESH, 0);
     reg_expect(REG_CTRL, 0);
@@ -1310,7 +1730,7 @@ module beguinet_tb;
       REG_CTRL, REG_TIME_NS_LO, REG_TIME_NS_HI, REG_TIME_FRAC, REG_TIME_CMD: return 0;
       REG_ID:              reset_value = CHIP_ID;
       REG_STATUS:          reset_value = 32'hF1;
-      REG_IRQ_ENABLE:      writable = 32'h1F;
+      REG_IRQ_ENABLE:      writable = 32'h3F;
       REG_TIME_SET_NS_LO, REG_TIME_SET_NS_HI, REG_TIME_SET_FRAC, REG_SYNC_OUT_PERIOD:
         writable = '1;
       REG_INCR_NS: begin
@@ -1405,7 +1825,7 @@ module beguinet_tb;
     reg_write(REG_DROOP_MIN, 0);
     reg_write(REG_DROOP_PERIOD, 1000);
     reg_write(REG_DROOP_THRESH, 0);
-    set_irq_enable(5'h1F);
+    set_irq_enable(6'h3F);
   endtask
 
   // Stop CORE_CLK for 6 us while port 2 sends a stored frame. The transmit FIFO runs dry,
@@ -1535,6 +1955,20 @@ module beguinet_tb;
     expect_irq(5'b00000);
   endtask
 
+  // ECO 1: the starved frame has set bit 4 (TX_UNDERRUN) and the short PTP frames bit 5
+  // (RX_BAD). Writing 1 to bit 5 leaves bit 4, and writing 1 to bits 0 to 4 leaves bit 5,
+  // which stays set into test mode, for the chip reset after it to clear.
+  task automatic check_rx_bad_beside_underrun();
+    note("corners: writing 1 to bit 5 leaves bit 4 (TX_UNDERRUN), and the other way round");
+    clear_irq(6'b100000);
+    expect_irq(6'b010000);
+    offer_bench(make_bad_frame(1, 2));
+    wait_traffic();
+    expect_irq(6'b110000);
+    clear_irq(6'b011111);
+    expect_irq(6'b100000);
+  endtask
+
   task automatic test_corners();
     start_run();
     check_register_map();
@@ -1543,15 +1977,16 @@ module beguinet_tb;
     check_underrun();
     check_short_ptp();
     finish_traffic_checks();
-    clear_irq(5'h1F);
+    check_rx_bad_beside_underrun();
     check_test_mode();
 
-    // Back in the field mode after a chip reset
+    // Back in the field mode after a chip reset, which clears bit 5 (set before test mode)
     note("corners: field mode after test mode");
     start_run();
     reg_write(REG_DEFAULT_FWD + 2, 32'h0000_0019);
     reg_expect(REG_DEFAULT_FWD + 2, 32'h0000_0019);
     reg_expect(REG_IRQ_STATUS, 0);
+    reg_expect(REG_IRQ_ENABLE, 0);
     check_capture_edge();
   endtask
 
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -48,8 +48,10 @@ package bench_pkg;
   localparam int IRQ_RX_DROP  = 2;
   localparam int IRQ_TX_DROP  = 3;
   localparam int IRQ_UNDERRUN = 4;
+  localparam int IRQ_RX_BAD   = 5;
 
-  localparam bit [31:0] CHIP_ID = 32'hBE61_0801;
+  // Release 1.5 (ECO 1) is revision 0x02
+  localparam bit [31:0] CHIP_ID = 32'hBE61_0802;
   localparam int CUT_THROUGH_LIMIT = 40;
   localparam int TX_GAP_CYCLES = 48;
 
