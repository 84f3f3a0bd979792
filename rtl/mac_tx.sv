// RMII transmitter

module mac_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [2:0]  start_gray,
  input  logic        start_timed,
  input  logic [7:0]  start_time,
  input  logic [7:0]  ref_time,
  output logic [1:0]  start_index,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_eof,
  input  logic [2:0]  word_bytes,
  input  logic        word_bad,
  output logic        word_take,
  output logic [1:0]  rmii_txd,
  output logic        rmii_tx_en,
  output logic        sfd_toggle,
  output logic        underrun_toggle
);

  localparam logic [5:0] GAP_LAST = 6'd47;

  typedef enum logic [1:0] {
    TX_IDLE,
    TX_PREAMBLE,
    TX_DATA,
    TX_FCS
  } tx_state_t;

  tx_state_t   state_q;
  logic [1:0]  txd_q;
  logic        tx_en_q;
  logic [5:0]  gap_q;
  logic [4:0]  count_q;
  logic [2:0]  taken_q;
  logic [2:0]  taken_next;
  logic [29:0] word_q;
  logic [3:0]  left_q;
  logic [3:0]  last_left;
  logic        last_q;
  logic        bad_q;
  logic        discard_q;
  logic [31:0] crc_q;
  logic [31:0] crc_next;
  logic [1:0]  data_dibit;
  logic        sfd_q;
  logic [1:0]  sfd_delay_q;
  logic        underrun_q;
  logic        due_q;
  logic        time_reached;
  logic        pending;
  logic        due;
  logic        start;
  logic        need_word;
  logic        underrun;
  logic        abandon;
  logic        finish;
  logic        fcs_bad;
  logic [1:0]  fcs_dibit;

  // Start a frame once the gap is over and the flush of an underrun is done.
  // A timed start also waits until ref_time reaches its time (modulo 256).
  assign taken_next   = taken_q + 1'b1;
  assign pending      = start_gray != (taken_q ^ (taken_q >> 1));
  assign time_reached = 8'(ref_time - start_time) < 8'd128;
  assign due          = !start_timed || due_q || time_reached;
  assign start        = pending && due && gap_q == GAP_LAST && !discard_q && !clear;
  assign start_index  = taken_q[1:0];

  // Keep a timed start due once its time has come. A start that waits for
  // the gap longer than 127 cycles would otherwise look early again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_q <= 1'b0;
    end else begin
      due_q <= pending && due && !start && !clear;
    end
  end

  assign need_word  = state_q == TX_DATA && left_q == 4'd0 && !last_q && !clear;
  assign word_take  = (need_word || discard_q) && word_valid;
  assign underrun   = need_word && !word_valid;

  // End the frame early with a bad FCS on an underrun or a core reset
  assign abandon    = underrun || (clear && (state_q == TX_PREAMBLE || state_q == TX_DATA));
  assign finish     = state_q == TX_DATA && left_q == 4'd0 && last_q;
  assign fcs_bad    = abandon || bad_q;
  assign fcs_dibit  = {crc_q[30], crc_q[31]} ^ {2{!fcs_bad}};
  assign data_dibit = left_q == 4'd0 ? word_data[1:0] : word_q[1:0];

  mac_crc32 u_crc (
    .crc  (crc_q),
    .dibit(data_dibit),
    .next (crc_next)
  );

  // Count the dibits of the last word
  always_comb begin
    unique case (word_bytes)
      3'd1:    last_left = 4'd3;
      3'd2:    last_left = 4'd7;
      3'd3:    last_left = 4'd11;
      default: last_left = 4'd15;
    endcase
  end

  // Count idle cycles. The count starts full, so that the first frame after
  // reset leaves without a gap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_q <= GAP_LAST;
    end else if (tx_en_q) begin
      gap_q <= '0;
    end else if (gap_q != GAP_LAST) begin
      gap_q <= gap_q + 1'b1;
    end
  end

  // Flush the rest of a frame after an underrun
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_q <= 1'b0;
    end else if (clear) begin
      discard_q <= 1'b0;
    end else if (underrun) begin
      discard_q <= 1'b1;
    end else if (discard_q && word_valid && word_eof) begin
      discard_q <= 1'b0;
    end
  end

  // Sequence the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= TX_IDLE;
      txd_q       <= 2'b00;
      tx_en_q     <= 1'b0;
      count_q     <= '0;
      taken_q     <= '0;
      left_q      <= '0;
      last_q      <= 1'b0;
      bad_q       <= 1'b0;
      crc_q       <= '1;
      sfd_q       <= 1'b0;
      sfd_delay_q <= '0;
      underrun_q  <= 1'b0;
    end else begin
      // Toggle the SFD event two edges after the launch of the SFD's last
      // dibit, one edge after the far end samples it, as the receiver does
      sfd_delay_q <= {sfd_delay_q[0], 1'b0};
      if (sfd_delay_q[1]) begin
        sfd_q <= !sfd_q;
      end

      if (abandon || finish) begin
        state_q <= TX_FCS;
        txd_q   <= fcs_dibit;
        crc_q   <= crc_q << 2;
        count_q <= 5'd1;
        bad_q   <= fcs_bad;
        if (underrun) begin
          underrun_q <= !underrun_q;
        end
      end else begin
        unique case (state_q)
          TX_IDLE: begin
            if (start) begin
              state_q <= TX_PREAMBLE;
              tx_en_q <= 1'b1;
              txd_q   <= 2'b01;
              count_q <= 5'd1;
              taken_q <= taken_next;
              crc_q   <= '1;
            end
          end

          TX_PREAMBLE: begin
            if (count_q == 5'd31) begin
              state_q <= TX_DATA;
              txd_q   <= 2'b11;
              left_q  <= '0;
              last_q  <= 1'b0;
              sfd_delay_q[0] <= 1'b1;
            end else begin
              txd_q   <= 2'b01;
              count_q <= count_q + 1'b1;
            end
          end

          TX_DATA: begin
            if (left_q == 4'd0) begin
              txd_q  <= word_data[1:0];
              left_q <= word_eof ? last_left : 4'd15;
              last_q <= word_eof;
              bad_q  <= word_eof && word_bad;
              crc_q  <= crc_next;
            end else begin
              txd_q  <= word_q[1:0];
              left_q <= left_q - 1'b1;
              crc_q  <= crc_next;
            end
          end

          default: begin
            if (count_q == 5'd16) begin
              state_q <= TX_IDLE;
              tx_en_q <= 1'b0;
              txd_q   <= 2'b00;
            end else begin
              txd_q   <= fcs_dibit;
              crc_q   <= crc_q << 2;
              count_q <= count_q + 1'b1;
            end
          end
        endcase
      end

      // Drop the start count and event toggles with the crossing's other end
      if (clear) begin
        taken_q     <= '0;
        sfd_q       <= 1'b0;
        sfd_delay_q <= '0;
        underrun_q  <= 1'b0;
      end
    end
  end

  // Shift the word out two bits a cycle
  always_ff @(posedge clk) begin
    if (state_q == TX_DATA) begin
      word_q <= left_q == 4'd0 ? word_data[31:2] : word_q >> 2;
    end
  end

  assign rmii_txd        = txd_q;
  assign rmii_tx_en      = tx_en_q;
  assign sfd_toggle      = sfd_q;
  assign underrun_toggle = underrun_q;

endmodule
