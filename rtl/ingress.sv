// Ingress

module ingress
  import beguinet_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mac_ready,

  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  input  logic        rx_eof,
  input  logic [2:0]  rx_bytes,
  input  logic        rx_bad,
  input  logic        rx_abort,
  input  logic [7:0]  rx_time,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0] rx_stamp,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        lk_req,
  output logic [15:0] lk_ethertype,
  output logic [15:0] lk_fid,
  input  logic        lk_ack,
  input  logic        lk_hit,
  input  logic [5:0]  lk_context,
  input  logic [31:0] lk_entry,
  input  logic [31:0] default_fwd,

  output logic        rl_req,
  output logic [5:0]  rl_context,
  input  logic        rl_done,

  output logic        ar_valid,
  output logic [15:0] ar_data,
  output logic        ar_step,
  output logic [7:0]  ar_index,
  input  logic        ar_ready,
  input  logic        ar_out_valid,
  input  logic [15:0] ar_out_data,
  input  logic        ar_idle,

  output logic        fb_open,
  output logic [3:0]  fb_readers,
  output logic        fb_write,
  output logic [31:0] fb_data,
  output logic        fb_last,
  output logic [2:0]  fb_bytes,
  output logic        fb_bad,
  input  logic        fb_room,
  input  logic        fb_final,
  input  logic [3:0]  fb_slot,

  output logic        desc_valid,
  output logic [3:0]  desc_mask,
  output logic [3:0]  desc_slot,
  output logic        desc_cut,
  output logic        desc_ptp,
  output logic        desc_tagged,
  output logic [79:0] desc_stamp,
  output logic [7:0]  desc_time,

  output logic        ev_rx_frame,
  output logic        ev_rx_bad,
  output logic        ev_rx_drop
);

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [1:0] {
    RX_IDLE,
    RX_HEADER,
    RX_BODY,
    RX_SKIP
  } rx_state_t;

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_HEADER,
    WRITE_PAYLOAD
  } write_state_t;

  // Receive state
  rx_state_t                     rx_state_q;
  rx_state_t                     rx_state_next;
  logic [2:0]                    header_count_q;
  logic [HEADER_WORDS-1:0][31:0] header_q;
  logic [79:0]                   stamp_q;
  logic [7:0]                    time_q;
  logic                          lookup_q;
  logic                          header_last_q;
  logic [2:0]                    header_bytes_q;
  logic                          header_bad_q;

  logic                          header_word;
  logic                          header_done;
  logic                          frame_drop;
  logic                          frame_end;

  // Lookup result
  logic                          vlan_tagged;
  logic                          hit_q;
  logic [7:0]                    slot_offset_q;
  logic [7:0]                    slot_length_q;
  logic                          reload_wait_q;
  logic                          reload_req_q;
  logic [5:0]                    reload_context_q;
  logic [31:0]                   entry;
  logic [3:0]                    entry_mask;

  // Payload queue
  logic [QUEUE_DEPTH-1:0][31:0]  queue_data_q;
  logic [QUEUE_DEPTH-1:0]        queue_last_q;
  logic [QUEUE_DEPTH-1:0][1:0]   queue_halves_q;
  logic [QUEUE_DEPTH-1:0][2:0]   queue_bytes_q;
  logic [QUEUE_DEPTH-1:0]        queue_bad_q;
  logic [1:0]                    queue_head_q;
  logic [1:0]                    queue_tail_q;
  logic [2:0]                    queue_count_q;
  logic                          queue_push;
  logic                          queue_pop;
  logic [31:0]                   push_data;
  logic [1:0]                    push_halves;

  // Array feed and repacking
  write_state_t                  write_state_q;
  logic [2:0]                    write_count_q;
  logic                          half_q;
  logic [10:0]                   payload_index_q;
  logic [7:0]                    sent_q;
  logic [7:0]                    received_q;
  logic [7:0]                    total_q;
  logic                          final_q;
  logic [2:0]                    final_bytes_q;
  logic                          final_bad_q;
  logic                          truncated_q;
  logic [31:0]                   pack_q;
  logic [1:0]                    pack_count_q;
  logic [8:0]                    slot_end;
  logic                          in_slot;
  logic                          feed;
  logic                          head_marker;
  logic                          accept;
  logic                          final_half;
  logic                          closing;
  logic                          pair_write;
  logic [15:0]                   out_swapped;

  // Count the header words
  assign header_word = rx_valid && (rx_state_q == RX_IDLE || rx_state_q == RX_HEADER);
  assign header_done = header_word && header_count_q == 3'(HEADER_WORDS - 1)
                       && (!rx_eof || rx_bytes == 3'd4);
  assign frame_end   = rx_abort || (rx_valid && rx_eof);

  always_comb begin
    rx_state_next = rx_state_q;
    frame_drop    = 1'b0;
    case (rx_state_q)
      RX_IDLE, RX_HEADER: begin
        if (rx_valid && rx_state_q == RX_IDLE && !mac_ready) begin
          frame_drop    = 1'b1;
          rx_state_next = rx_eof ? RX_IDLE : RX_SKIP;
        end else if (header_done) begin
          frame_drop    = !fb_room;
          rx_state_next = rx_eof ? RX_IDLE : fb_room ? RX_BODY : RX_SKIP;
        end else if ((header_word && rx_eof) || (rx_state_q == RX_HEADER && rx_abort)) begin
          frame_drop    = 1'b1;
          rx_state_next = RX_IDLE;
        end else if (header_word) begin
          rx_state_next = RX_HEADER;
        end
      end
      RX_BODY, RX_SKIP: begin
        if (frame_end) begin
          rx_state_next = RX_IDLE;
        end
      end
    endcase
  end

  // Collect the header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_state_q     <= RX_IDLE;
      header_count_q <= '0;
      lookup_q       <= 1'b0;
      header_last_q  <= 1'b0;
    end else begin
      rx_state_q     <= rx_state_next;
      header_count_q <= rx_state_next == RX_HEADER ? header_count_q + 3'(header_word) : 3'd0;
      if (header_done && fb_room) begin
        lookup_q      <= 1'b1;
        header_last_q <= rx_eof;
      end else if (lk_ack) begin
        lookup_q      <= 1'b0;
      end
    end
  end

  // Latch the SFD stamp with the first word, since the SFD pulse came earlier
  always_ff @(posedge clk) begin
    if (header_word) begin
      header_q[header_count_q] <= rx_data;
    end
    if (rx_valid && rx_state_q == RX_IDLE) begin
      stamp_q <= rx_stamp[79:0];
    end
    if (header_done) begin
      header_bytes_q <= rx_bytes;
      header_bad_q   <= rx_bad;
      time_q         <= rx_time;
    end
  end

  // Build the lookup key, skipping one 802.1Q tag
  assign vlan_tagged = {header_q[3][7:0], header_q[3][15:8]} == ETHERTYPE_VLAN;

  always_comb begin
    if (vlan_tagged) begin
      lk_ethertype = {header_q[4][7:0], header_q[4][15:8]};
      lk_fid       = {header_q[4][23:16], header_q[4][31:24]};
    end else begin
      lk_ethertype = {header_q[3][7:0], header_q[3][15:8]};
      lk_fid       = {header_q[3][23:16], header_q[3][31:24]};
    end
  end

  // Hold the request until the previous frame is fully written, so that
  // its last word still lands in its own slot.
  assign lk_req = lookup_q && write_state_q == WRITE_IDLE;

  // Take the entry and send the descriptor
  assign entry      = lk_hit ? lk_entry : default_fwd;
  assign entry_mask = entry[FWD_EGRESS +: 4] & ~(4'b0001 << PORT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      fb_open    <= 1'b0;
    end else begin
      desc_valid <= lk_ack;
      fb_open    <= lk_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (lk_ack) begin
      desc_mask        <= entry_mask;
      desc_slot        <= fb_slot;
      desc_cut         <= entry[FWD_CUT];
      desc_ptp         <= lk_ethertype == ETHERTYPE_PTP && lk_fid[11:10] == 2'b00;
      desc_tagged      <= vlan_tagged;
      desc_stamp       <= stamp_q;
      desc_time        <= time_q;
      fb_readers       <= entry_mask;
      hit_q            <= lk_hit;
      slot_offset_q    <= entry[FWD_SLOT_OFF +: 8];
      slot_length_q    <= entry[FWD_SLOT_LEN +: 8];
      reload_context_q <= lk_context;
    end
  end

  // Reload the plane once the port has left the array
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_wait_q <= 1'b0;
      reload_req_q  <= 1'b0;
    end else begin
      if (lk_ack && lk_hit) begin
        reload_wait_q <= 1'b1;
      end else if (rl_done) begin
        reload_wait_q <= 1'b0;
      end
      if (rl_done) begin
        reload_req_q <= 1'b0;
      end else if (reload_wait_q && ar_idle) begin
        reload_req_q <= 1'b1;
      end
    end
  end

  assign rl_req     = reload_req_q;
  assign rl_context = reload_context_q;

  // Queue the payload words. A cut frame gets an end marker with no
  // half-words, and the unused bytes of a last word read as zero.
  always_comb begin
    unique case (rx_bytes)
      3'd1:    push_data = {24'd0, rx_data[7:0]};
      3'd2:    push_data = {16'd0, rx_data[15:0]};
      3'd3:    push_data = {8'd0, rx_data[23:0]};
      default: push_data = rx_data;
    endcase
    if (!rx_eof) begin
      push_data = rx_data;
    end
    if (rx_abort) begin
      push_halves = 2'd0;
    end else if (rx_eof && rx_bytes <= 3'd2) begin
      push_halves = 2'd1;
    end else begin
      push_halves = 2'd2;
    end
  end

  assign queue_push = rx_state_q == RX_BODY && (rx_valid || rx_abort);

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data_q[queue_tail_q]   <= push_data;
      queue_last_q[queue_tail_q]   <= frame_end;
      queue_halves_q[queue_tail_q] <= push_halves;
      queue_bytes_q[queue_tail_q]  <= rx_abort ? 3'd4 : rx_bytes;
      queue_bad_q[queue_tail_q]    <= rx_abort || rx_bad;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head_q  <= '0;
      queue_tail_q  <= '0;
      queue_count_q <= '0;
    end else begin
      queue_tail_q  <= queue_tail_q + 2'(queue_push);
      queue_head_q  <= queue_head_q + 2'(queue_pop);
      queue_count_q <= queue_count_q + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // Feed the array one half-word at a time
  assign feed        = write_state_q == WRITE_PAYLOAD && !reload_wait_q && queue_count_q != 3'd0;
  assign head_marker = queue_halves_q[queue_head_q] == 2'd0;
  assign ar_valid    = feed && !head_marker;
  assign accept      = ar_valid && ar_ready;
  assign queue_pop   = feed && (head_marker
                       || (ar_ready && {1'b0, half_q} == queue_halves_q[queue_head_q] - 2'd1));

  assign ar_data = half_q ? {queue_data_q[queue_head_q][23:16], queue_data_q[queue_head_q][31:24]}
                          : {queue_data_q[queue_head_q][7:0], queue_data_q[queue_head_q][15:8]};

  assign slot_end = {1'b0, slot_offset_q} + {1'b0, slot_length_q};
  assign in_slot  = payload_index_q >= {3'd0, slot_offset_q}
                    && (slot_length_q == 8'd0 || payload_index_q < {2'd0, slot_end});
  assign ar_step  = hit_q && in_slot;
  assign ar_index = payload_index_q > 11'd255 ? 8'hFF : payload_index_q[7:0];

  // Repack the array output into words
  assign out_swapped = {ar_out_data[7:0], ar_out_data[15:8]};
  assign final_half  = final_q && received_q + 8'd1 == total_q;
  assign closing     = write_state_q == WRITE_PAYLOAD && final_q && received_q == total_q;
  assign pair_write  = ar_out_valid && pack_count_q == 2'd1 && !final_half && !truncated_q;

  always_comb begin
    fb_write = 1'b0;
    fb_data  = pack_q;
    fb_last  = 1'b0;
    fb_bytes = 3'd4;
    fb_bad   = 1'b0;
    if (write_state_q == WRITE_HEADER) begin
      fb_write = 1'b1;
      fb_data  = header_q[HEADER_WORDS-1];
      for (int index = 0; index < HEADER_WORDS - 1; index++) begin
        if (write_count_q == 3'(index)) begin
          fb_data = header_q[index];
        end
      end
      fb_last  = header_last_q && write_count_q == 3'(HEADER_WORDS - 1);
      fb_bytes = header_bytes_q;
      fb_bad   = header_bad_q;
    end else if (closing) begin
      fb_write = !truncated_q;
      fb_last  = 1'b1;
      fb_bytes = final_bytes_q;
      fb_bad   = final_bad_q;
    end else if (pair_write) begin
      // End the frame bad in the last free word, and drop the rest of it
      fb_write = 1'b1;
      fb_data  = {out_swapped, pack_q[15:0]};
      fb_last  = fb_final;
      fb_bad   = fb_final;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_state_q   <= WRITE_IDLE;
      write_count_q   <= '0;
      half_q          <= 1'b0;
      payload_index_q <= '0;
      sent_q          <= '0;
      received_q      <= '0;
      total_q         <= '0;
      final_q         <= 1'b0;
      final_bytes_q   <= 3'd4;
      final_bad_q     <= 1'b0;
      truncated_q     <= 1'b0;
      pack_q          <= '0;
      pack_count_q    <= '0;
    end else begin
      // Write the header words after the lookup
      if (lk_ack) begin
        write_state_q   <= WRITE_HEADER;
        write_count_q   <= '0;
        payload_index_q <= '0;
      end else if (write_state_q == WRITE_HEADER) begin
        write_count_q <= write_count_q + 3'd1;
        if (write_count_q == 3'(HEADER_WORDS - 1)) begin
          write_state_q <= header_last_q ? WRITE_IDLE : WRITE_PAYLOAD;
        end
      end else if (closing) begin
        write_state_q <= WRITE_IDLE;
      end

      // Step through the half-words of the head word
      if (accept) begin
        half_q          <= !queue_pop;
        payload_index_q <= payload_index_q + 11'd1;
      end
      sent_q <= sent_q + 8'(accept);
      if (queue_pop && queue_last_q[queue_head_q]) begin
        final_q       <= 1'b1;
        total_q       <= sent_q + 8'(accept);
        final_bytes_q <= queue_bytes_q[queue_head_q];
        final_bad_q   <= queue_bad_q[queue_head_q];
      end

      // Collect the results
      received_q <= received_q + 8'(ar_out_valid);
      if (closing) begin
        final_q      <= 1'b0;
        truncated_q  <= 1'b0;
        pack_q       <= '0;
        pack_count_q <= '0;
      end else if (pair_write) begin
        truncated_q  <= fb_final;
        pack_q       <= '0;
        pack_count_q <= '0;
      end else if (ar_out_valid && !truncated_q) begin
        if (pack_count_q == 2'd0) begin
          pack_q[15:0] <= out_swapped;
        end else begin
          pack_q[31:16] <= out_swapped;
        end
        pack_count_q <= pack_count_q + 2'd1;
      end
    end
  end

  // Pulse the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_rx_frame <= 1'b0;
      ev_rx_bad   <= 1'b0;
      ev_rx_drop  <= 1'b0;
    end else begin
      ev_rx_frame <= header_done;
      ev_rx_drop  <= frame_drop;
      ev_rx_bad   <= (closing && (final_bad_q || truncated_q))
                     || (write_state_q == WRITE_HEADER && fb_last && header_bad_q);
    end
  end

endmodule
