// RMII MAC port

module mac_port (
  input  logic        ref_clk,
  input  logic        clk,
  input  logic        chip_rst_n,
  input  logic        test_mode,
  input  logic        mac_rst,
  input  logic        core_rst,
  input  logic        core_rst_n,
  output logic        core_rst_ack,
  output logic        mac_ready,
  input  logic [7:0]  ref_time,
  input  logic [1:0]  rmii_rxd,
  input  logic        rmii_crs_dv,
  input  logic        rmii_rx_er,
  output logic [1:0]  rmii_txd,
  output logic        rmii_tx_en,
  output logic        rx_valid,
  output logic [31:0] rx_data,
  output logic        rx_eof,
  output logic [2:0]  rx_bytes,
  output logic        rx_bad,
  output logic [7:0]  rx_time,
  output logic        rx_abort,
  output logic        rx_sfd,
  input  logic        tx_start,
  input  logic        tx_start_timed,
  input  logic [7:0]  tx_start_time,
  input  logic        tx_valid,
  input  logic [31:0] tx_data,
  input  logic        tx_eof,
  input  logic [2:0]  tx_bytes,
  input  logic        tx_bad,
  output logic        tx_ready,
  output logic        tx_sfd,
  output logic        tx_underrun
);

  localparam int WORD_BITS = 37;
  localparam int RX_WORD_BITS = WORD_BITS + 8;
  localparam int START_DEPTH = 4;
  localparam int EVENTS = 3;

  logic                        mac_rst_ref;
  logic                        core_rst_ref;
  logic                        mac_reset_n;
  logic                        ref_rst_n;
  logic                        ref_up_q;
  logic                        ack_q;
  logic [2:0]                  start_gray_ref;
  logic [1:0]                  start_index;

  logic                        rx_word_valid;
  logic [31:0]                 rx_word_data;
  logic                        rx_word_eof;
  logic [2:0]                  rx_word_bytes;
  logic                        rx_word_bad;
  logic [7:0]                  rx_word_time;
  logic                        tx_word_valid;
  logic                        tx_word_take;
  logic [WORD_BITS-1:0]        tx_word;
  logic [EVENTS-1:0]           event_toggle;

  logic                        ctl_rst_n;
  logic                        released;
  logic                        link_clear;
  logic                        link_stop;
  logic                        mac_ready_q;
  logic                        rx_fifo_valid;
  logic                        rx_take;
  logic [RX_WORD_BITS-1:0]     rx_word;
  logic                        rx_valid_q;
  logic [RX_WORD_BITS-1:0]     rx_word_q;
  logic                        in_frame_q;
  logic                        rx_abort_q;
  logic                        tx_fifo_ready;
  logic [2:0]                  start_bin_q;
  logic [2:0]                  start_bin_next;
  logic [2:0]                  start_gray_q;
  logic [START_DEPTH-1:0][8:0] start_queue_q;
  logic [EVENTS-1:0]           event_sync;
  logic [EVENTS-1:0]           event_prev_q;
  logic [EVENTS-1:0]           event_pulse_q;

  // Bring the soft resets into REF_CLK
  sync_2ff u_sync_mac_rst (
    .clk  (ref_clk),
    .rst_n(chip_rst_n),
    .d    (mac_rst),
    .q    (mac_rst_ref)
  );

  sync_2ff u_sync_core_rst (
    .clk  (ref_clk),
    .rst_n(chip_rst_n),
    .d    (core_rst),
    .q    (core_rst_ref)
  );

  // Take the MAC reset from the pin alone in test mode
  assign mac_reset_n = chip_rst_n && (test_mode || !mac_rst_ref);

  reset_sync u_ref_reset_sync (
    .clk      (ref_clk),
    .rst_n    (mac_reset_n),
    .test_mode(test_mode),
    .rst_n_out(ref_rst_n)
  );

  // Report release and the core reset acknowledge
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      ref_up_q <= 1'b0;
      ack_q    <= 1'b0;
    end else begin
      ref_up_q <= 1'b1;
      ack_q    <= core_rst_ref;
    end
  end

  // Receive
  mac_rx u_rx (
    .clk        (ref_clk),
    .rst_n      (ref_rst_n),
    .clear      (core_rst_ref),
    .rmii_rxd   (rmii_rxd),
    .rmii_crs_dv(rmii_crs_dv),
    .rmii_rx_er (rmii_rx_er),
    .ref_time   (ref_time),
    .word_valid (rx_word_valid),
    .word_data  (rx_word_data),
    .word_eof   (rx_word_eof),
    .word_bytes (rx_word_bytes),
    .word_bad   (rx_word_bad),
    .word_time  (rx_word_time),
    .sfd_toggle (event_toggle[0])
  );

  // The core side takes every word on the cycle it appears, and words come
  // only every 16 REF_CLK cycles. The receive FIFO cannot fill, and its ready
  // output is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(.WIDTH(RX_WORD_BITS)) u_rx_fifo (
    .wr_clk  (ref_clk),
    .wr_rst_n(ref_rst_n),
    .wr_clear(core_rst_ref),
    .wr_valid(rx_word_valid),
    .wr_data ({rx_word_time, rx_word_data, rx_word_eof, rx_word_bytes, rx_word_bad}),
    .wr_ready(),
    .rd_clk  (clk),
    .rd_rst_n(ctl_rst_n),
    .rd_clear(link_clear),
    .rd_take (rx_take),
    .rd_valid(rx_fifo_valid),
    .rd_data (rx_word)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Transmit
  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_start
    sync_2ff u_sync_start (
      .clk  (ref_clk),
      .rst_n(ref_rst_n),
      .d    (start_gray_q[bit_index]),
      .q    (start_gray_ref[bit_index])
    );
  end

  cdc_fifo #(.WIDTH(WORD_BITS)) u_tx_fifo (
    .wr_clk  (clk),
    .wr_rst_n(ctl_rst_n),
    .wr_clear(link_clear),
    .wr_valid(tx_valid && !link_stop),
    .wr_data ({tx_data, tx_eof, tx_bytes, tx_bad}),
    .wr_ready(tx_fifo_ready),
    .rd_clk  (ref_clk),
    .rd_rst_n(ref_rst_n),
    .rd_clear(core_rst_ref),
    .rd_take (tx_word_take),
    .rd_valid(tx_word_valid),
    .rd_data (tx_word)
  );

  mac_tx u_tx (
    .clk            (ref_clk),
    .rst_n          (ref_rst_n),
    .clear          (core_rst_ref),
    .start_gray     (start_gray_ref),
    .start_timed    (start_queue_q[start_index][8]),
    .start_time     (start_queue_q[start_index][7:0]),
    .ref_time       (ref_time),
    .start_index    (start_index),
    .word_valid     (tx_word_valid),
    .word_data      (tx_word[36:5]),
    .word_eof       (tx_word[4]),
    .word_bytes     (tx_word[3:1]),
    .word_bad       (tx_word[0]),
    .word_take      (tx_word_take),
    .rmii_txd       (rmii_txd),
    .rmii_tx_en     (rmii_tx_en),
    .sfd_toggle     (event_toggle[1]),
    .underrun_toggle(event_toggle[2])
  );

  // Reset the core side from the pin
  reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n    (chip_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ctl_rst_n)
  );

  sync_2ff u_sync_ready (
    .clk  (clk),
    .rst_n(ctl_rst_n),
    .d    (ref_up_q),
    .q    (released)
  );

  sync_2ff u_sync_ack (
    .clk  (clk),
    .rst_n(ctl_rst_n),
    .d    (ack_q),
    .q    (core_rst_ack)
  );

  // Clear the core ends only while the REF ends are known to be cleared, so
  // that neither side ever reads a pointer the other has not reset yet.
  assign link_clear = !released || core_rst_ack;
  assign link_stop  = link_clear || mac_rst || core_rst || !core_rst_n;

  always_ff @(posedge clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      mac_ready_q <= 1'b0;
    end else begin
      mac_ready_q <= !link_clear && !mac_rst;
    end
  end

  // Present received words
  assign rx_take = rx_fifo_valid && !link_stop;

  always_ff @(posedge clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      rx_valid_q <= 1'b0;
      in_frame_q <= 1'b0;
      rx_abort_q <= 1'b0;
    end else begin
      rx_valid_q <= rx_take;
      rx_abort_q <= link_stop && in_frame_q;
      if (link_stop) begin
        in_frame_q <= 1'b0;
      end else if (rx_take) begin
        in_frame_q <= !rx_word[4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rx_take) begin
      rx_word_q <= rx_word;
    end
  end

  // Count start events in Gray code
  assign start_bin_next = start_bin_q + 1'b1;

  always_ff @(posedge clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      start_bin_q  <= '0;
      start_gray_q <= '0;
    end else if (link_clear) begin
      start_bin_q  <= '0;
      start_gray_q <= '0;
    end else if (tx_start && !link_stop) begin
      start_bin_q  <= start_bin_next;
      start_gray_q <= start_bin_next ^ (start_bin_next >> 1);
    end
  end

  // Queue each start's time for the transmitter. An entry is read in REF_CLK
  // only after the Gray count that covers it has crossed, so it is stable.
  always_ff @(posedge clk) begin
    if (tx_start && !link_stop) begin
      start_queue_q[start_bin_q[1:0]] <= {tx_start_timed, tx_start_time};
    end
  end

  // Turn the event toggles into pulses
  for (genvar event_index = 0; event_index < EVENTS; event_index++) begin : g_event
    sync_2ff u_sync_event (
      .clk  (clk),
      .rst_n(ctl_rst_n),
      .d    (event_toggle[event_index]),
      .q    (event_sync[event_index])
    );
  end

  always_ff @(posedge clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      event_prev_q  <= '0;
      event_pulse_q <= '0;
    end else begin
      event_prev_q  <= event_sync;
      event_pulse_q <= (event_sync ^ event_prev_q) & {EVENTS{!link_stop}};
    end
  end

  // Drive the outputs
  assign mac_ready   = mac_ready_q;
  assign rx_valid    = rx_valid_q;
  assign rx_data     = rx_word_q[36:5];
  assign rx_eof      = rx_word_q[4];
  assign rx_bytes    = rx_word_q[3:1];
  assign rx_bad      = rx_word_q[0];
  assign rx_time     = rx_word_q[44:37];
  assign rx_abort    = rx_abort_q;
  assign rx_sfd      = event_pulse_q[0];
  assign tx_sfd      = event_pulse_q[1];
  assign tx_underrun = event_pulse_q[2];
  assign tx_ready    = tx_fifo_ready && !link_stop;

endmodule
