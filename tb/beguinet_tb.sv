// Beguinet-IEC top-level testbench

`timescale 1ns/1ps

module beguinet_tb;

  import bench_pkg::*;

  localparam realtime REF_PERIOD = 20.0;
  localparam realtime WATCHDOG_NS = 3_000_000.0;
  localparam int BENCH_CONTEXT = 5;
  localparam int BENCH_TYPE = 'h8892;
  localparam int PTP_TYPE = 'h88F7;
  localparam int OTHER_TYPE = 'h0800;

  // Pins
  logic core_clk = 1'b0;
  logic ref_clk = 1'b0;
  // Start rst_n high so that chip_reset gives it a falling edge. The
  // simulator clears a register on the edge of its asynchronous reset, and
  // SPI_SCK is idle in reset, so a reset low from time 0 leaves the SPI_SCK
  // registers at their start values.
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic sync_in = 1'b0;
  wire sync_out;
  wire irq_n;
  wire spi_sck;
  wire spi_cs_n;
  wire spi_mosi;
  wire spi_miso;
  wire [3:0][1:0] rxd;
  wire [3:0][1:0] txd;
  wire [3:0] crs_dv;
  wire [3:0] rx_er;
  wire [3:0] tx_en;

  beguinet dut (
    .rmii0_rxd(rxd[0]), .rmii0_crs_dv(crs_dv[0]), .rmii0_rx_er(rx_er[0]),
    .rmii0_txd(txd[0]), .rmii0_tx_en(tx_en[0]),
    .rmii1_rxd(rxd[1]), .rmii1_crs_dv(crs_dv[1]), .rmii1_rx_er(rx_er[1]),
    .rmii1_txd(txd[1]), .rmii1_tx_en(tx_en[1]),
    .rmii2_rxd(rxd[2]), .rmii2_crs_dv(crs_dv[2]), .rmii2_rx_er(rx_er[2]),
    .rmii2_txd(txd[2]), .rmii2_tx_en(tx_en[2]),
    .rmii3_rxd(rxd[3]), .rmii3_crs_dv(crs_dv[3]), .rmii3_rx_er(rx_er[3]),
    .rmii3_txd(txd[3]), .rmii3_tx_en(tx_en[3]),
    .sync_in(sync_in), .sync_out(sync_out),
    .spi_cs_n(spi_cs_n), .spi_sck(spi_sck), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .irq_n(irq_n),
    .core_clk(core_clk), .ref_clk(ref_clk), .rst_n(rst_n),
    .test_mode(test_mode), .scan_en(scan_en)
  );

  rmii_phy #(.PORT(0)) phy0 (.ref_clk, .rxd(rxd[0]), .crs_dv(crs_dv[0]), .rx_er(rx_er[0]),
                             .txd(txd[0]), .tx_en(tx_en[0]));
  rmii_phy #(.PORT(1)) phy1 (.ref_clk, .rxd(rxd[1]), .crs_dv(crs_dv[1]), .rx_er(rx_er[1]),
                             .txd(txd[1]), .tx_en(tx_en[1]));
  rmii_phy #(.PORT(2)) phy2 (.ref_clk, .rxd(rxd[2]), .crs_dv(crs_dv[2]), .rx_er(rx_er[2]),
                             .txd(txd[2]), .tx_en(tx_en[2]));
  rmii_phy #(.PORT(3)) phy3 (.ref_clk, .rxd(rxd[3]), .crs_dv(crs_dv[3]), .rx_er(rx_er[3]),
                             .txd(txd[3]), .tx_en(tx_en[3]));

  spi_host spi (.spi_sck, .spi_cs_n, .spi_mosi, .spi_miso);

  // Clocks. The corners run stops CORE_CLK low for a while to starve a transmitter.
  bit core_clock_held = 0;

  initial begin
    realtime high;
    void'($value$plusargs("period_ns=%f", core_period));
    high = real'(longint'(core_period * 500.0)) / 1000.0;
    forever begin
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
      #(core_period - high);
      wait (!core_clock_held);
    end
  end

  // Start REF_CLK off the core clock edges to avoid coincident edges
  initial begin
    #(3.217);
    forever begin
      ref_clk = 1'b1;
      #(REF_PERIOD / 2);
      ref_clk = 1'b0;
      #(REF_PERIOD / 2);
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Register access

  int write_state = 0;
  int read_state = 0;
  bit dp_known = 0;
  bit dp_expected = 0;
  bit irq_known = 0;

  task automatic check_status(bit [7:0] status, int address, bit answered = 1);
    if (dp_known && status[1] != dp_expected)
      fail($sformatf("SPI status %02h at %04h: DP_READY is %0d", status, address, status[1]));
    if (write_state == 1 && !status[2])
      fail($sformatf("SPI status %02h at %04h: LAST_WRITE clear after a write", status, address));
    if (write_state == 2 && status[2])
      fail($sformatf("SPI status %02h at %04h: LAST_WRITE set after an ignored write", status,
                     address));
    if (read_state == 1 && answered && !status[0])
      fail($sformatf("SPI status %02h at %04h: READY clear", status, address));
  endtask

  function automatic bit needs_datapath(int address);
    return address >= REG_FWD || (address >= REG_TIME_NS_LO && address <= REG_TIME_FRAC) ||
           address == REG_TIME_CMD || address == REG_SYNC_IN_NS_LO || address == REG_SYNC_IN_NS_HI;
  endfunction

  task automatic reg_write(input int address, input bit [31:0] value);
    bit [31:0] unused;
    bit [7:0] status;
    spi.transfer(1'b0, 15'(address), value, unused, status);
    check_status(status, address);
    mirror.write(address, value);
    write_state = (dp_known && !dp_expected && needs_datapath(address)) ? 2 : 1;
  endtask

  task automatic reg_read(input int address, output bit [31:0] value);
    bit [7:0] status;
    spi.transfer(1'b1, 15'(address), 32'h0, value, status);
    check_status(status, address, !(dp_known && !dp_expected && needs_datapath(address)));
    if (dp_known && !dp_expected && needs_datapath(address) && value != 0)
      fail($sformatf("register %04h reads %08h while the datapath is in reset", address, value));
    read_state = 1;
  endtask

  task automatic reg_expect(input int address, input bit [31:0] expected,
                            input bit [31:0] mask = '1);
    bit [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)", address, value,
                     expected, mask));
  endtask

  // Poll a register until its masked value is reached
  task automatic reg_wait(input int address, input bit [31:0] expected, input bit [31:0] mask,
                          input int tries = 20);
    bit [31:0] value;
    for (int i = 0; i < tries; i++) begin
      reg_read(address, value);
      if ((value & mask) == (expected & mask)) return;
    end
    fail($sformatf("register %04h still reads %08h, waiting for %08h (mask %08h)", address,
                   value, expected, mask));
  endtask

  // Interrupt line

  bit [4:0] irq_enable_mirror = '0;

  always @(negedge irq_n)
    if (pins_valid && irq_known && irq_enable_mirror == 0)
      fail("irq_n low with every interrupt disabled");

  task automatic set_irq_enable(bit [4:0] value);
    irq_known = 0;
    reg_write(REG_IRQ_ENABLE, 32'(value));
    irq_enable_mirror = value;
    irq_known = 1;
  endtask

  task automatic expect_irq(bit [4:0] expected_status);
    bit expected_low = (expected_status & irq_enable_mirror) != 0;
    reg_expect(REG_IRQ_STATUS, 32'(expected_status));
    if (irq_n !== !expected_low)
      fail($sformatf("irq_n is %b with IRQ_STATUS %05b and IRQ_ENABLE %05b", irq_n,
                     expected_status, irq_enable_mirror));
  endtask

  task automatic clear_irq(bit [4:0] bits);
    reg_write(REG_IRQ_STATUS, 32'(bits));
  endtask

  // Time base model, set from a known load of the time

  bit time_known = 0;
  real time_origin_ns = 0.0;
  realtime time_origin_at = 0.0;

  function automatic real time_at(realtime at);
    return time_origin_ns + (at - time_origin_at) * incr_ns / core_period;
  endfunction

  // Load the time base, which takes effect a few core cycles after the last edge
  task automatic load_time(bit [63:0] ns, bit [31:0] fraction = 0);
    reg_write(REG_TIME_SET_NS_LO, ns[31:0]);
    reg_write(REG_TIME_SET_NS_HI, ns[63:32]);
    reg_write(REG_TIME_SET_FRAC, fraction);
    reg_write(REG_TIME_CMD, 32'h1);
    time_origin_ns = real'(ns);
    time_origin_at = $realtime - 100.0 + 5 * core_period;
    time_known = 1;
  endtask

  // Read the time base and compare it with the model
  task automatic check_time(output bit [63:0] seen);
    bit [31:0] low;
    bit [31:0] high;
    realtime snapshot = $realtime + 16.0 * 40.0 + 40.0;
    reg_read(REG_TIME_NS_LO, low);
    reg_read(REG_TIME_NS_HI, high);
    seen = {high, low};
    if (time_known && (real'(seen) < time_at(snapshot) - 100.0 ||
                       real'(seen) > time_at(snapshot + 320.0) + 100.0))
      fail($sformatf("time base %0d ns, expected about %0.0f ns", seen, time_at(snapshot)));
  endtask

  // sync_out monitor

  real sync_period_ns = 0.0;
  int sync_pulses = 0;
  realtime sync_rise = 0.0;

  initial begin
    logic level;
    logic previous = 1'b0;
    realtime at;
    forever begin
      @(posedge ref_clk);
      #(18.0);
      level = sync_out;
      at = $realtime + 2.0;
      if (pins_valid && $isunknown(level)) fail("sync_out unknown");
      if (pins_valid && level && !previous) begin
        sync_rise = at;
        sync_pulses++;
        if (sync_period_ns == 0) fail("sync_out pulse with SYNC_OUT_PERIOD at 0");
        else if (time_known) begin
          real now = time_at(at);
          real multiple = real'(longint'(now / sync_period_ns - 0.5)) * sync_period_ns;
          real late = now - multiple;
          if (late < -60.0 || late > 250.0)
            fail($sformatf("sync_out rose %0.1f ns after a multiple of the period", late));
        end
      end
      if (pins_valid && !level && previous && at - sync_rise != 50 * REF_PERIOD)
        fail($sformatf("sync_out pulse of %0.1f ns", at - sync_rise));
      previous = pins_valid ? level : 1'b0;
    end
  end

  // Pulse sync_in and return its sampling edge
  task automatic pulse_sync_in(output realtime sampled_at);
    @(posedge ref_clk);
    #(10.0);
    sync_in = 1'b1;
    sampled_at = $realtime + 10.0;
    repeat (4) @(posedge ref_clk);
    #(10.0);
    sync_in = 1'b0;
  endtask

  // Reset and configuration

  int expected_count[4][7] = '{default: '{default: 0}};
  int next_id = 0;

  task automatic chip_reset();
    pins_valid = 0;
    irq_known = 0;
    rst_n = 1'b0;
    #(300.0);
    pins_valid = 1;
    for (int p = 0; p < 4; p++)
      if (tx_en[p] !== 1'b0) fail($sformatf("port %0d: tx_en is %b in reset", p, tx_en[p]));
    if (sync_out !== 1'b0) fail("sync_out high in reset");
    if (irq_n !== 1'b1) fail("irq_n low in reset");
    rst_n = 1'b1;
    write_state = 0;
    read_state = 0;
    dp_known = 0;
    time_known = 0;
    sync_period_ns = 0;
    irq_enable_mirror = 0;
    irq_known = 1;
    mirror = new();
    foreach (expected_count[p, k]) expected_count[p][k] = 0;
    for (int q = 0; q < 4; q++) board.received[q] = 0;
  endtask

  // Wait until the datapath and every MAC report ready
  task automatic wait_ready();
    reg_wait(REG_STATUS, 32'hF1, 32'hFF);
    dp_known = 1;
    dp_expected = 1;
  endtask

  task automatic write_context(int context_index, bit [511:0] plane);
    for (int w = 0; w < 16; w++) reg_write(REG_CTX + 16 * context_index + w, plane[32*w +: 32]);
  endtask

  // Cell field of a plane: OP, A_SEL, B_SEL, DST, WIN, LAST, IMM
  function automatic bit [29:0] cell_fields(int op, int a_sel, int b_sel, int dst, int win, bit last,
                                     bit [15:0] immediate);
    return {immediate, last, 2'(win), 2'(dst), 2'(b_sel), 3'(a_sel), 4'(op)};
  endfunction

  // The bench's own setup: port p forwards misses to p^2, entry 0 matches 0x8892 frame IDs
  // 0x8000 to 0x80FF, and rows 0x20+k (cut-through) and 0x24+k (store-and-forward) go to port k
  bit [511:0] bench_plane = '0;

  task automatic load_bench_setup();
    bit [511:0] plane = '0;
    for (int p = 0; p < 4; p++) reg_write(REG_DEFAULT_FWD + p, 32'h10 | (32'h1 << (p ^ 2)));
    for (int k = 0; k < 4; k++) begin
      reg_write(REG_FWD + 'h20 + k, 32'h0003_0110 | (32'h1 << k));
      reg_write(REG_FWD + 'h24 + k, 32'h1 << k);
    end
    // Add 0x1234 to D in cell 0, send the sum from cell 1 in phase 5
    plane[32 +: 30] = cell_fields(2, 6, 0, 0, 3, 1'b0, 16'h1234);
    plane[62 +: 30] = cell_fields(12, 4, 0, 0, 3, 1'b1, 16'h0);
    write_context(BENCH_CONTEXT, plane);
    bench_plane = plane;
    reg_write(REG_CLS + 0, BENCH_TYPE);
    reg_write(REG_CLS + 1, 32'h80FF_8000);
    reg_write(REG_CLS + 2, 32'h8007_2000 | BENCH_CONTEXT);
  endtask

  task automatic apply_config(case_file file);
    foreach (file.config_address[i]) reg_write(file.config_address[i], file.config_data[i]);
  endtask

  // Frames

  function automatic bit frame_bad(frame f);
    int length = f.data.size();
    return f.corrupt_fcs || f.error_byte >= 0 || f.extra_dibits > 0 || length < 64 ||
           length > 1522;
  endfunction

  // Work out the bench setup's result for a frame
  function automatic void expect_bench(frame f);
    bit [31:0] entry;
    int hit = mirror.classify(f.data, f.ingress, entry);
    int length = f.data.size();

    f.mask = entry[3:0] & ~(4'b1 << f.ingress);
    f.cut = entry[4];
    f.bad = frame_bad(f);
    f.ptp = f.is_ptp_event();
    if (length < 20 || (f.bad && !f.cut)) f.mask = 0;
    f.out_data = f.data;

    // Add the immediate to the half-words in the slot
    if (hit >= 0 && mirror.cfg[hit][5:0] == BENCH_CONTEXT) begin
      int first = int'(entry[15:8]);
      int count = int'(entry[23:16]);
      for (int i = first; 21 + 2 * i < length && (count == 0 || i < first + count); i++) begin
        bit [15:0] half = {f.out_data[20 + 2*i], f.out_data[21 + 2*i]} + 16'h1234;
        f.out_data[20 + 2*i] = half[15:8];
        f.out_data[21 + 2*i] = half[7:0];
      end
    end
    repeat (4) void'(f.out_data.pop_back());
  endfunction

  function automatic frame make_frame(int ingress, int length, bit [15:0] frame_type,
                                      bit [15:0] frame_id, int gap = 12, bit with_tag = 0);
    frame f = new();
    f.id = next_id++;
    f.ingress = ingress;
    f.gap = gap;
    f.data.push_back(8'h01);
    f.data.push_back(8'h0E);
    f.data.push_back(8'hCF);
    repeat (2) f.data.push_back(8'h00);
    f.data.push_back(8'(ingress));
    f.data.push_back(8'h02);
    repeat (4) f.data.push_back(8'(f.id));
    f.data.push_back(8'(ingress));
    if (with_tag) begin
      f.data.push_back(8'h81);
      f.data.push_back(8'h00);
      f.data.push_back(8'h20);
      f.data.push_back(8'h05);
    end
    f.data.push_back(frame_type[15:8]);
    f.data.push_back(frame_type[7:0]);
    f.data.push_back(frame_id[15:8]);
    f.data.push_back(frame_id[7:0]);
    while (f.data.size() < length - 4) f.data.push_back(8'($urandom));
    while (f.data.size() > length - 4) void'(f.data.pop_back());
    append_fcs(f.data);
    return f;
  endfunction

  // A PTP event frame with a random correction field
  function automatic frame make_ptp(int ingress, int length, bit [3:0] message, int gap,
                                    bit with_tag = 0);
    frame f = make_frame(ingress, length, PTP_TYPE, {4'h0, message, 8'h02}, gap, with_tag);
    int at = f.correction_at();
    repeat (4) void'(f.data.pop_back());
    for (int i = 0; i < 8; i++) f.data[at + i] = (i < 2) ? 8'h00 : 8'($urandom);
    append_fcs(f.data);
    return f;
  endfunction

  // Count what each port's counters must show for a frame
  function automatic void account(frame f);
    int length = f.data.size();
    bit [31:0] entry;
    bit [3:0] route;
    if (length < 20) begin
      expected_count[f.ingress][RX_DROP]++;
      return;
    end
    expected_count[f.ingress][RX_FRAMES]++;
    if (!frame_bad(f)) return;
    expected_count[f.ingress][RX_BAD]++;
    void'(mirror.classify(f.data, f.ingress, entry));
    route = entry[3:0] & ~(4'b1 << f.ingress);
    if (!entry[4])
      for (int q = 0; q < 4; q++) if (route[q]) expected_count[q][TX_DROP]++;
  endfunction

  function automatic void offer(frame f, bit counted = 1);
    if (counted) account(f);
    board.expect_frame(f);
    send_queue[f.ingress].push_back(f);
  endfunction

  // Offer a bench frame with its result from the bench setup
  function automatic void offer_bench(frame f);
    expect_bench(f);
    offer(f);
  endfunction

  function automatic int frames_waiting();
    int count = 0;
    for (int p = 0; p < 4; p++) count += send_queue[p].size() + int'(sender_busy[p]);
    return count;
  endfunction

  // Wait for the PHYs to send everything and for every due frame to come out
  task automatic wait_traffic(realtime limit = 300_000.0);
    realtime start;
    while (frames_waiting() > 0) #(1000.0);
    start = $realtime;
    while (board.outstanding() > 0 && $realtime - start < limit) #(1000.0);
    #(5000.0);
  endtask

  // Wait until no port has sent for a while
  task automatic wait_quiet(realtime quiet = 30_000.0);
    realtime latest;
    while (frames_waiting() > 0) #(1000.0);
    do begin
      #(2000.0);
      latest = 0;
      for (int q = 0; q < 4; q++) if (last_tx_at[q] > latest) latest = last_tx_at[q];
    end while ($realtime - latest < quiet);
  endtask

  // Queue the frames of a case file, with its expected results
  function automatic void offer_case(case_file file, bit [3:0] ports = 4'hF);
    foreach (file.frames[i]) begin
      frame f = file.frames[i];
      bit [3:0] route;
      if (!ports[f.ingress]) continue;
      route = mirror.egress_mask(f.data, f.ingress);
      if (!frame_bad(f) && f.data.size() >= 20 && route != f.mask)
        note($sformatf("%s: frame %0d goes to %04b by the register writes, %04b in the file",
                       file.path, f.id, route, f.mask));
      offer(f);
    end
  endfunction

  task automatic check_counters();
    bit [31:0] value;
    note("reading the counters");
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 7; k++) begin
        int expected = (k == TX_FRAMES) ? board.received[p] : expected_count[p][k];
        reg_read(REG_COUNTERS + 8 * p + k, value);
        if (k == CUT_THROUGH) begin
          if (int'(value) < board.early_starts[p] ||
              int'(value) > board.received[p] - board.late_starts[p])
            fail($sformatf("port %0d: CUT_THROUGH is %0d, expected %0d to %0d", p, value,
                           board.early_starts[p], board.received[p] - board.late_starts[p]));
        end else if (int'(value) != expected)
          fail($sformatf("port %0d: counter %0d is %0d, expected %0d", p, k, value, expected));
      end
  endtask

  // Interrupt bits that the counted events must have set
  function automatic bit [4:0] counted_events();
    bit [4:0] bits = 0;
    for (int p = 0; p < 4; p++) begin
      if (expected_count[p][RX_DROP] > 0) bits[IRQ_RX_DROP] = 1;
      if (expected_count[p][TX_DROP] > 0) bits[IRQ_TX_DROP] = 1;
      if (expected_count[p][TX_UNDERRUN] > 0) bits[IRQ_UNDERRUN] = 1;
    end
    return bits;
  endfunction

  task automatic start_run();
    chip_reset();
    reg_expect(REG_ID, CHIP_ID);
    wait_ready();
  endtask

  task automatic finish_traffic_checks();
    board.finish();
    check_counters();
    expect_irq(counted_events());
    note($sformatf("%0d of %0d frames delivered intact, %0d excused", board.delivered,
                   board.offered, board.excused));
  endtask

  // Read a case file, failing when it is missing
  function automatic case_file read_case(string name, int first_id = 0);
    case_file file = new();
    void'(file.load({"tests/cases/", name, ".hex"}, first_id));
    return file;
  endfunction

  // Runs

  task automatic run_case(string name, bit latency);
    case_file file = read_case(name);
    start_run();
    set_irq_enable(5'h1F);
    apply_config(file);
    note($sformatf("%s: configured, sending %0d frames", name, file.frames.size()));
    board.check_latency = latency;
    offer_case(file);
    wait_traffic();
    finish_traffic_checks();
  endtask

  task automatic test_workload();
    real percent;
    run_case("workload", 1);
    percent = board.offered == 0 ? 0.0 : 100.0 * board.delivered / board.offered;
    if (board.latency_count == 0) fail("no cut-through frame was measured");
    $display("FIGURE forwarded_pct %0.2f", percent);
    $display("FIGURE cut_through_cycles %0d", board.latency_max);
  endtask

  task automatic test_mixed();
    run_case("mixed", 1);
    if (board.latency_count == 0) fail("no cut-through frame was measured");
    $display("FIGURE cut_through_cycles %0d", board.latency_max);
  endtask

  task automatic test_ptp();
    run_case("ptp", 0);
    if (board.ptp_count == 0) fail("no PTP event frame was checked");
    note($sformatf("correction error over %0d frames: %0.2f to %0.2f ns", board.ptp_count,
                   board.ptp_error_min, board.ptp_error_max));
  endtask

  task automatic test_errors();
    run_case("errors", 0);
  endtask

  task automatic test_lookup();
    run_case("lookup", 0);
  endtask

  // Directed array programs, port 0 alone and then every port with the same frames
  task automatic test_array();
    case_file file = read_case("array");
    case_file busy = read_case("array", 1000);
    start_run();
    set_irq_enable(5'h1F);
    apply_config(file);

    note("array: port 0 alone");
    offer_case(file, 4'b0001);
    wait_traffic();

    note("array: every port busy");
    offer_case(busy);
    wait_traffic();
    finish_traffic_checks();
  endtask

  // Live retarget of a classifier entry from one context to another
  task automatic test_retarget();
    case_file old_file = read_case("retarget_old");
    case_file new_file = read_case("retarget_new");
    int retarget_address = -1;
    bit [31:0] retarget_value;
    int half;

    foreach (old_file.config_address[i])
      if (i < new_file.config_data.size() && old_file.config_data[i] != new_file.config_data[i]) begin
        retarget_address = old_file.config_address[i];
        retarget_value = new_file.config_data[i];
      end
    if (retarget_address < 0 || old_file.frames.size() != new_file.frames.size()) begin
      fail("retarget case files do not differ in exactly one entry");
      return;
    end

    start_run();
    apply_config(old_file);
    foreach (old_file.frames[i]) old_file.frames[i].alt_data = new_file.frames[i].out_data;
    offer_case(old_file);

    // Retarget when about half of the frames are out
    half = old_file.frames.size() / 2;
    while (phy0.frames_sent + phy1.frames_sent + phy2.frames_sent + phy3.frames_sent < half)
      #(500.0);
    note($sformatf("retarget: writing %08h to %04h", retarget_value, retarget_address));
    reg_write(retarget_address, retarget_value);
    board.retarget_at = $realtime;
    wait_traffic();
    finish_traffic_checks();
    note($sformatf("retarget: %0d frames with the old context, %0d with the new one",
                   board.old_results, board.new_results));
    if (board.old_results == 0 || board.new_results == 0)
      fail("retarget: both results must be seen");
  endtask

  // Two ports store-and-forward into one egress until the buffers overflow
  task automatic test_buffer_full();
    int offered = 0;
    int dropped = 0;
    bit [31:0] value;

    start_run();
    set_irq_enable(5'h1F);
    load_bench_setup();

    // Send 64 bytes and one more dibit as the first frame of port 1. Its odd last word is
    // pushed one REF_CLK cycle after the word that wraps the receive FIFO pointer, while the
    // FIFO still holds that word.
    note("buffer_full: frame with a dribble dibit on port 1");
    begin
      frame dribble = make_frame(1, 64, BENCH_TYPE, 16'h8007);
      dribble.extra_dibits = 1;
      offer_bench(dribble);
      offer_bench(make_frame(1, 80, BENCH_TYPE, 16'h8007));
    end
    wait_traffic();

    // Fill with long frames at line rate from ports 0 and 1 to port 2
    note("buffer_full: ports 0 and 1 to port 2 at line rate");
    for (int i = 0; i < 22; i++)
      for (int p = 0; p < 2; p++) begin
        frame f = make_frame(p, 200 + 8 * i + 4 * p, BENCH_TYPE, 16'h8006);
        expect_bench(f);
        account(f);
        send_queue[p].push_back(f);
        board.expect_lossy(f);
        offered++;
      end
    wait_quiet();

    // Count the drops
    for (int p = 0; p < 2; p++) begin
      reg_read(REG_COUNTERS + 8 * p + RX_DROP, value);
      dropped += int'(value);
      expected_count[p][RX_DROP] += int'(value);
    end
    reg_read(REG_COUNTERS + 8 * 2 + TX_DROP, value);
    dropped += int'(value);
    expected_count[2][TX_DROP] += int'(value);

    // Frames cut by a full buffer end bad and are dropped at egress
    for (int p = 0; p < 2; p++) begin
      int cut;
      reg_read(REG_COUNTERS + 8 * p + RX_BAD, value);
      cut = int'(value) - expected_count[p][RX_BAD];
      expected_count[p][RX_BAD] += cut;
      if (cut < 0 || cut > expected_count[2][TX_DROP])
        fail($sformatf("buffer_full: port %0d counts %0d bad frames", p, value));
    end
    note($sformatf("buffer_full: %0d offered, %0d delivered, %0d dropped", offered,
                   board.lossy_delivered, dropped));
    if (dropped == 0) fail("buffer_full: no frame was dropped");
    if (board.lossy_delivered + dropped != offered)
      fail($sformatf("buffer_full: %0d delivered and %0d dropped of %0d offered",
                     board.lossy_delivered, dropped, offered));
    board.drop_lossy();

    // Check that traffic recovers
    note("buffer_full: traffic after the overflow");
    for (int i = 0; i < 4; i++)
      for (int p = 0; p < 4; p++) offer_bench(make_frame(p, 101 + 21 * i, BENCH_TYPE,
                                                         16'h8004 + 16'(p ^ 2), 40));
    wait_traffic();

    // Cut the second of two long frames to port 3. Its end is received while port 3 still
    // sends the first, and it must be dropped there as bad. The buffer is still full when
    // the header of a third frame is complete, so ingress drops that one.
    note("buffer_full: frame cut by the buffer behind a long frame");
    begin
      frame cut = make_frame(1, 1000, BENCH_TYPE, 16'h8007);
      frame refused = make_frame(1, 64, BENCH_TYPE, 16'h8007);
      offer_bench(make_frame(1, 1400, BENCH_TYPE, 16'h8007));
      account(cut);
      expected_count[1][RX_BAD]++;
      expected_count[3][TX_DROP]++;
      send_queue[1].push_back(cut);
      expected_count[1][RX_FRAMES]++;
      expected_count[1][RX_DROP]++;
      send_queue[1].push_back(refused);
    end
    wait_traffic();
    finish_traffic_checks();
  endtask

  // Register map, access during traffic, interrupts, droop monitor, time and sync pins
  task automatic test_spi();
    bit [31:0] value;
    bit [63:0] time_a;
    bit [63:0] time_b;
    realtime edge_a;
    realtime edge_b;
    bit [31:0] captured_lo;
    bit [31:0] captured_hi;
    int rows[12] = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255, 'h55, 'hAA};
    int entries[6] = '{0, 1, 2, 4, 8, 15};
    int words[14] = '{0, 1, 2, 4, 8, 16 + 15, 32 + 3, 64 + 5, 128 + 6, 256 + 7, 512 + 9,
                      1023, 336 + 10, 672 + 5};

    // First transfer after a reset with SPI_SCK idle throughout
    chip_reset();
    reg_write(REG_DEFAULT_FWD + 3, 32'h5AC3_0F96);
    reg_expect(REG_DEFAULT_FWD + 3, 32'h5AC3_0F96);
    reg_expect(REG_ID, CHIP_ID);
    wait_ready();

    note("spi: reset values");
    reg_expect(REG_CTRL, 0);
    reg_expect(REG_IRQ_STATUS, 0);
    reg_expect(REG_IRQ_ENABLE, 0);
    for (int p = 0; p < 3; p++) reg_expect(REG_DEFAULT_FWD + p, 0);
    reg_expect(REG_TIME_SET_NS_LO, 0);
    reg_expect(REG_TIME_SET_NS_HI, 0);
    reg_expect(REG_TIME_SET_FRAC, 0);
    reg_expect(REG_INCR_NS, 6);
    reg_expect(REG_INCR_FRAC, 32'hAAAA_AAAB);
    reg_expect(REG_SYNC_IN_NS_LO, 0);
    reg_expect(REG_SYNC_IN_NS_HI, 0);
    reg_expect(REG_SYNC_OUT_PERIOD, 0);
    reg_expect(REG_DROOP_CTRL, 0);
    reg_expect(REG_DROOP_PERIOD, 1000);
    reg_expect(REG_DROOP_THRESH, 0);
    reg_expect(REG_DROOP_LAST, 0);
    reg_expect(REG_DROOP_MIN, 12'hFFF);
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 7; k++) reg_expect(REG_COUNTERS + 8 * p + k, 0);
    foreach (entries[i])
      for (int w = 0; w < 3; w++) reg_expect(REG_CLS + 4 * entries[i] + w, 0);

    note("spi: writable registers");
    foreach (rows[i]) begin
      bit [31:0] pattern = {8'(i), 8'(rows[i]), 8'(~i), 8'hA5};
      reg_write(REG_DEFAULT_FWD + (i % 4), pattern);
      reg_expect(REG_DEFAULT_FWD + (i % 4), pattern);
    end
    for (int pass = 0; pass < 2; pass++) begin
      bit [31:0] pattern = pass ? 32'h5A5A_A5A5 : 32'hA5A5_5A5A;
      reg_write(REG_IRQ_ENABLE, pattern);
      reg_expect(REG_IRQ_ENABLE, pattern & 32'h1F);
      reg_write(REG_TIME_SET_NS_LO, pattern);
      reg_expect(REG_TIME_SET_NS_LO, pattern);
      reg_write(REG_TIME_SET_NS_HI, ~pattern);
      reg_expect(REG_TIME_SET_NS_HI, ~pattern);
      reg_write(REG_TIME_SET_FRAC, pattern ^ 32'h0F0F_0F0F);
      reg_expect(REG_TIME_SET_FRAC, pattern ^ 32'h0F0F_0F0F);
      reg_write(REG_SYNC_OUT_PERIOD, 0);
      reg_expect(REG_SYNC_OUT_PERIOD, 0);
      reg_write(REG_DROOP_CTRL, pattern & 32'hFFFF_FFFE);
      reg_expect(REG_DROOP_CTRL, 0);
      reg_write(REG_DROOP_PERIOD, pattern);
      reg_expect(REG_DROOP_PERIOD, pattern & 32'hFFFF);
      reg_write(REG_DROOP_THRESH, ~pattern);
      reg_expect(REG_DROOP_THRESH, ~pattern & 32'hFFF);
      reg_write(REG_ID, pattern);
      reg_expect(REG_ID, CHIP_ID);
    end
    reg_write(REG_IRQ_ENABLE, 0);
    reg_write(REG_SYNC_OUT_PERIOD, 32'h0001_2345);
    reg_expect(REG_SYNC_OUT_PERIOD, 32'h0001_2345);
    reg_write(REG_SYNC_OUT_PERIOD, 0);
    reg_write(REG_INCR_NS, 32'hFFFF_FF06);
    reg_expect(REG_INCR_NS, 6);
    reg_write(REG_INCR_FRAC, 32'hAAAA_AAAB);
    reg_expect(REG_INCR_FRAC, 32'hAAAA_AAAB);
    reg_write(REG_DROOP_PERIOD, 1000);
    reg_write(REG_DROOP_THRESH, 0);

    // Hold everything in reset through CTRL, then release
    note("spi: CTRL and STATUS");
    dp_known = 0;
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'hF1);
    reg_wait(REG_STATUS, 32'h00, 32'hFF);
    reg_write(REG_CTRL, 32'hA0);
    reg_wait(REG_STATUS, 32'h51, 32'hFF);
    reg_write(REG_CTRL, 32'h50);
    reg_wait(REG_STATUS, 32'hA1, 32'hFF);
    reg_write(REG_CTRL, 32'h0);
    wait_ready();

    // Unused addresses read 0 and ignore writes
    foreach (words[i]) begin
      int address;
      case (i % 7)
        0: address = 'h0005 + i;
        1: address = 'h001C;
        2: address = 'h0047 + 8 * (i % 4);
        3: address = 'h0103 + 4 * i;
        4: address = 'h0140 + i;
        5: address = 'h1100 + i;
        default: address = 'h2400 + 16 * i;
      endcase
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, 0);
    end
    reg_expect('h7FFF, 0);

    // Entries take effect with their third word only
    note("spi: classifier entries");
    foreach (entries[i]) begin
      int e = entries[i];
      bit [31:0] config_word = classifier_config(e);
      reg_write(REG_CLS + 4 * e, 32'hABC0_0000 | e);
      reg_write(REG_CLS + 4 * e + 1, {16'(e + 'h200), 16'(e + 'h100)});
      reg_expect(REG_CLS + 4 * e, 0);
      reg_expect(REG_CLS + 4 * e + 1, 0);
      reg_write(REG_CLS + 4 * e + 2, config_word);
      reg_expect(REG_CLS + 4 * e, 32'(e));
      reg_expect(REG_CLS + 4 * e + 1, {16'(e + 'h200), 16'(e + 'h100)});
      reg_expect(REG_CLS + 4 * e + 2, config_word & 32'h80FF_FF3F);
    end

    // Commit every entry, then read them all back
    note("spi: each classifier entry keeps its own fields");
    for (int e = 0; e < 16; e++) reg_write(REG_CLS + 4 * e + 2, classifier_config(e));
    for (int e = 0; e < 16; e++)
      reg_expect(REG_CLS + 4 * e + 2, classifier_config(e) & 32'h80FF_FF3F);
    reg_write(REG_CLS + 2, classifier_config(0));
    reg_expect(REG_CLS + 4 * 15 + 2, classifier_config(15) & 32'h80FF_FF3F);
    for (int e = 0; e < 16; e++) reg_write(REG_CLS + 4 * e + 2, 0);

    note("spi: forwarding rows and contexts");
    foreach (rows[i]) reg_write(REG_FWD + rows[i], {8'(rows[i]), 8'(~rows[i]), 8'(i), 8'h3C});
    foreach (words[i]) reg_write(REG_CTX + words[i], {16'(words[i]), 8'(i), 8'hC3});
    foreach (rows[i]) reg_expect(REG_FWD + rows[i], {8'(rows[i]), 8'(~rows[i]), 8'(i), 8'h3C});
    foreach (words[i]) reg_expect(REG_CTX + words[i], {16'(words[i]), 8'(i), 8'hC3});

    // Access the tables and counters while frames are classified and reloaded
    note("spi: accesses during traffic");
    load_bench_setup();
    for (int i = 0; i < 6; i++)
      for (int p = 0; p < 4; p++) begin
        offer_bench(make_frame(p, 64 + 25 * i + p, BENCH_TYPE, 16'h8000 + 16'(p ^ 2), 14));
        if (i == 3) offer_bench(make_frame(p, 72, OTHER_TYPE, 16'h1234, 14));
        if (i == 4) offer_bench(make_frame(p, 80, BENCH_TYPE, 16'h8004 + 16'((p + 1) % 4), 14));
      end
    for (int i = 0; i < 6; i++) begin
      reg_write(REG_FWD + 'h40 + i, 32'h0100_0000 * i + 32'h0013);
      reg_expect(REG_FWD + 'h20 + (i % 8), i % 8 < 4 ? 32'h0003_0110 | (32'h1 << (i % 4))
                                                      : 32'h1 << (i % 4));
      reg_write(REG_CTX + 16 * 9 + i, 32'h1111_1111 * i);
      reg_expect(REG_CTX + 16 * BENCH_CONTEXT + i, bench_plane[32 * i +: 32]);
      reg_read(REG_COUNTERS + 8 * (i % 4) + RX_FRAMES, value);
      reg_write(REG_CLS + 2, 32'h8007_2000 | BENCH_CONTEXT);
      reg_expect(REG_CTX + 16 * 9 + i, 32'h1111_1111 * i);
      reg_expect(REG_FWD + 'h40 + i, 32'h0100_0000 * i + 32'h0013);
    end
    wait_traffic();
    board.finish();
    check_counters();

    // Any write clears a counter
    for (int k = 0; k < 7; k++) begin
      reg_write(REG_COUNTERS + k, 32'hFFFF_FFFF);
      reg_expect(REG_COUNTERS + k, 0);
      expected_count[0][k] = 0;
    end
    board.received[0] = 0;
    board.early_starts[0] = 0;
    board.late_starts[0] = 0;

    // Interrupts from sync_in, drops at ingress and at egress
    note("spi: interrupts");
    pulse_sync_in(edge_a);
    #(500.0);
    expect_irq(5'b00001);
    set_irq_enable(5'b00001);
    expect_irq(5'b00001);
    clear_irq(5'b00001);
    expect_irq(5'b00000);
    set_irq_enable(5'b11110);
    offer_bench(make_frame(0, 16, BENCH_TYPE, 16'h8002));
    wait_traffic();
    expect_irq(5'b00100);
    clear_irq(5'b11011);
    expect_irq(5'b00100);
    clear_irq(5'b11111);
    begin
      frame f = make_frame(1, 90, BENCH_TYPE, 16'h8007);
      f.corrupt_fcs = 1;
      offer_bench(f);
    end
    wait_traffic();
    expect_irq(5'b01000);
    clear_irq(5'b01000);
    expect_irq(5'b00000);
    check_counters();

    // Droop monitor: 1.5 counts per mV, so 1200 mV gives 1800
    note("spi: droop monitor");
    set_irq_enable(5'b00010);
    reg_write(REG_DROOP_PERIOD, 100);
    reg_write(REG_DROOP_THRESH, 1700);
    reg_write(REG_DROOP_CTRL, 1);
    #(3000.0);
    reg_expect(REG_DROOP_LAST, 1800);
    reg_expect(REG_DROOP_MIN, 1800);
    expect_irq(5'b00000);
    droop_supply_pkg::supply_mv = 1000;
    #(3000.0);
    reg_expect(REG_DROOP_LAST, 1500);
    reg_expect(REG_DROOP_MIN, 1500);
    expect_irq(5'b00010);
    droop_supply_pkg::supply_mv = 1150;
    #(3000.0);
    reg_expect(REG_DROOP_LAST, 1725);
    reg_expect(REG_DROOP_MIN, 1500);
    clear_irq(5'b00010);
    expect_irq(5'b00000);
    droop_supply_pkg::supply_mv = 1200;
    #(3000.0);
    reg_write(REG_DROOP_PERIOD, 32'hFFFF);
    #(2000.0);
    droop_supply_pkg::supply_mv = 1100;
    #(20_000.0);
    reg_expect(REG_DROOP_LAST, 1800);
    reg_expect(REG_DROOP_MIN, 1500);
    droop_supply_pkg::supply_mv = 1200;
    reg_write(REG_DROOP_PERIOD, 100);
    reg_write(REG_DROOP_CTRL, 0);
    reg_write(REG_DROOP_MIN, 0);
    reg_expect(REG_DROOP_MIN, 12'hFFF);
    reg_expect(REG_DROOP_CTRL, 0);
    reg_expect(REG_DROOP_THRESH, 1700);
    expect_irq(5'b00000);

    // Time base: load, run, and run at twice the increment
    note("spi: time base");
    set_irq_enable(5'b00001);
    load_time(64'h0000_0123_0000_0000);
    check_time(time_a);
    pulse_sync_in(edge_a);
    #(200.0);
    reg_read(REG_SYNC_IN_NS_LO, captured_lo);
    reg_read(REG_SYNC_IN_NS_HI, captured_hi);
    if (real'({captured_hi, captured_lo}) < time_at(edge_a) - 60.0 ||
        real'({captured_hi, captured_lo}) > time_at(edge_a) + 150.0)
      fail($sformatf("SYNC_IN_NS %0d, sync_in sampled at time %0.0f", {captured_hi, captured_lo},
                     time_at(edge_a)));
    expect_irq(5'b00001);
    clear_irq(5'b00001);
    pulse_sync_in(edge_b);
    #(200.0);
    reg_read(REG_SYNC_IN_NS_LO, value);
    check_capture_step({captured_hi, captured_lo}, {captured_hi, value}, edge_b - edge_a);
    clear_irq(5'b00001);
    reg_read(REG_TIME_FRAC, value);

    sync_period_ns = 4000.0;
    reg_write(REG_SYNC_OUT_PERIOD, 4000);
    sync_pulses = 0;
    #(20_000.0);
    reg_write(REG_SYNC_OUT_PERIOD, 0);
    #(2000.0);
    sync_period_ns = 0;
    if (sync_pulses < 5 || sync_pulses > 6)
      fail($sformatf("%0d sync_out pulses in 20 us with a 4 us period", sync_pulses));

    // With a whole increment the fraction keeps its loaded value
    time_known = 0;
    reg_write(REG_INCR_NS, 7);
    reg_write(REG_INCR_FRAC, 0);
    load_time(64'h0000_0042_FFFF_FF00, 32'h1234_5678);
    time_known = 0;
    check_time(time_a);
    reg_expect(REG_TIME_FRAC, 32'h1234_5678);
    if (time_a[63:32] != 'h43 || (time_a[31:0] + 32'h100) % 7 != 0)
      fail($sformatf("time base %h after a load of 0x42_FFFF_FF00 at 7 ns a cycle", time_a));
    pulse_sync_in(edge_a);
    #(200.0);
    reg_read(REG_SYNC_IN_NS_LO, captured_lo);
    reg_expect(REG_SYNC_IN_NS_HI, 'h43);
    if ((captured_lo + 32'h100) % 7 != 0)
      fail($sformatf("SYNC_IN_NS_LO %h is off the 7 ns steps", captured_lo));
    clear_irq(5'b00001);

    // A fraction just below one carries into the ns every cycle
    reg_write(REG_INCR_NS, 0);
    reg_write(REG_INCR_FRAC, 32'hFFFF_FFFF);
    load_time(64'h0000_0001_FFFF_FFF0, 32'h0);
    time_known = 0;
    check_time(time_a);
    #(10_000.0);
    check_time(time_b);
    if (time_b - time_a < 64'(int'(14_630.0 / core_period)) - 1 ||
        time_b - time_a > 64'(int'(14_730.0 / core_period)) + 1)
      fail($sformatf("time base advanced %0d ns in %0d cycles at 1 ns a cycle", time_b - time_a,
                     int'(14_680.0 / core_period)));
    if (time_a[63:32] != 2) fail($sformatf("time base %h after a carry into ns[63:32]", time_a));

    reg_write(REG_INCR_NS, 12);
    reg_write(REG_INCR_FRAC, 32'h8000_0000);
    check_time(time_a);
    #(10_000.0);
    check_time(time_b);
    // Snapshots are one read, one more transfer and 10 us apart
    if (time_b - time_a < 64'(int'(14_630.0 * 12.5 / core_period)) ||
        time_b - time_a > 64'(int'(14_730.0 * 12.5 / core_period)))
      fail($sformatf("time base advanced %0d ns in about 10 us at 12.5 ns a cycle",
                     time_b - time_a));
    reg_write(REG_INCR_NS, 6);
    reg_write(REG_INCR_FRAC, 32'hAAAA_AAAB);
    expect_irq(5'b00000);
  endtask

  // Classifier CFG word with a BASE, ROWS and CONTEXT of its own for each entry
  function automatic bit [31:0] classifier_config(int e);
    return {1'b1, 7'h55, 8'(e), 8'(16 * e), 2'b11, 6'(e + 40)};
  endfunction

  // Difference of two sync_in captures against their sampling edges
  function automatic void check_capture_step(bit [63:0] first, bit [63:0] second, realtime step);
    real expected = step * incr_ns / core_period;
    real seen = real'(second - first);
    if (seen < expected - 2.0 * core_period - 1.0 || seen > expected + 2.0 * core_period + 1.0)
      fail($sformatf("sync_in captures %0.0f ns apart, edges %0.1f ns apart", seen, expected));
  endfunction

  // Frames stamped and sync_in captured across the wrap of ns[31:0]
  task automatic test_time_wrap();
    bit [63:0] start_time = {32'h0000_0007, 32'hFFFF_FFFF - 32'd40_000};
    bit [63:0] seen;
    bit [31:0] low;
    bit [31:0] high;
    bit [63:0] before_wrap;
    realtime edge_a;
    realtime edge_b;

    start_run();
    load_bench_setup();
    reg_write(REG_DEFAULT_FWD + 1, 32'h8);
    set_irq_enable(5'b00001);
    sync_period_ns = 10_000.0;
    load_time(start_time);
    reg_write(REG_SYNC_OUT_PERIOD, 10_000);
    check_time(seen);

    // PTP traffic through the wrap, cut-through on 0 and 2, store-and-forward on 1
    note("time_wrap: PTP frames across the wrap");
    for (int i = 0; i < 10; i++) begin
      offer_bench(make_ptp(0, 64 + 8 * i, 4'(i % 4), 30, i % 3 == 1));
      offer_bench(make_ptp(1, 90 + 16 * i, 4'((i + 1) % 4), 20, i % 2 == 0));
      offer_bench(make_ptp(2, 64, 4'h0, 90, 0));
    end

    // Capture sync_in just before and after the wrap
    #(25_000.0);
    pulse_sync_in(edge_a);
    #(200.0);
    reg_read(REG_SYNC_IN_NS_LO, low);
    reg_read(REG_SYNC_IN_NS_HI, high);
    before_wrap = {high, low};
    if (high != 7) fail($sformatf("SYNC_IN_NS_HI %0d before the wrap, expected 7", high));
    clear_irq(5'b00001);
    while (time_at($realtime) < real'(64'h0000_0008_0000_0000) + 5000.0) #(1000.0);
    pulse_sync_in(edge_b);
    #(200.0);
    reg_read(REG_SYNC_IN_NS_LO, low);
    reg_read(REG_SYNC_IN_NS_HI, high);
    if (high != 8) fail($sformatf("SYNC_IN_NS_HI %0d after the wrap, expected 8", high));
    check_capture_step(before_wrap, {high, low}, edge_b - edge_a);
    expect_irq(5'b00001);
    clear_irq(5'b00001);
    check_time(seen);
    if (seen[63:32] != 8) fail($sformatf("TIME_NS_HI %0d after the wrap", seen[63:32]));

    wait_traffic();
    reg_write(REG_SYNC_OUT_PERIOD, 0);
    #(2000.0);
    sync_period_ns = 0;
    note($sformatf("time_wrap: %0d sync_out pulses, correction error %0.2f to %0.2f ns",
                   sync_pulses, board.ptp_error_min, board.ptp_error_max));
    if (board.ptp_count < 20) fail("time_wrap: too few PTP frames checked");
    finish_traffic_checks();
  endtask

  // Resets in mid-traffic

  // Offer a round of bench frames on every port, at most 20 us long
  function automatic void offer_round(int round);
    for (int i = 0; i < 5; i++)
      for (int p = 0; p < 4; p++) begin
        bit [15:0] frame_id = 16'h8000 + 16'(p ^ 2) + ((i % 3 == 2) ? 16'h4 : 16'h0);
        if (i == 3) offer_bench(make_frame(p, 64, OTHER_TYPE, 16'h0101, 12));
        else offer_bench(make_frame(p, 64 + 15 * ((i + round + p) % 5), BENCH_TYPE, frame_id, 12));
      end
  endfunction

  // Wait until the PHYs are part way into their frames
  task automatic wait_frames_sent(int count);
    int start = phy0.frames_sent;
    while (phy0.frames_sent < start + count) @(posedge ref_clk);
    repeat (80) @(posedge ref_clk);
  endtask

  // Read a datapath register at once after a reset, which reads 0 while not ready
  task automatic read_after_reset(int address, bit [31:0] expected);
    bit [31:0] value;
    bit [7:0] status;
    spi.transfer(1'b1, 15'(address), 32'h0, value, status);
    if (status[1] && value != expected)
      fail($sformatf("first read after the reset: %04h reads %08h, expected %08h", address, value,
                     expected));
    if (!status[1] && value != 0)
      fail($sformatf("first read after the reset: %04h reads %08h while not ready", address,
                     value));
  endtask

  // Discard a stored frame at ports 1 and 2 while port 3 cuts through from the same buffer. An
  // egress whose MAC is down takes a word every cycle, and port 3 must still get its words in
  // turn, because its transmitter runs only about 30 bytes behind the receiver.
  task automatic check_readers_in_turn();
    frame stored = make_frame(0, 1500, OTHER_TYPE, 16'h0101);
    frame through = make_frame(0, 300, BENCH_TYPE, 16'h8003);
    bit [31:0] underruns;
    note("resets: MACs 1 and 2 discard a stored frame while port 3 cuts through");
    reg_read(REG_COUNTERS + 8 * 3 + TX_UNDERRUN, underruns);
    reg_write(REG_DEFAULT_FWD + 0, 32'h0000_0006);
    offer_bench(stored);
    offer_bench(through);
    @(posedge tx_en[3]);
    board.open_window(4'b0110);
    reg_write(REG_CTRL, 32'h60);
    #(400.0);
    tx_forbidden[1] = 1;
    tx_forbidden[2] = 1;
    reg_wait(REG_STATUS, 32'h0, 32'h60);
    #(3000.0);
    tx_forbidden[1] = 0;
    tx_forbidden[2] = 0;
    reg_write(REG_CTRL, 32'h0);
    reg_wait(REG_STATUS, 32'hF1, 32'hFF);
    board.close_window();
    wait_traffic();
    reg_expect(REG_COUNTERS + 8 * 3 + TX_UNDERRUN, underruns);
    reg_write(REG_DEFAULT_FWD + 0, 32'h0000_0014);
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit [31:0] unused;
    bit [7:0] status;

    start_run();
    load_bench_setup();
    offer_round(0);
    wait_traffic();

    // Core datapath
    note("resets: core datapath");
    offer_round(1);
    wait_frames_sent(2);
    reg_write(REG_FWD + 'h30, 32'h1111_2222);
    load_time(64'h0000_0005_0000_0000);
    time_known = 0;
    board.open_window();
    dp_known = 0;
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_CTRL, 32'h1);
    reg_wait(REG_STATUS, 32'h0, 32'h1);
    dp_known = 1;
    dp_expected = 0;
    reg_write(REG_FWD + 'h30, 32'hDEAD_BEEF);
    reg_expect(REG_FWD + 'h20, 0);
    reg_expect(REG_TIME_NS_LO, 0);
    reg_expect(REG_CTX + 16 * BENCH_CONTEXT, 0);
    reg_expect(REG_STATUS, 32'h0, 32'h1);
    dp_known = 0;
    reg_write(REG_CTRL, 32'h0);
    read_after_reset(REG_FWD + 'h21, 32'h0003_0112);
    wait_ready();
    board.close_window();
    reg_expect(REG_FWD + 'h30, 32'h1111_2222);
    reg_expect(REG_CTX + 16 * BENCH_CONTEXT + 1, bench_plane[63:32]);
    reg_read(REG_TIME_NS_LO, value);
    reg_expect(REG_TIME_NS_HI, 0);
    if (value > 100_000) fail($sformatf("time base %0d ns soon after a datapath reset", value));
    wait_traffic();
    offer_round(2);
    wait_traffic();

    // Each MAC
    for (int n = 0; n < 4; n++) begin
      note($sformatf("resets: MAC %0d", n));
      offer_round(3 + n);
      wait_frames_sent(2);
      board.open_window(4'b1 << n);
      reg_write(REG_CTRL, 32'h10 << n);
      #(400.0);
      tx_forbidden[n] = 1;
      reg_wait(REG_STATUS, 32'h0, 32'h10 << n);
      reg_expect(REG_STATUS, 32'hF1 & ~(32'h10 << n), 32'hFF);
      #(3000.0);
      tx_forbidden[n] = 0;
      reg_write(REG_CTRL, 32'h0);
      reg_wait(REG_STATUS, 32'hF1, 32'hFF);
      board.close_window();
      wait_traffic();
      offer_round(8 + n);
      wait_traffic();
    end

    check_readers_in_turn();

    // SPI by chip select: a write cut short must not land
    note("resets: SPI by chip select");
    reg_write(REG_DEFAULT_FWD + 3, 32'h10 | (32'h1 << 1));
    offer_round(12);
    wait_frames_sent(1);
    spi.transfer(1'b0, 15'(REG_DEFAULT_FWD + 3), 32'h0000_0001, unused, status, 40);
    spi.transfer(1'b1, 15'(REG_DEFAULT_FWD + 3), 32'h0, value, status);
    if (value != 32'h12) fail($sformatf("DEFAULT_FWD3 reads %08h after a cut transfer", value));
    spi.transfer(1'b0, 15'(REG_SYNC_OUT_PERIOD), 32'h0000_0001, unused, status, 5);
    reg_write(REG_DROOP_THRESH, 32'h123);
    reg_expect(REG_DROOP_THRESH, 32'h123);
    reg_expect(REG_SYNC_OUT_PERIOD, 0);
    wait_traffic();

    // Chip reset in mid-traffic, then the first transfer at once
    note("resets: chip");
    offer_round(13);
    wait_frames_sent(2);
    board.open_window();
    pins_valid = 0;
    rst_n = 1'b0;
    #(300.0);
    pins_valid = 1;
    for (int p = 0; p < 4; p++)
      if (tx_en[p] !== 1'b0) fail($sformatf("port %0d: tx_en is %b in reset", p, tx_en[p]));
    rst_n = 1'b1;
    write_state = 0;
    read_state = 0;
    dp_known = 0;
    spi.transfer(1'b0, 15'(REG_IRQ_ENABLE), 32'h0000_0015, unused, status);
    reg_expect(REG_IRQ_ENABLE, 32'h15);
    reg_write(REG_IRQ_ENABLE, 0);
    reg_expect(REG_DEFAULT_FWD + 0, 0);
    reg_expect(REG_DROOP_THRESH, 0);
    reg_expect(REG_CTRL, 0);
    for (int k = TX_FRAMES; k <= CUT_THROUGH; k++) reg_expect(REG_COUNTERS + 8 * 2 + k, 0);
    wait_ready();
    while (frames_waiting() > 0) #(1000.0);
    #(20_000.0);
    board.close_window();
    board.finish();

    // Configure again and check clean traffic
    foreach (expected_count[p, k]) expected_count[p][k] = 0;
    for (int q = 0; q < 4; q++) begin
      board.received[q] = 0;
      board.early_starts[q] = 0;
      board.late_starts[q] = 0;
    end
    mirror = new();
    load_bench_setup();
    offer_round(14);
    wait_traffic();
    board.finish();
    note($sformatf("%0d of %0d frames delivered intact, %0d excused, %0d cut by a reset",
                   board.delivered, board.offered, board.excused, board.cut_by_reset));
  endtask

  // Corners: the whole low register block, SPI transfers that run on, droop samples closer
  // than their window, a starved transmitter, short PTP event frames and the pins in test mode

  // Reset value and writable bits of an address below the counters. Returns 0 for
  // registers that the sweep leaves alone, because a write there resets or loads something.
  function automatic bit register_layout(int address, output bit [31:0] reset_value,
                                         output bit [31:0] writable);
    reset_value = 0;
    writable = 0;
    case (address)
      REG_CTRL, REG_TIME_NS_LO, REG_TIME_NS_HI, REG_TIME_FRAC, REG_TIME_CMD: return 0;
      REG_ID:              reset_value = CHIP_ID;
      REG_STATUS:          reset_value = 32'hF1;
      REG_IRQ_ENABLE:      writable = 32'h1F;
      REG_TIME_SET_NS_LO, REG_TIME_SET_NS_HI, REG_TIME_SET_FRAC, REG_SYNC_OUT_PERIOD:
        writable = '1;
      REG_INCR_NS: begin
        reset_value = 6;
        writable = 32'hFF;
      end
      REG_INCR_FRAC: begin
        reset_value = 32'hAAAA_AAAB;
        writable = '1;
      end
      REG_DROOP_CTRL:      writable = 32'h1;
      REG_DROOP_PERIOD: begin
        reset_value = 1000;
        writable = 32'hFFFF;
      end
      REG_DROOP_THRESH:    writable = 32'hFFF;
      REG_DROOP_MIN:       reset_value = 32'hFFF;
      default:
        if (address >= REG_DEFAULT_FWD && address < REG_DEFAULT_FWD + 4) writable = '1;
    endcase
    return 1;
  endfunction

  task automatic check_register_map();
    bit [31:0] reset_value;
    bit [31:0] writable;
    note("corners: every address below the counters");
    reg_expect(REG_CTRL, 0);
    for (int address = 0; address < REG_COUNTERS; address++) begin
      if (!register_layout(address, reset_value, writable)) continue;
      if (writable != 0) reg_expect(address, reset_value);
      reg_write(address, '1);
      reg_expect(address, (reset_value & ~writable) | writable);
      if (writable != 0) reg_write(address, reset_value);
    end
    reg_expect(REG_IRQ_STATUS, 0);

    // Holes in the counter and classifier blocks
    for (int p = 0; p < 4; p++) begin
      reg_write(REG_COUNTERS + 8 * p + 7, '1);
      reg_expect(REG_COUNTERS + 8 * p + 7, 0);
    end
    for (int e = 0; e < 16; e++) begin
      reg_write(REG_CLS + 4 * e + 3, '1);
      reg_expect(REG_CLS + 4 * e + 3, 0);
    end
    for (int e = 0; e < 16; e++) reg_expect(REG_CLS + 4 * e + 2, 0);
  endtask

  // A host may give SPI_SCK edges after the 56th. The write still lands after edge 55.
  task automatic check_long_transfers();
    bit [31:0] value;
    bit [31:0] unused;
    bit [7:0] status;
    note("corners: transfers with extra SPI_SCK edges");
    spi.transfer(1'b0, 15'(REG_DEFAULT_FWD + 1), 32'h1234_5678, unused, status, 60);
    check_status(status, REG_DEFAULT_FWD + 1);
    write_state = 1;
    spi.transfer(1'b1, 15'(REG_DEFAULT_FWD + 1), 32'h0, value, status, 64);
    check_status(status, REG_DEFAULT_FWD + 1);
    read_state = 1;
    if (value != 32'h1234_5678)
      fail($sformatf("DEFAULT_FWD1 reads %08h in a transfer of 64 edges, expected 12345678",
                     value));
    reg_expect(REG_DEFAULT_FWD + 1, 32'h1234_5678);
    reg_write(REG_DEFAULT_FWD + 1, 0);
  endtask

  // Ask for a sample every 10 cycles, far less than the monitor's 64-cycle window
  task automatic check_fast_droop();
    note("corners: droop period shorter than a sample");
    set_irq_enable(5'b00010);
    reg_write(REG_DROOP_PERIOD, 10);
    reg_write(REG_DROOP_THRESH, 1600);
    reg_write(REG_DROOP_CTRL, 1);
    #(3000.0);
    reg_expect(REG_DROOP_LAST, 1800);
    reg_expect(REG_DROOP_MIN, 1800);
    expect_irq(5'b00000);
    droop_supply_pkg::supply_mv = 1000;
    #(3000.0);
    reg_expect(REG_DROOP_LAST, 1500);
    reg_expect(REG_DROOP_MIN, 1500);
    expect_irq(5'b00010);
    droop_supply_pkg::supply_mv = 1200;
    #(3000.0);
    reg_expect(REG_DROOP_LAST, 1800);
    reg_expect(REG_DROOP_MIN, 1500);
    reg_write(REG_DROOP_CTRL, 0);
    clear_irq(5'b00010);
    expect_irq(5'b00000);
    reg_write(REG_DROOP_MIN, 0);
    reg_write(REG_DROOP_PERIOD, 1000);
    reg_write(REG_DROOP_THRESH, 0);
    set_irq_enable(5'h1F);
  endtask

  // Stop CORE_CLK for 6 us while port 2 sends a stored frame. The transmit FIFO runs dry,
  // so the frame must end early with an inverted FCS, and the frame queued behind it must
  // leave whole once the rest of the starved frame has been discarded.
  task automatic check_underrun();
    frame starved = make_frame(0, 400, BENCH_TYPE, 16'h8006);
    frame behind = make_frame(1, 120, BENCH_TYPE, 16'h8006);
    note("corners: transmitter starved by a stopped core clock");
    load_bench_setup();
    starved.starve = 1;
    offer_bench(starved);
    #(10_000.0);
    offer_bench(behind);
    @(posedge tx_en[2]);
    #(2000.0);
    core_clock_held = 1;
    #(6000.0);
    core_clock_held = 0;
    expected_count[2][TX_UNDERRUN]++;
    wait_traffic();
    if (board.starved != 1)
      fail($sformatf("%0d starved frames seen at port 2, expected 1", board.starved));
  endtask

  // PTP event frames whose data ends before the correction field hold nothing to correct,
  // so they must leave unchanged, as bad frames because they are short
  task automatic check_short_ptp();
    note("corners: PTP event frames that end before their correction field");
    for (int p = 0; p < 4; p++) begin
      bit with_tag = p % 2;
      frame f = make_frame(p, (with_tag ? 28 : 24) + 2 * (p / 2), PTP_TYPE, 16'h0002, 12,
                           with_tag);
      expect_bench(f);
      f.ptp = 0;
      offer(f);
    end
    wait_traffic();
  endtask

  // Every output is low in capture mode. In shift mode txd[0] carries the scan chains.
  task automatic check_outputs_low(string mode, bit with_scan);
    for (int p = 0; p < 4; p++)
      if (tx_en[p] !== 1'b0 || txd[p][1] !== 1'b0 || (with_scan && txd[p][0] !== 1'b0))
        fail($sformatf("%s: port %0d has tx_en %b and txd %b", mode, p, tx_en[p], txd[p]));
    if (sync_out !== 1'b0 || spi_miso !== 1'b0 || irq_n !== 1'b0)
      fail($sformatf("%s: sync_out %b, spi_miso %b, irq_n %b", mode, sync_out, spi_miso, irq_n));
  endtask

  task automatic check_test_mode();
    note("corners: pins in test mode");
    pins_valid = 0;
    irq_known = 0;
    rst_n = 1'b0;
    #(100.0);
    test_mode = 1'b1;
    #(100.0);
    check_outputs_low("capture mode in reset", 1);
    rst_n = 1'b1;
    for (int i = 0; i < 20; i++) begin
      #(97.0);
      check_outputs_low("capture mode", 1);
    end
    scan_en = 1'b1;
    for (int i = 0; i < 20; i++) begin
      #(97.0);
      check_outputs_low("shift mode", 0);
    end
    scan_en = 1'b0;
    rst_n = 1'b0;
    #(100.0);
    test_mode = 1'b0;
  endtask

  // Enter and leave capture mode with rst_n high, so that the registers keep what they took.
  // The SPI shifter then runs on CORE_CLK and sends one write of 0 to ID, which is ignored,
  // so the next status byte is not judged.
  task automatic enter_capture_mode();
    pins_valid = 0;
    irq_known = 0;
    test_mode = 1'b1;
    repeat (100) @(posedge core_clk);
  endtask

  task automatic leave_capture_mode();
    repeat (100) @(posedge core_clk);
    test_mode = 1'b0;
    #(100.0);
    pins_valid = 1;
    irq_known = 1;
    write_state = 0;
    read_state = 0;
  endtask

  // Hold sync_in high across one CORE_CLK edge of the given direction only
  task automatic pulse_sync_in_around(bit rising);
    realtime quarter = core_period / 4.0;
    if (rising) @(negedge core_clk);
    else @(posedge core_clk);
    #(quarter);
    sync_in = 1'b1;
    if (rising) @(posedge core_clk);
    else @(negedge core_clk);
    #(quarter);
    sync_in = 1'b0;
  endtask

  // In capture mode the REF_CLK registers take their inputs on the rising CORE_CLK edge, like
  // every other register. A sync_in pulse across a falling edge alone must be missed, and one
  // across a rising edge alone must be captured.
  task automatic check_capture_edge();
    bit [31:0] captured;
    note("corners: sync_in in capture mode, across a falling and then a rising CORE_CLK edge");
    enter_capture_mode();
    pulse_sync_in_around(0);
    leave_capture_mode();
    expect_irq(5'b00000);
    reg_expect(REG_SYNC_IN_NS_LO, 0);

    enter_capture_mode();
    pulse_sync_in_around(1);
    leave_capture_mode();
    expect_irq(5'b00001);
    reg_read(REG_SYNC_IN_NS_LO, captured);
    if (captured == 0) fail("SYNC_IN_NS_LO still 0 after sync_in was captured in test mode");
    clear_irq(5'b00001);
    expect_irq(5'b00000);
  endtask

  task automatic test_corners();
    start_run();
    check_register_map();
    check_long_transfers();
    check_fast_droop();
    check_underrun();
    check_short_ptp();
    finish_traffic_checks();
    clear_irq(5'h1F);
    check_test_mode();

    // Back in the field mode after a chip reset
    note("corners: field mode after test mode");
    start_run();
    reg_write(REG_DEFAULT_FWD + 2, 32'h0000_0019);
    reg_expect(REG_DEFAULT_FWD + 2, 32'h0000_0019);
    reg_expect(REG_IRQ_STATUS, 0);
    check_capture_edge();
  endtask

  initial begin
    string test = "workload";
    void'($value$plusargs("test=%s", test));
    $timeformat(-9, 1, " ns", 12);
    #(1.0);
    note($sformatf("test %s, core clock %0.3f ns", test, core_period));
    case (test)
      "workload":    test_workload();
      "ptp":         test_ptp();
      "errors":      test_errors();
      "lookup":      test_lookup();
      "buffer_full": test_buffer_full();
      "spi":         test_spi();
      "resets":      test_resets();
      "retarget":    test_retarget();
      "time_wrap":   test_time_wrap();
      "mixed":       test_mixed();
      "array":       test_array();
      "corners":     test_corners();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    board.finish();
    note($sformatf("test %s done, %0d errors", test, errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
