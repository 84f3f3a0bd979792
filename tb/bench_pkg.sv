// Beguinet-IEC bench package

`timescale 1ns/1ps

package bench_pkg;

  // Register map
  localparam int REG_ID              = 'h0000;
  localparam int REG_CTRL            = 'h0001;
  localparam int REG_STATUS          = 'h0002;
  localparam int REG_IRQ_STATUS      = 'h0003;
  localparam int REG_IRQ_ENABLE      = 'h0004;
  localparam int REG_DEFAULT_FWD     = 'h0008;
  localparam int REG_TIME_NS_LO      = 'h0010;
  localparam int REG_TIME_NS_HI      = 'h0011;
  localparam int REG_TIME_FRAC       = 'h0012;
  localparam int REG_TIME_SET_NS_LO  = 'h0013;
  localparam int REG_TIME_SET_NS_HI  = 'h0014;
  localparam int REG_TIME_SET_FRAC   = 'h0015;
  localparam int REG_TIME_CMD        = 'h0016;
  localparam int REG_INCR_NS         = 'h0017;
  localparam int REG_INCR_FRAC       = 'h0018;
  localparam int REG_SYNC_IN_NS_LO   = 'h0019;
  localparam int REG_SYNC_IN_NS_HI   = 'h001A;
  localparam int REG_SYNC_OUT_PERIOD = 'h001B;
  localparam int REG_DROOP_CTRL      = 'h0020;
  localparam int REG_DROOP_PERIOD    = 'h0021;
  localparam int REG_DROOP_THRESH    = 'h0022;
  localparam int REG_DROOP_LAST      = 'h0023;
  localparam int REG_DROOP_MIN       = 'h0024;
  localparam int REG_COUNTERS        = 'h0040;
  localparam int REG_CLS             = 'h0100;
  localparam int REG_FWD             = 'h1000;
  localparam int REG_CTX             = 'h2000;

  // Counter index within a port
  localparam int RX_FRAMES   = 0;
  localparam int RX_BAD      = 1;
  localparam int RX_DROP     = 2;
  localparam int TX_FRAMES   = 3;
  localparam int TX_DROP     = 4;
  localparam int TX_UNDERRUN = 5;
  localparam int CUT_THROUGH = 6;

  // Interrupt bits
  localparam int IRQ_SYNC_IN  = 0;
  localparam int IRQ_DROOP    = 1;
  localparam int IRQ_RX_DROP  = 2;
  localparam int IRQ_TX_DROP  = 3;
  localparam int IRQ_UNDERRUN = 4;

  localparam bit [31:0] CHIP_ID = 32'hBE61_0801;
  localparam int CUT_THROUGH_LIMIT = 40;
  localparam int TX_GAP_CYCLES = 48;

  int errors = 0;
  real core_period = 6.667;

  // Time base increment after reset, in ns per core cycle
  real incr_ns = 6.0 + 2863311531.0 / 4294967296.0;

  function automatic void fail(string text);
    errors++;
    $display("[%0t] ERROR %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[%0t] %s", $realtime, text);
  endfunction

  // Ethernet CRC over the first count bytes, as sent in the FCS
  function automatic bit [31:0] crc32(input byte unsigned data[$], input int count);
    bit [31:0] crc = '1;
    for (int i = 0; i < count; i++) begin
      crc ^= 32'(data[i]);
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // Append a correct FCS
  function automatic void append_fcs(ref byte unsigned data[$]);
    bit [31:0] fcs = crc32(data, data.size());
    for (int i = 0; i < 4; i++) data.push_back(fcs[8*i +: 8]);
  endfunction

  // Read the FCS bytes at the end of a frame
  function automatic bit [31:0] fcs_of(input byte unsigned data[$]);
    int n = data.size();
    return {data[n-1], data[n-2], data[n-3], data[n-4]};
  endfunction

  `include "frame.svh"
  `include "register_mirror.svh"
  `include "case_file.svh"
  `include "scoreboard.svh"

  // Frames waiting at each ingress PHY
  frame send_queue[4][$];
  bit [3:0] sender_busy = '0;

  scoreboard board = new();
  register_mirror mirror = new();

  // Ports where tx_en must stay low for now
  bit [3:0] tx_forbidden = '0;

  // Last sampling edge with tx_en high, by port
  realtime last_tx_at[4] = '{default: 0.0};

  // Output pins are judged only once the chip reset has acted
  bit pins_valid = 0;

endpackage
