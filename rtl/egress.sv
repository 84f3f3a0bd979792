// Egress

module egress #(
  parameter int PORT = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             mac_ready,

  output logic             tx_start,
  output logic             tx_start_timed,
  output logic [7:0]       tx_start_time,
  output logic             tx_valid,
  output logic [31:0]      tx_data,
  output logic             tx_eof,
  output logic [2:0]       tx_bytes,
  output logic             tx_bad,
  input  logic             tx_ready,
  input  logic             tx_sfd,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]      tx_stamp,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [3:0]       desc_valid,
  input  logic [3:0][3:0]  desc_mask,
  input  logic [3:0][3:0]  desc_slot,
  input  logic [3:0]       desc_cut,
  input  logic [3:0]       desc_ptp,
  input  logic [3:0]       desc_tagged,
  input  logic [3:0][79:0] desc_stamp,
  input  logic [3:0][7:0]  desc_time,
  input  logic [3:0][15:0] slot_done,
  input  logic [3:0][15:0] slot_bad,

  output logic             rd_open,
  output logic [1:0]       rd_src,
  output logic [3:0]       rd_slot,
  output logic             rd_ready,
  output logic             rd_release,
  output logic [1:0]       rd_release_src,
  output logic [3:0]       rd_release_slot,

  input  logic             xb_valid,
  input  logic [31:0]      xb_data,
  input  logic             xb_last,
  input  logic [2:0]       xb_bytes,
  input  logic             xb_bad,

  output logic             ev_tx_frame,
  output logic             ev_tx_drop,
  output logic             ev_cut_through
);

  localparam int QUEUE_DEPTH = 4;
  localparam int WORD_DEPTH = 8;
  // Five words can be in flight between the source buffer and the word
  // queue, and a sixth is granted in the cycle that sees rd_ready, so reads
  // stop while more than two words wait.
  localparam logic [3:0] READ_LIMIT = 4'd2;
  // REF_CLK cycles from the receiver's byte 19 time to the cycle before
  // tx_en rises, which puts the first edge with tx_en high at the far end
  // 11 REF_CLK cycles (33 core cycles) after the sampling of byte 19
  localparam logic [7:0] START_DELAY = 8'd10;

  typedef struct packed {
    logic [1:0]  src;
    logic [3:0]  slot;
    logic        cut;
    logic        ptp;
    logic        vlan;
    logic [79:0] stamp;
    logic [7:0]  rx_time;
  } descriptor_t;

  // Descriptors
  logic [3:0]                        arrive;
  logic                              incoming_valid;
  descriptor_t                       incoming;
  descriptor_t [QUEUE_DEPTH-1:0]     queue_q;
  logic [1:0]                        queue_head_q;
  logic [1:0]                        queue_tail_q;
  logic [2:0]                        queue_count_q;
  logic                              queue_empty;
  logic                              queue_full;
  descriptor_t                       head;
  logic                              head_valid;
  logic                              head_done;
  logic                              head_bad;
  logic                              start;
  logic                              drop_head;
  logic                              pop;
  logic                              push;
  logic                              overflow;

  // Current frame
  logic                              busy_q;
  logic                              current_tagged_q;
  logic [79:0]                       current_stamp_q;

  // Word queue
  logic [WORD_DEPTH-1:0][31:0]       word_data_q;
  logic [WORD_DEPTH-1:0]             word_last_q;
  logic [WORD_DEPTH-1:0][2:0]        word_bytes_q;
  logic [WORD_DEPTH-1:0]             word_bad_q;
  logic [2:0]                        word_head_q;
  logic [2:0]                        word_tail_q;
  logic [3:0]                        word_count_q;
  logic                              word_pop;
  logic [31:0]                       word0;
  logic [31:0]                       word1;
  logic [15:0]                       word2;

  // Correction field
  logic                              field_active_q;
  logic [2:0]                        frame_number_q;
  logic [2:0]                        start_count_q;
  logic [2:0]                        sfd_count_q;
  logic                              stamp_seen_q;
  logic                              residence_ready_q;
  logic [63:0]                       residence_q;
  logic                              field_ready_q;
  logic [63:0]                       field_in_q;
  logic                              sum_ready_q;
  logic [63:0]                       sum_q;
  logic [63:0]                       residence;
  logic [3:0]                        word_index_q;
  logic [3:0]                        field_first;
  logic [1:0]                        field_phase;
  logic                              at_field;
  logic                              field_end;
  logic                              field_hold;
  logic [63:0]                       field_in;
  logic [31:0]                       out_data;

  // Output stages
  logic                              hold_valid_q;
  logic [31:0]                       hold_data_q;
  logic                              tx_valid_q;
  logic [31:0]                       tx_data_q;
  logic                              tx_eof_q;
  logic [2:0]                        tx_bytes_q;
  logic                              tx_bad_q;
  logic                              tx_accept;
  logic                              tx_room;

  // Take the descriptor sent to this port
  always_comb begin
    incoming = '0;
    for (int source = 0; source < 4; source++) begin
      arrive[source] = desc_valid[source] && desc_mask[source][PORT];
      if (arrive[source]) begin
        incoming.src     = 2'(source);
        incoming.slot    = desc_slot[source];
        incoming.cut     = desc_cut[source];
        incoming.ptp     = desc_ptp[source];
        incoming.vlan    = desc_tagged[source];
        incoming.stamp   = desc_stamp[source];
        incoming.rx_time = desc_time[source];
      end
    end
  end

  assign incoming_valid = arrive != '0;

  // Decide on the oldest descriptor. An empty queue passes the incoming one
  // straight through, so a cut-through start costs no queue cycle.
  assign queue_empty = queue_count_q == 3'd0;
  assign queue_full  = queue_count_q == 3'(QUEUE_DEPTH);
  assign head        = queue_empty ? incoming : queue_q[queue_head_q];
  assign head_valid  = !queue_empty || incoming_valid;
  assign head_done   = slot_done[head.src][head.slot];
  assign head_bad    = slot_bad[head.src][head.slot];

  assign start     = !busy_q && head_valid && mac_ready && (head.cut || (head_done && !head_bad));
  assign drop_head = !busy_q && head_valid && (!mac_ready || (!head.cut && head_done && head_bad));
  assign pop       = start || drop_head;
  assign push      = incoming_valid && !(queue_empty && pop) && (!queue_full || pop);
  assign overflow  = incoming_valid && queue_full && !pop;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_q[queue_tail_q] <= incoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head_q  <= '0;
      queue_tail_q  <= '0;
      queue_count_q <= '0;
    end else begin
      queue_tail_q  <= queue_tail_q + 2'(push);
      queue_head_q  <= queue_head_q + 2'(pop && !queue_empty);
      queue_count_q <= queue_count_q + 3'(push) - 3'(pop && !queue_empty);
    end
  end

  // Start the frame and open its read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_start       <= 1'b0;
      rd_open        <= 1'b0;
      rd_release     <= 1'b0;
      ev_tx_frame    <= 1'b0;
      ev_tx_drop     <= 1'b0;
      ev_cut_through <= 1'b0;
    end else begin
      tx_start       <= start;
      rd_open        <= start;
      rd_release     <= drop_head || overflow;
      ev_tx_frame    <= start;
      ev_tx_drop     <= drop_head || overflow;
      ev_cut_through <= start && !head_done;
    end
  end

  // Time only a cut-through start that passes an empty queue. A descriptor
  // that waited is late anyway, and a wait of 128 REF_CLK cycles or more
  // would fold the transmitter's modulo compare.
  always_ff @(posedge clk) begin
    if (start) begin
      tx_start_timed   <= head.cut && queue_empty;
      tx_start_time    <= head.rx_time + START_DELAY;
      rd_src           <= head.src;
      rd_slot          <= head.slot;
      current_tagged_q <= head.vlan;
      current_stamp_q  <= head.stamp;
    end
    rd_release_src  <= drop_head ? head.src : incoming.src;
    rd_release_slot <= drop_head ? head.slot : incoming.slot;
  end

  // Queue the words that come back from the source buffer
  assign rd_ready = word_count_q <= READ_LIMIT;

  always_ff @(posedge clk) begin
    if (xb_valid) begin
      word_data_q[word_tail_q]  <= xb_data;
      word_last_q[word_tail_q]  <= xb_last;
      word_bytes_q[word_tail_q] <= xb_bytes;
      word_bad_q[word_tail_q]   <= xb_bad;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_head_q  <= '0;
      word_tail_q  <= '0;
      word_count_q <= '0;
    end else begin
      word_tail_q  <= word_tail_q + 3'(xb_valid);
      word_head_q  <= word_head_q + 3'(word_pop);
      word_count_q <= word_count_q + 4'(xb_valid) - 4'(word_pop);
    end
  end

  assign word0 = word_data_q[word_head_q];
  assign word1 = word_data_q[3'(word_head_q + 3'd1)];
  assign word2 = word_data_q[3'(word_head_q + 3'd2)][15:0];

  // Find the correction field
  assign field_first = current_tagged_q ? 4'd6 : 4'd5;
  assign field_phase = 2'(word_index_q - field_first);
  assign at_field    = field_active_q && !sum_ready_q && word_index_q == field_first;
  assign field_end   = (word_count_q >= 4'd1 && word_last_q[word_head_q])
                       || (word_count_q >= 4'd2 && word_last_q[3'(word_head_q + 3'd1)])
                       || (word_count_q >= 4'd3 && word_last_q[3'(word_head_q + 3'd2)]);
  assign field_hold  = at_field && !field_end;
  assign field_in    = {word0[23:16], word0[31:24], word1[7:0], word1[15:8],
                        word1[23:16], word1[31:24], word2[7:0], word2[15:8]};
  assign residence   = 64'((tx_stamp[79:0] - current_stamp_q) >> 16);

  // Match each SFD to its start, since the unit can run ahead of the MAC
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count_q     <= '0;
      sfd_count_q       <= '0;
      frame_number_q    <= '0;
      field_active_q    <= 1'b0;
      stamp_seen_q      <= 1'b0;
      residence_ready_q <= 1'b0;
      field_ready_q     <= 1'b0;
      sum_ready_q       <= 1'b0;
    end else begin
      if (!mac_ready) begin
        start_count_q <= '0;
        sfd_count_q   <= '0;
      end else begin
        start_count_q <= start_count_q + 3'(start);
        sfd_count_q   <= sfd_count_q + 3'(tx_sfd);
      end

      if (start) begin
        frame_number_q    <= start_count_q + 3'd1;
        field_active_q    <= head.ptp;
        stamp_seen_q      <= 1'b0;
        residence_ready_q <= 1'b0;
        field_ready_q     <= 1'b0;
        sum_ready_q       <= 1'b0;
      end else begin
        if (tx_sfd && sfd_count_q + 3'd1 == frame_number_q) begin
          stamp_seen_q <= 1'b1;
        end
        if (stamp_seen_q) begin
          residence_ready_q <= 1'b1;
        end
        // Let the held field words settle in field_in_q for a cycle before the sum is used
        if (at_field && !field_end && residence_ready_q && word_count_q >= 4'd3) begin
          field_ready_q <= 1'b1;
        end
        if (field_ready_q) begin
          sum_ready_q <= 1'b1;
        end
        // Leave a frame that ends inside the field, or whose MAC went down,
        // unchanged
        if (!mac_ready || (at_field && field_end)
            || (word_pop && sum_ready_q && field_phase == 2'd2)) begin
          field_active_q <= 1'b0;
          field_ready_q  <= 1'b0;
          sum_ready_q    <= 1'b0;
        end
      end
    end
  end

  // Take the residence time in 2^-16 ns and add it to the field
  always_ff @(posedge clk) begin
    if (stamp_seen_q && !residence_ready_q) begin
      residence_q <= residence;
    end
    if (field_active_q && !sum_ready_q) begin
      field_in_q <= field_in;
      sum_q      <= field_in_q + residence_q;
    end
  end

  always_comb begin
    out_data = word0;
    if (sum_ready_q) begin
      unique case (field_phase)
        2'd0:    out_data = {sum_q[55:48], sum_q[63:56], word0[15:0]};
        2'd1:    out_data = {sum_q[23:16], sum_q[31:24], sum_q[39:32], sum_q[47:40]};
        default: out_data = {word0[31:16], sum_q[7:0], sum_q[15:8]};
      endcase
    end
  end

  // Hold back one word, so that the word with the received FCS end can be
  // dropped and its flags moved to the word before
  assign tx_accept = tx_ready || !mac_ready;
  assign tx_room   = !tx_valid_q || tx_accept;
  assign word_pop  = word_count_q != 4'd0 && tx_room && !field_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q       <= 1'b0;
      hold_valid_q <= 1'b0;
      tx_valid_q   <= 1'b0;
      word_index_q <= '0;
    end else begin
      if (start) begin
        busy_q       <= 1'b1;
        word_index_q <= '0;
      end else if (tx_valid_q && tx_eof_q && tx_accept) begin
        busy_q <= 1'b0;
      end

      if (word_pop) begin
        if (word_index_q != 4'hF) begin
          word_index_q <= word_index_q + 4'd1;
        end
        hold_valid_q <= !word_last_q[word_head_q];
        tx_valid_q   <= hold_valid_q || word_last_q[word_head_q];
      end else if (tx_accept) begin
        tx_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_pop) begin
      hold_data_q <= out_data;
      tx_data_q   <= hold_data_q;
      tx_eof_q    <= word_last_q[word_head_q];
      tx_bytes_q  <= word_last_q[word_head_q] ? word_bytes_q[word_head_q] : 3'd4;
      tx_bad_q    <= word_last_q[word_head_q] && word_bad_q[word_head_q];
    end
  end

  assign tx_valid = tx_valid_q;
  assign tx_data  = tx_data_q;
  assign tx_eof   = tx_eof_q;
  assign tx_bytes = tx_bytes_q;
  assign tx_bad   = tx_bad_q;

endmodule
