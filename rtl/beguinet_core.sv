// Beguinet-IEC core

module beguinet_core
#(
  parameter int ARRAY_CELLS = 8
) (
  input  logic            core_clk,
  input  logic            ref_clk,
  input  logic            spi_sck,
  input  logic            rst_n,
  input  logic            test_mode,

  input  logic [3:0][1:0] rmii_rxd,
  input  logic [3:0]      rmii_crs_dv,
  input  logic [3:0]      rmii_rx_er,
  output logic [3:0][1:0] rmii_txd,
  output logic [3:0]      rmii_tx_en,

  input  logic            sync_in,
  output logic            sync_out,

  input  logic            spi_cs_n,
  input  logic            spi_mosi,
  output logic            spi_miso,
  output logic            irq,

  output logic [3:0]      scan_out
);

  // Resets
  logic             bank_rst_n;
  logic             ref_rst_n;
  logic [7:0]       ref_time_q;
  logic             dp_hold_q;
  logic             dp_rst_in_n;
  logic             dp_rst_n;

  // Register bank
  logic             req_valid;
  logic             req_write;
  logic [14:0]      req_addr;
  logic [31:0]      req_wdata;
  logic             rsp_valid;
  logic [31:0]      rsp_rdata;
  logic             rsp_ok;
  logic             core_rst_req;
  logic [3:0]       mac_rst_req;
  logic [3:0][31:0] default_fwd;
  logic             cls_wr;
  logic [5:0]       cls_addr;
  logic [31:0]      cls_wdata;
  logic [31:0]      cls_rdata;
  logic             fwd_req;
  logic             fwd_wr;
  logic [7:0]       fwd_row;
  logic [31:0]      fwd_wdata;
  logic             fwd_ack;
  logic [31:0]      fwd_rdata;
  logic             ctx_req;
  logic             ctx_wr;
  logic [9:0]       ctx_addr;
  logic [31:0]      ctx_wdata;
  logic             ctx_ack;
  logic [31:0]      ctx_rdata;
  logic [7:0]       incr_ns;
  logic [31:0]      incr_frac;
  logic             time_load;
  logic [95:0]      time_set;
  logic [31:0]      sync_out_period;
  logic [95:0]      time_now;
  logic [63:0]      sync_in_ns;
  logic             sync_in_event;

  // Droop monitor
  logic             droop_enable;
  logic [15:0]      droop_period;
  logic [11:0]      droop_thresh;
  logic [11:0]      droop_last;
  logic [11:0]      droop_min;
  logic             droop_min_reset;
  logic             droop_alarm;
  logic             mon_enable;
  logic             mon_start;
  logic [11:0]      mon_count;
  logic             mon_done;

  // MACs
  logic [3:0]       core_rst_ack;
  logic [3:0]       mac_ready;
  logic [3:0]       rx_valid;
  logic [3:0][31:0] rx_data;
  logic [3:0]       rx_eof;
  logic [3:0][2:0]  rx_bytes;
  logic [3:0]       rx_bad;
  logic [3:0]       rx_abort;
  logic [3:0][7:0]  rx_time;
  logic [3:0]       rx_sfd;
  logic [3:0]       tx_start;
  logic [3:0]       tx_start_timed;
  logic [3:0][7:0]  tx_start_time;
  logic [3:0]       tx_valid;
  logic [3:0][31:0] tx_data;
  logic [3:0]       tx_eof;
  logic [3:0][2:0]  tx_bytes;
  logic [3:0]       tx_bad;
  logic [3:0]       tx_ready;
  logic [3:0]       tx_sfd;
  logic [3:0]       tx_underrun;
  logic [3:0][95:0] rx_stamp;
  logic [3:0][95:0] tx_stamp;

  // Lookup and forwarding table
  logic [3:0]       lk_req;
  logic [3:0][15:0] lk_ethertype;
  logic [3:0][15:0] lk_fid;
  logic [3:0]       lk_ack;
  logic             lk_hit;
  logic [5:0]       lk_context;
  logic [31:0]      lk_entry;
  logic             tbl_rd;
  logic [7:0]       tbl_row;
  logic [31:0]      tbl_data;

  // Plane reload and offload array
  logic [3:0]       rl_req;
  logic [3:0][5:0]  rl_context;
  logic [3:0]       rl_done;
  logic             pl_valid;
  logic [1:0]       pl_port;
  logic [1:0]       pl_index;
  logic [127:0]     pl_data;
  logic             pl_clear;
  logic [3:0]       ar_valid;
  logic [3:0][15:0] ar_data;
  logic [3:0]       ar_step;
  logic [3:0][7:0]  ar_index;
  logic [3:0]       ar_ready;
  logic [3:0]       ar_out_valid;
  logic [3:0][15:0] ar_out_data;
  logic [3:0]       ar_idle;

  // Frame buffer write side
  logic [3:0]       fb_open;
  logic [3:0][3:0]  fb_readers;
  logic [3:0]       fb_write;
  logic [3:0][31:0] fb_data;
  logic [3:0]       fb_last;
  logic [3:0][2:0]  fb_bytes;
  logic [3:0]       fb_bad;
  logic [3:0]       fb_room;
  logic [3:0]       fb_final;
  logic [3:0][3:0]  fb_slot;

  // Descriptors
  logic [3:0]       desc_valid;
  logic [3:0][3:0]  desc_mask;
  logic [3:0][3:0]  desc_slot;
  logic [3:0]       desc_cut;
  logic [3:0]       desc_ptp;
  logic [3:0]       desc_tagged;
  logic [3:0][79:0] desc_stamp;
  logic [3:0][7:0]  desc_time;

  // Frame buffer read side
  logic [3:0]       rd_open;
  logic [3:0][1:0]  rd_src;
  logic [3:0][3:0]  rd_slot;
  logic [3:0]       rd_ready;
  logic [3:0]       rd_release;
  logic [3:0][1:0]  rd_release_src;
  logic [3:0][3:0]  rd_release_slot;
  logic [3:0][15:0] slot_done;
  logic [3:0][15:0] slot_bad;
  logic [3:0]       src_valid;
  logic [3:0][1:0]  src_dest;
  logic [3:0][31:0] src_data;
  logic [3:0]       src_last;
  logic [3:0][2:0]  src_bytes;
  logic [3:0]       src_bad;
  logic [3:0]       xb_valid;
  logic [3:0][31:0] xb_data;
  logic [3:0]       xb_last;
  logic [3:0][2:0]  xb_bytes;
  logic [3:0]       xb_bad;

  // Counter events
  logic [3:0]       ev_rx_frame;
  logic [3:0]       ev_rx_bad;
  logic [3:0]       ev_rx_drop;
  logic [3:0]       ev_tx_frame;
  logic [3:0]       ev_tx_drop;
  logic [3:0]       ev_cut_through;

  // Register bank reset
  reset_sync u_bank_rst_sync (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(bank_rst_n)
  );

  // Hold the datapath while CTRL.CORE_RST is set or a MAC still clears its
  // crossing ends. The hold is registered, so the reset is asserted
  // synchronously and released through the datapath reset synchronizer.
  always_ff @(posedge core_clk or negedge bank_rst_n) begin
    if (!bank_rst_n) begin
      dp_hold_q <= 1'b0;
    end else begin
      dp_hold_q <= core_rst_req | (|core_rst_ack);
    end
  end

  assign dp_rst_in_n = rst_n & (test_mode | ~dp_hold_q);

  reset_sync u_dp_rst_sync (
    .clk      (core_clk),
    .rst_n    (dp_rst_in_n),
    .test_mode(test_mode),
    .rst_n_out(dp_rst_n)
  );

  // REF_CLK reset of the time-stamp unit pins
  reset_sync u_ref_rst_sync (
    .clk      (ref_clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(ref_rst_n)
  );

  // Count REF_CLK cycles for the timed starts of every MAC. Only the chip
  // reset clears the count, so that a MAC or datapath reset never moves it.
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      ref_time_q <= '0;
    end else begin
      ref_time_q <= ref_time_q + 8'd1;
    end
  end

  // SPI port and register bank
  spi_slave u_spi (
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .chip_rst_n(rst_n),
    .test_mode (test_mode),
    .clk       (core_clk),
    .rst_n     (bank_rst_n),
    .req_valid (req_valid),
    .req_write (req_write),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .rsp_valid (rsp_valid),
    .rsp_rdata (rsp_rdata),
    .rsp_ok    (rsp_ok),
    .dp_ready  (dp_rst_n)
  );

  reg_bank #(
    .ARRAY_CELLS(ARRAY_CELLS)
  ) u_regs (
    .clk            (core_clk),
    .rst_n          (bank_rst_n),
    .dp_ready       (dp_rst_n),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .rsp_valid      (rsp_valid),
    .rsp_rdata      (rsp_rdata),
    .rsp_ok         (rsp_ok),
    .core_rst_req   (core_rst_req),
    .mac_rst_req    (mac_rst_req),
    .mac_ready      (mac_ready),
    .default_fwd    (default_fwd),
    .cls_wr         (cls_wr),
    .cls_addr       (cls_addr),
    .cls_wdata      (cls_wdata),
    .cls_rdata      (cls_rdata),
    .fwd_req        (fwd_req),
    .fwd_wr         (fwd_wr),
    .fwd_row        (fwd_row),
    .fwd_wdata      (fwd_wdata),
    .fwd_ack        (fwd_ack),
    .fwd_rdata      (fwd_rdata),
    .ctx_req        (ctx_req),
    .ctx_wr         (ctx_wr),
    .ctx_addr       (ctx_addr),
    .ctx_wdata      (ctx_wdata),
    .ctx_ack        (ctx_ack),
    .ctx_rdata      (ctx_rdata),
    .incr_ns        (incr_ns),
    .incr_frac      (incr_frac),
    .time_load      (time_load),
    .time_set       (time_set),
    .sync_out_period(sync_out_period),
    .time_now       (time_now),
    .sync_in_ns     (sync_in_ns),
    .sync_in_event  (sync_in_event),
    .droop_enable   (droop_enable),
    .droop_period   (droop_period),
    .droop_thresh   (droop_thresh),
    .droop_last     (droop_last),
    .droop_min      (droop_min),
    .droop_min_reset(droop_min_reset),
    .droop_alarm    (droop_alarm),
    .ev_rx_frame    (ev_rx_frame),
    .ev_rx_bad      (ev_rx_bad),
    .ev_rx_drop     (ev_rx_drop),
    .ev_tx_frame    (ev_tx_frame),
    .ev_tx_drop     (ev_tx_drop),
    .ev_tx_underrun (tx_underrun),
    .ev_cut_through (ev_cut_through),
    .irq            (irq)
  );

  // Droop monitor and its control
  droop_monitor u_droop_mon (
    .clk   (core_clk),
    .enable(mon_enable),
    .start (mon_start),
    .count (mon_count),
    .done  (mon_done)
  );

  droop_ctl u_droop_ctl (
    .clk       (core_clk),
    .rst_n     (bank_rst_n),
    .test_mode (test_mode),
    .enable    (droop_enable),
    .period    (droop_period),
    .thresh    (droop_thresh),
    .min_reset (droop_min_reset),
    .last      (droop_last),
    .min       (droop_min),
    .alarm     (droop_alarm),
    .mon_enable(mon_enable),
    .mon_start (mon_start),
    .mon_count (mon_count),
    .mon_done  (mon_done)
  );

  // MACs
  mac_port u_mac0 (
    .ref_clk       (ref_clk),
    .clk           (core_clk),
    .chip_rst_n    (rst_n),
    .test_mode     (test_mode),
    .mac_rst       (mac_rst_req[0]),
    .core_rst      (core_rst_req),
    .core_rst_n    (dp_rst_n),
    .core_rst_ack  (core_rst_ack[0]),
    .mac_ready     (mac_ready[0]),
    .ref_time      (ref_time_q),
    .rmii_rxd      (rmii_rxd[0]),
    .rmii_crs_dv   (rmii_crs_dv[0]),
    .rmii_rx_er    (rmii_rx_er[0]),
    .rmii_txd      (rmii_txd[0]),
    .rmii_tx_en    (rmii_tx_en[0]),
    .rx_valid      (rx_valid[0]),
    .rx_data       (rx_data[0]),
    .rx_eof        (rx_eof[0]),
    .rx_bytes      (rx_bytes[0]),
    .rx_bad        (rx_bad[0]),
    .rx_time       (rx_time[0]),
    .rx_abort      (rx_abort[0]),
    .rx_sfd        (rx_sfd[0]),
    .tx_start      (tx_start[0]),
    .tx_start_timed(tx_start_timed[0]),
    .tx_start_time (tx_start_time[0]),
    .tx_valid      (tx_valid[0]),
    .tx_data       (tx_data[0]),
    .tx_eof        (tx_eof[0]),
    .tx_bytes      (tx_bytes[0]),
    .tx_bad        (tx_bad[0]),
    .tx_ready      (tx_ready[0]),
    .tx_sfd        (tx_sfd[0]),
    .tx_underrun   (tx_underrun[0])
  );

  mac_port u_mac1 (
    .ref_clk       (ref_clk),
    .clk           (core_clk),
    .chip_rst_n    (rst_n),
    .test_mode     (test_mode),
    .mac_rst       (mac_rst_req[1]),
    .core_rst      (core_rst_req),
    .core_rst_n    (dp_rst_n),
    .core_rst_ack  (core_rst_ack[1]),
    .mac_ready     (mac_ready[1]),
    .ref_time      (ref_time_q),
    .rmii_rxd      (rmii_rxd[1]),
    .rmii_crs_dv   (rmii_crs_dv[1]),
    .rmii_rx_er    (rmii_rx_er[1]),
    .rmii_txd      (rmii_txd[1]),
    .rmii_tx_en    (rmii_tx_en[1]),
    .rx_valid      (rx_valid[1]),
    .rx_data       (rx_data[1]),
    .rx_eof        (rx_eof[1]),
    .rx_bytes      (rx_bytes[1]),
    .rx_bad        (rx_bad[1]),
    .rx_time       (rx_time[1]),
    .rx_abort      (rx_abort[1]),
    .rx_sfd        (rx_sfd[1]),
    .tx_start      (tx_start[1]),
    .tx_start_timed(tx_start_timed[1]),
    .tx_start_time (tx_start_time[1]),
    .tx_valid      (tx_valid[1]),
    .tx_data       (tx_data[1]),
    .tx_eof        (tx_eof[1]),
    .tx_bytes      (tx_bytes[1]),
    .tx_bad        (tx_bad[1]),
    .tx_ready      (tx_ready[1]),
    .tx_sfd        (tx_sfd[1]),
    .tx_underrun   (tx_underrun[1])
  );

  mac_port u_mac2 (
    .ref_clk       (ref_clk),
    .clk           (core_clk),
    .chip_rst_n    (rst_n),
    .test_mode     (test_mode),
    .mac_rst       (mac_rst_req[2]),
    .core_rst      (core_rst_req),
    .core_rst_n    (dp_rst_n),
    .core_rst_ack  (core_rst_ack[2]),
    .mac_ready     (mac_ready[2]),
    .ref_time      (ref_time_q),
    .rmii_rxd      (rmii_rxd[2]),
    .rmii_crs_dv   (rmii_crs_dv[2]),
    .rmii_rx_er    (rmii_rx_er[2]),
    .rmii_txd      (rmii_txd[2]),
    .rmii_tx_en    (rmii_tx_en[2]),
    .rx_valid      (rx_valid[2]),
    .rx_data       (rx_data[2]),
    .rx_eof        (rx_eof[2]),
    .rx_bytes      (rx_bytes[2]),
    .rx_bad        (rx_bad[2]),
    .rx_time       (rx_time[2]),
    .rx_abort      (rx_abort[2]),
    .rx_sfd        (rx_sfd[2]),
    .tx_start      (tx_start[2]),
    .tx_start_timed(tx_start_timed[2]),
    .tx_start_time (tx_start_time[2]),
    .tx_valid      (tx_valid[2]),
    .tx_data       (tx_data[2]),
    .tx_eof        (tx_eof[2]),
    .tx_bytes      (tx_bytes[2]),
    .tx_bad        (tx_bad[2]),
    .tx_ready      (tx_ready[2]),
    .tx_sfd        (tx_sfd[2]),
    .tx_underrun   (tx_underrun[2])
  );

  mac_port u_mac3 (
    .ref_clk       (ref_clk),
    .clk           (core_clk),
    .chip_rst_n    (rst_n),
    .test_mode     (test_mode),
    .mac_rst       (mac_rst_req[3]),
    .core_rst      (core_rst_req),
    .core_rst_n    (dp_rst_n),
    .core_rst_ack  (core_rst_ack[3]),
    .mac_ready     (mac_ready[3]),
    .ref_time      (ref_time_q),
    .rmii_rxd      (rmii_rxd[3]),
    .rmii_crs_dv   (rmii_crs_dv[3]),
    .rmii_rx_er    (rmii_rx_er[3]),
    .rmii_txd      (rmii_txd[3]),
    .rmii_tx_en    (rmii_tx_en[3]),
    .rx_valid      (rx_valid[3]),
    .rx_data       (rx_data[3]),
    .rx_eof        (rx_eof[3]),
    .rx_bytes      (rx_bytes[3]),
    .rx_bad        (rx_bad[3]),
    .rx_time       (rx_time[3]),
    .rx_abort      (rx_abort[3]),
    .rx_sfd        (rx_sfd[3]),
    .tx_start      (tx_start[3]),
    .tx_start_timed(tx_start_timed[3]),
    .tx_start_time (tx_start_time[3]),
    .tx_valid      (tx_valid[3]),
    .tx_data       (tx_data[3]),
    .tx_eof        (tx_eof[3]),
    .tx_bytes      (tx_bytes[3]),
    .tx_bad        (tx_bad[3]),
    .tx_ready      (tx_ready[3]),
    .tx_sfd        (tx_sfd[3]),
    .tx_underrun   (tx_underrun[3])
  );

  // Time-stamp unit
  tsu u_tsu (
    .clk            (core_clk),
    .rst_n          (dp_rst_n),
    .ref_clk        (ref_clk),
    .ref_rst_n      (ref_rst_n),
    .sync_in        (sync_in),
    .sync_out       (sync_out),
    .rx_sfd         (rx_sfd),
    .tx_sfd         (tx_sfd),
    .rx_stamp       (rx_stamp),
    .tx_stamp       (tx_stamp),
    .incr_ns        (incr_ns),
    .incr_frac      (incr_frac),
    .time_load      (time_load),
    .time_set       (time_set),
    .sync_out_period(sync_out_period),
    .time_now       (time_now),
    .sync_in_ns     (sync_in_ns),
    .sync_in_event  (sync_in_event)
  );

  // Ingress
  ingress #(
    .PORT(0)
  ) u_ingress0 (
    .clk         (core_clk),
    .rst_n       (dp_rst_n),
    .mac_ready   (mac_ready[0]),
    .rx_valid    (rx_valid[0]),
    .rx_data     (rx_data[0]),
    .rx_eof      (rx_eof[0]),
    .rx_bytes    (rx_bytes[0]),
    .rx_bad      (rx_bad[0]),
    .rx_abort    (rx_abort[0]),
    .rx_time     (rx_time[0]),
    .rx_stamp    (rx_stamp[0]),
    .lk_req      (lk_req[0]),
    .lk_ethertype(lk_ethertype[0]),
    .lk_fid      (lk_fid[0]),
    .lk_ack      (lk_ack[0]),
    .lk_hit      (lk_hit),
    .lk_context  (lk_context),
    .lk_entry    (lk_entry),
    .default_fwd (default_fwd[0]),
    .rl_req      (rl_req[0]),
    .rl_context  (rl_context[0]),
    .rl_done     (rl_done[0]),
    .ar_valid    (ar_valid[0]),
    .ar_data     (ar_data[0]),
    .ar_step     (ar_step[0]),
    .ar_index    (ar_index[0]),
    .ar_ready    (ar_ready[0]),
    .ar_out_valid(ar_out_valid[0]),
    .ar_out_data (ar_out_data[0]),
    .ar_idle     (ar_idle[0]),
    .fb_open     (fb_open[0]),
    .fb_readers  (fb_readers[0]),
    .fb_write    (fb_write[0]),
    .fb_data     (fb_data[0]),
    .fb_last     (fb_last[0]),
    .fb_bytes    (fb_bytes[0]),
    .fb_bad      (fb_bad[0]),
    .fb_room     (fb_room[0]),
    .fb_final    (fb_final[0]),
    .fb_slot     (fb_slot[0]),
    .desc_valid  (desc_valid[0]),
    .desc_mask   (desc_mask[0]),
    .desc_slot   (desc_slot[0]),
    .desc_cut    (desc_cut[0]),
    .desc_ptp    (desc_ptp[0]),
    .desc_tagged (desc_tagged[0]),
    .desc_stamp  (desc_stamp[0]),
    .desc_time   (desc_time[0]),
    .ev_rx_frame (ev_rx_frame[0]),
    .ev_rx_bad   (ev_rx_bad[0]),
    .ev_rx_drop  (ev_rx_drop[0])
  );

  ingress #(
    .PORT(1)
  ) u_ingress1 (
    .clk         (core_clk),
    .rst_n       (dp_rst_n),
    .mac_ready   (mac_ready[1]),
    .rx_valid    (rx_valid[1]),
    .rx_data     (rx_data[1]),
    .rx_eof      (rx_eof[1]),
    .rx_bytes    (rx_bytes[1]),
    .rx_bad      (rx_bad[1]),
    .rx_abort    (rx_abort[1]),
    .rx_time     (rx_time[1]),
    .rx_stamp    (rx_stamp[1]),
    .lk_req      (lk_req[1]),
    .lk_ethertype(lk_ethertype[1]),
    .lk_fid      (lk_fid[1]),
    .lk_ack      (lk_ack[1]),
    .lk_hit      (lk_hit),
    .lk_context  (lk_context),
    .lk_entry    (lk_entry),
    .default_fwd (default_fwd[1]),
    .rl_req      (rl_req[1]),
    .rl_context  (rl_context[1]),
    .rl_done     (rl_done[1]),
    .ar_valid    (ar_valid[1]),
    .ar_data     (ar_data[1]),
    .ar_step     (ar_step[1]),
    .ar_index    (ar_index[1]),
    .ar_ready    (ar_ready[1]),
    .ar_out_valid(ar_out_valid[1]),
    .ar_out_data (ar_out_data[1]),
    .ar_idle     (ar_idle[1]),
    .fb_open     (fb_open[1]),
    .fb_readers  (fb_readers[1]),
    .fb_write    (fb_write[1]),
    .fb_data     (fb_data[1]),
    .fb_last     (fb_last[1]),
    .fb_bytes    (fb_bytes[1]),
    .fb_bad      (fb_bad[1]),
    .fb_room     (fb_room[1]),
    .fb_final    (fb_final[1]),
    .fb_slot     (fb_slot[1]),
    .desc_valid  (desc_valid[1]),
    .desc_mask   (desc_mask[1]),
    .desc_slot   (desc_slot[1]),
    .desc_cut    (desc_cut[1]),
    .desc_ptp    (desc_ptp[1]),
    .desc_tagged (desc_tagged[1]),
    .desc_stamp  (desc_stamp[1]),
    .desc_time   (desc_time[1]),
    .ev_rx_frame (ev_rx_frame[1]),
    .ev_rx_bad   (ev_rx_bad[1]),
    .ev_rx_drop  (ev_rx_drop[1])
  );

  ingress #(
    .PORT(2)
  ) u_ingress2 (
    .clk         (core_clk),
    .rst_n       (dp_rst_n),
    .mac_ready   (mac_ready[2]),
    .rx_valid    (rx_valid[2]),
    .rx_data     (rx_data[2]),
    .rx_eof      (rx_eof[2]),
    .rx_bytes    (rx_bytes[2]),
    .rx_bad      (rx_bad[2]),
    .rx_abort    (rx_abort[2]),
    .rx_time     (rx_time[2]),
    .rx_stamp    (rx_stamp[2]),
    .lk_req      (lk_req[2]),
    .lk_ethertype(lk_ethertype[2]),
    .lk_fid      (lk_fid[2]),
    .lk_ack      (lk_ack[2]),
    .lk_hit      (lk_hit),
    .lk_context  (lk_context),
    .lk_entry    (lk_entry),
    .default_fwd (default_fwd[2]),
    .rl_req      (rl_req[2]),
    .rl_context  (rl_context[2]),
    .rl_done     (rl_done[2]),
    .ar_valid    (ar_valid[2]),
    .ar_data     (ar_data[2]),
    .ar_step     (ar_step[2]),
    .ar_index    (ar_index[2]),
    .ar_ready    (ar_ready[2]),
    .ar_out_valid(ar_out_valid[2]),
    .ar_out_data (ar_out_data[2]),
    .ar_idle     (ar_idle[2]),
    .fb_open     (fb_open[2]),
    .fb_readers  (fb_readers[2]),
    .fb_write    (fb_write[2]),
    .fb_data     (fb_data[2]),
    .fb_last     (fb_last[2]),
    .fb_bytes    (fb_bytes[2]),
    .fb_bad      (fb_bad[2]),
    .fb_room     (fb_room[2]),
    .fb_final    (fb_final[2]),
    .fb_slot     (fb_slot[2]),
    .desc_valid  (desc_valid[2]),
    .desc_mask   (desc_mask[2]),
    .desc_slot   (desc_slot[2]),
    .desc_cut    (desc_cut[2]),
    .desc_ptp    (desc_ptp[2]),
    .desc_tagged (desc_tagged[2]),
    .desc_stamp  (desc_stamp[2]),
    .desc_time   (desc_time[2]),
    .ev_rx_frame (ev_rx_frame[2]),
    .ev_rx_bad   (ev_rx_bad[2]),
    .ev_rx_drop  (ev_rx_drop[2])
  );

  ingress #(
    .PORT(3)
  ) u_ingress3 (
    .clk         (core_clk),
    .rst_n       (dp_rst_n),
    .mac_ready   (mac_ready[3]),
    .rx_valid    (rx_valid[3]),
    .rx_data     (rx_data[3]),
    .rx_eof      (rx_eof[3]),
    .rx_bytes    (rx_bytes[3]),
    .rx_bad      (rx_bad[3]),
    .rx_abort    (rx_abort[3]),
    .rx_time     (rx_time[3]),
    .rx_stamp    (rx_stamp[3]),
    .lk_req      (lk_req[3]),
    .lk_ethertype(lk_ethertype[3]),
    .lk_fid      (lk_fid[3]),
    .lk_ack      (lk_ack[3]),
    .lk_hit      (lk_hit),
    .lk_context  (lk_context),
    .lk_entry    (lk_entry),
    .default_fwd (default_fwd[3]),
    .rl_req      (rl_req[3]),
    .rl_context  (rl_context[3]),
    .rl_done     (rl_done[3]),
    .ar_valid    (ar_valid[3]),
    .ar_data     (ar_data[3]),
    .ar_step     (ar_step[3]),
    .ar_index    (ar_index[3]),
    .ar_ready    (ar_ready[3]),
    .ar_out_valid(ar_out_valid[3]),
    .ar_out_data (ar_out_data[3]),
    .ar_idle     (ar_idle[3]),
    .fb_open     (fb_open[3]),
    .fb_readers  (fb_readers[3]),
    .fb_write    (fb_write[3]),
    .fb_data     (fb_data[3]),
    .fb_last     (fb_last[3]),
    .fb_bytes    (fb_bytes[3]),
    .fb_bad      (fb_bad[3]),
    .fb_room     (fb_room[3]),
    .fb_final    (fb_final[3]),
    .fb_slot     (fb_slot[3]),
    .desc_valid  (desc_valid[3]),
    .desc_mask   (desc_mask[3]),
    .desc_slot   (desc_slot[3]),
    .desc_cut    (desc_cut[3]),
    .desc_ptp    (desc_ptp[3]),
    .desc_tagged (desc_tagged[3]),
    .desc_stamp  (desc_stamp[3]),
    .desc_time   (desc_time[3]),
    .ev_rx_frame (ev_rx_frame[3]),
    .ev_rx_bad   (ev_rx_bad[3]),
    .ev_rx_drop  (ev_rx_drop[3])
  );

  // Classifier and forwarding table
  classifier u_classifier (
    .clk         (core_clk),
    .rst_n       (dp_rst_n),
    .cfg_rst_n   (bank_rst_n),
    .lk_req      (lk_req),
    .lk_ethertype(lk_ethertype),
    .lk_fid      (lk_fid),
    .lk_ack      (lk_ack),
    .lk_hit      (lk_hit),
    .lk_context  (lk_context),
    .lk_entry    (lk_entry),
    .tbl_rd      (tbl_rd),
    .tbl_row     (tbl_row),
    .tbl_data    (tbl_data),
    .host_wr     (cls_wr),
    .host_addr   (cls_addr),
    .host_wdata  (cls_wdata),
    .host_rdata  (cls_rdata)
  );

  fwd_table u_fwd_table (
    .clk       (core_clk),
    .rst_n     (dp_rst_n),
    .test_mode (test_mode),
    .lk_rd     (tbl_rd),
    .lk_row    (tbl_row),
    .lk_data   (tbl_data),
    .host_req  (fwd_req),
    .host_wr   (fwd_wr),
    .host_row  (fwd_row),
    .host_wdata(fwd_wdata),
    .host_ack  (fwd_ack),
    .host_rdata(fwd_rdata)
  );

  // Context store and offload array
  ctx_store u_ctx_store (
    .clk       (core_clk),
    .rst_n     (dp_rst_n),
    .test_mode (test_mode),
    .rl_req    (rl_req),
    .rl_context(rl_context),
    .rl_done   (rl_done),
    .pl_valid  (pl_valid),
    .pl_port   (pl_port),
    .pl_index  (pl_index),
    .pl_data   (pl_data),
    .pl_clear  (pl_clear),
    .host_req  (ctx_req),
    .host_wr   (ctx_wr),
    .host_addr (ctx_addr),
    .host_wdata(ctx_wdata),
    .host_ack  (ctx_ack),
    .host_rdata(ctx_rdata)
  );

  offload_array #(
    .ARRAY_CELLS(ARRAY_CELLS)
  ) u_array (
    .clk      (core_clk),
    .rst_n    (dp_rst_n),
    .in_valid (ar_valid),
    .in_data  (ar_data),
    .in_step  (ar_step),
    .in_index (ar_index),
    .in_ready (ar_ready),
    .out_valid(ar_out_valid),
    .out_data (ar_out_data),
    .port_idle(ar_idle),
    .pl_valid (pl_valid),
    .pl_port  (pl_port),
    .pl_index (pl_index),
    .pl_data  (pl_data),
    .pl_clear (pl_clear)
  );

  // Frame buffers
  frame_buffer #(
    .PORT(0)
  ) u_fbuf0 (
    .clk            (core_clk),
    .rst_n          (dp_rst_n),
    .test_mode      (test_mode),
    .fb_open        (fb_open[0]),
    .fb_readers     (fb_readers[0]),
    .fb_write       (fb_write[0]),
    .fb_data        (fb_data[0]),
    .fb_last        (fb_last[0]),
    .fb_bytes       (fb_bytes[0]),
    .fb_bad         (fb_bad[0]),
    .fb_room        (fb_room[0]),
    .fb_final       (fb_final[0]),
    .fb_slot        (fb_slot[0]),
    .rd_open        (rd_open),
    .rd_src         (rd_src),
    .rd_slot        (rd_slot),
    .rd_ready       (rd_ready),
    .rd_release     (rd_release),
    .rd_release_src (rd_release_src),
    .rd_release_slot(rd_release_slot),
    .slot_done      (slot_done[0]),
    .slot_bad       (slot_bad[0]),
    .rd_valid       (src_valid[0]),
    .rd_dest        (src_dest[0]),
    .rd_data        (src_data[0]),
    .rd_last        (src_last[0]),
    .rd_bytes       (src_bytes[0]),
    .rd_bad         (src_bad[0])
  );

  frame_buffer #(
    .PORT(1)
  ) u_fbuf1 (
    .clk            (core_clk),
    .rst_n          (dp_rst_n),
    .test_mode      (test_mode),
    .fb_open        (fb_open[1]),
    .fb_readers     (fb_readers[1]),
    .fb_write       (fb_write[1]),
    .fb_data        (fb_data[1]),
    .fb_last        (fb_last[1]),
    .fb_bytes       (fb_bytes[1]),
    .fb_bad         (fb_bad[1]),
    .fb_room        (fb_room[1]),
    .fb_final       (fb_final[1]),
    .fb_slot        (fb_slot[1]),
    .rd_open        (rd_open),
    .rd_src         (rd_src),
    .rd_slot        (rd_slot),
    .rd_ready       (rd_ready),
    .rd_release     (rd_release),
    .rd_release_src (rd_release_src),
    .rd_release_slot(rd_release_slot),
    .slot_done      (slot_done[1]),
    .slot_bad       (slot_bad[1]),
    .rd_valid       (src_valid[1]),
    .rd_dest        (src_dest[1]),
    .rd_data        (src_data[1]),
    .rd_last        (src_last[1]),
    .rd_bytes       (src_bytes[1]),
    .rd_bad         (src_bad[1])
  );

  frame_buffer #(
    .PORT(2)
  ) u_fbuf2 (
    .clk            (core_clk),
    .rst_n          (dp_rst_n),
    .test_mode      (test_mode),
    .fb_open        (fb_open[2]),
    .fb_readers     (fb_readers[2]),
    .fb_write       (fb_write[2]),
    .fb_data        (fb_data[2]),
    .fb_last        (fb_last[2]),
    .fb_bytes       (fb_bytes[2]),
    .fb_bad         (fb_bad[2]),
    .fb_room        (fb_room[2]),
    .fb_final       (fb_final[2]),
    .fb_slot        (fb_slot[2]),
    .rd_open        (rd_open),
    .rd_src         (rd_src),
    .rd_slot        (rd_slot),
    .rd_ready       (rd_ready),
    .rd_release     (rd_release),
    .rd_release_src (rd_release_src),
    .rd_release_slot(rd_release_slot),
    .slot_done      (slot_done[2]),
    .slot_bad       (slot_bad[2]),
    .rd_valid       (src_valid[2]),
    .rd_dest        (src_dest[2]),
    .rd_data        (src_data[2]),
    .rd_last        (src_last[2]),
    .rd_bytes       (src_bytes[2]),
    .rd_bad         (src_bad[2])
  );

  frame_buffer #(
    .PORT(3)
  ) u_fbuf3 (
    .clk            (core_clk),
    .rst_n          (dp_rst_n),
    .test_mode      (test_mode),
    .fb_open        (fb_open[3]),
    .fb_readers     (fb_readers[3]),
    .fb_write       (fb_write[3]),
    .fb_data        (fb_data[3]),
    .fb_last        (fb_last[3]),
    .fb_bytes       (fb_bytes[3]),
    .fb_bad         (fb_bad[3]),
    .fb_room        (fb_room[3]),
    .fb_final       (fb_final[3]),
    .fb_slot        (fb_slot[3]),
    .rd_open        (rd_open),
    .rd_src         (rd_src),
    .rd_slot        (rd_slot),
    .rd_ready       (rd_ready),
    .rd_release     (rd_release),
    .rd_release_src (rd_release_src),
    .rd_release_slot(rd_release_slot),
    .slot_done      (slot_done[3]),
    .slot_bad       (slot_bad[3]),
    .rd_valid       (src_valid[3]),
    .rd_dest        (src_dest[3]),
    .rd_data        (src_data[3]),
    .rd_last        (src_last[3]),
    .rd_bytes       (src_bytes[3]),
    .rd_bad         (src_bad[3])
  );

  // Crossbar
  crossbar u_xbar (
    .clk      (core_clk),
    .rst_n    (dp_rst_n),
    .src_valid(src_valid),
    .src_dest (src_dest),
    .src_data (src_data),
    .src_last (src_last),
    .src_bytes(src_bytes),
    .src_bad  (src_bad),
    .xb_valid (xb_valid),
    .xb_data  (xb_data),
    .xb_last  (xb_last),
    .xb_bytes (xb_bytes),
    .xb_bad   (xb_bad)
  );

  // Egress
  egress #(
    .PORT(0)
  ) u_egress0 (
    .clk            (core_clk),
    .rst_n          (dp_rst_n),
    .mac_ready      (mac_ready[0]),
    .tx_start       (tx_start[0]),
    .tx_start_timed (tx_start_timed[0]),
    .tx_start_time  (tx_start_time[0]),
    .tx_valid       (tx_valid[0]),
    .tx_data        (tx_data[0]),
    .tx_eof         (tx_eof[0]),
    .tx_bytes       (tx_bytes[0]),
    .tx_bad         (tx_bad[0]),
    .tx_ready       (tx_ready[0]),
    .tx_sfd         (tx_sfd[0]),
    .tx_stamp       (tx_stamp[0]),
    .desc_valid     (desc_valid),
    .desc_mask      (desc_mask),
    .desc_slot      (desc_slot),
    .desc_cut       (desc_cut),
    .desc_ptp       (desc_ptp),
    .desc_tagged    (desc_tagged),
    .desc_stamp     (desc_stamp),
    .desc_time      (desc_time),
    .rd_open        (rd_open[0]),
    .rd_src         (rd_src[0]),
    .rd_slot        (rd_slot[0]),
    .rd_ready       (rd_ready[0]),
    .rd_release     (rd_release[0]),
    .rd_release_src (rd_release_src[0]),
    .rd_release_slot(rd_release_slot[0]),
    .slot_done      (slot_done),
    .slot_bad       (slot_bad),
    .xb_valid       (xb_valid[0]),
    .xb_data        (xb_data[0]),
    .xb_last        (xb_last[0]),
    .xb_bytes       (xb_bytes[0]),
    .xb_bad         (xb_bad[0]),
    .ev_tx_frame    (ev_tx_frame[0]),
    .ev_tx_drop     (ev_tx_drop[0]),
    .ev_cut_through (ev_cut_through[0])
  );

  egress #(
    .PORT(1)
  ) u_egress1 (
    .clk            (core_clk),
    .rst_n          (dp_rst_n),
    .mac_ready      (mac_ready[1]),
    .tx_start       (tx_start[1]),
    .tx_start_timed (tx_start_timed[1]),
    .tx_start_time  (tx_start_time[1]),
    .tx_valid       (tx_valid[1]),
    .tx_data        (tx_data[1]),
    .tx_eof         (tx_eof[1]),
    .tx_bytes       (tx_bytes[1]),
    .tx_bad         (tx_bad[1]),
    .tx_ready       (tx_ready[1]),
    .tx_sfd         (tx_sfd[1]),
    .tx_stamp       (tx_stamp[1]),
    .desc_valid     (desc_valid),
    .desc_mask      (desc_mask),
    .desc_slot      (desc_slot),
    .desc_cut       (desc_cut),
    .desc_ptp       (desc_ptp),
    .desc_tagged    (desc_tagged),
    .desc_stamp     (desc_stamp),
    .desc_time      (desc_time),
    .rd_open        (rd_open[1]),
    .rd_src         (rd_src[1]),
    .rd_slot        (rd_slot[1]),
    .rd_ready       (rd_ready[1]),
    .rd_release     (rd_release[1]),
    .rd_release_src (rd_release_src[1]),
    .rd_release_slot(rd_release_slot[1]),
    .slot_done      (slot_done),
    .slot_bad       (slot_bad),
    .xb_valid       (xb_valid[1]),
    .xb_data        (xb_data[1]),
    .xb_last        (xb_last[1]),
    .xb_bytes       (xb_bytes[1]),
    .xb_bad         (xb_bad[1]),
    .ev_tx_frame    (ev_tx_frame[1]),
    .ev_tx_drop     (ev_tx_drop[1]),
    .ev_cut_through (ev_cut_through[1])
  );

  egress #(
    .PORT(2)
  ) u_egress2 (
    .clk            (core_clk),
    .rst_n          (dp_rst_n),
    .mac_ready      (mac_ready[2]),
    .tx_start       (tx_start[2]),
    .tx_start_timed (tx_start_timed[2]),
    .tx_start_time  (tx_start_time[2]),
    .tx_valid       (tx_valid[2]),
    .tx_data        (tx_data[2]),
    .tx_eof         (tx_eof[2]),
    .tx_bytes       (tx_bytes[2]),
    .tx_bad         (tx_bad[2]),
    .tx_ready       (tx_ready[2]),
    .tx_sfd         (tx_sfd[2]),
    .tx_stamp       (tx_stamp[2]),
    .desc_valid     (desc_valid),
    .desc_mask      (desc_mask),
    .desc_slot      (desc_slot),
    .desc_cut       (desc_cut),
    .desc_ptp       (desc_ptp),
    .desc_tagged    (desc_tagged),
    .desc_stamp     (desc_stamp),
    .desc_time      (desc_time),
    .rd_open        (rd_open[2]),
    .rd_src         (rd_src[2]),
    .rd_slot        (rd_slot[2]),
    .rd_ready       (rd_ready[2]),
    .rd_release     (rd_release[2]),
    .rd_release_src (rd_release_src[2]),
    .rd_release_slot(rd_release_slot[2]),
    .slot_done      (slot_done),
    .slot_bad       (slot_bad),
    .xb_valid       (xb_valid[2]),
    .xb_data        (xb_data[2]),
    .xb_last        (xb_last[2]),
    .xb_bytes       (xb_bytes[2]),
    .xb_bad         (xb_bad[2]),
    .ev_tx_frame    (ev_tx_frame[2]),
    .ev_tx_drop     (ev_tx_drop[2]),
    .ev_cut_through (ev_cut_through[2])
  );

  egress #(
    .PORT(3)
  ) u_egress3 (
    .clk            (core_clk),
    .rst_n          (dp_rst_n),
    .mac_ready      (mac_ready[3]),
    .tx_start       (tx_start[3]),
    .tx_start_timed (tx_start_timed[3]),
    .tx_start_time  (tx_start_time[3]),
    .tx_valid       (tx_valid[3]),
    .tx_data        (tx_data[3]),
    .tx_eof         (tx_eof[3]),
    .tx_bytes       (tx_bytes[3]),
    .tx_bad         (tx_bad[3]),
    .tx_ready       (tx_ready[3]),
    .tx_sfd         (tx_sfd[3]),
    .tx_stamp       (tx_stamp[3]),
    .desc_valid     (desc_valid),
    .desc_mask      (desc_mask),
    .desc_slot      (desc_slot),
    .desc_cut       (desc_cut),
    .desc_ptp       (desc_ptp),
    .desc_tagged    (desc_tagged),
    .desc_stamp     (desc_stamp),
    .desc_time      (desc_time),
    .rd_open        (rd_open[3]),
    .rd_src         (rd_src[3]),
    .rd_slot        (rd_slot[3]),
    .rd_ready       (rd_ready[3]),
    .rd_release     (rd_release[3]),
    .rd_release_src (rd_release_src[3]),
    .rd_release_slot(rd_release_slot[3]),
    .slot_done      (slot_done),
    .slot_bad       (slot_bad),
    .xb_valid       (xb_valid[3]),
    .xb_data        (xb_data[3]),
    .xb_last        (xb_last[3]),
    .xb_bytes       (xb_bytes[3]),
    .xb_bad         (xb_bad[3]),
    .ev_tx_frame    (ev_tx_frame[3]),
    .ev_tx_drop     (ev_tx_drop[3]),
    .ev_cut_through (ev_cut_through[3])
  );

  // Scan chain ends. The stitcher reconnects each buffer input to the last
  // flip-flop of its chain, so the tied input is only a placeholder, and the
  // buffers are kept through synthesis.
  (* keep *) sg13g2_buf_1 u_scan_out0 (.A(1'b0), .X(scan_out[0]));
  (* keep *) sg13g2_buf_1 u_scan_out1 (.A(1'b0), .X(scan_out[1]));
  (* keep *) sg13g2_buf_1 u_scan_out2 (.A(1'b0), .X(scan_out[2]));
  (* keep *) sg13g2_buf_1 u_scan_out3 (.A(1'b0), .X(scan_out[3]));

endmodule
