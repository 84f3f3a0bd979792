// RMII receiver

module mac_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [1:0]  rmii_rxd,
  input  logic        rmii_crs_dv,
  input  logic        rmii_rx_er,
  input  logic [7:0]  ref_time,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_eof,
  output logic [2:0]  word_bytes,
  output logic        word_bad,
  output logic [7:0]  word_time,
  output logic        sfd_toggle
);

  localparam logic [31:0] CRC_RESIDUE = 32'hC704_DD7B;
  localparam logic [10:0] MIN_BYTES = 11'd64;
  localparam logic [10:0] MAX_BYTES = 11'd1522;
  localparam logic [10:0] HEADER_LAST = 11'd19;

  typedef enum logic [1:0] {
    RX_DROP,
    RX_HUNT,
    RX_FRAME
  } rx_state_t;

  rx_state_t   state_q;
  logic [1:0]  rxd_q;
  logic        crs_dv_q;
  logic        rx_er_q;
  logic        preamble_q;
  logic [3:0]  index_q;
  logic        full_q;
  logic [31:0] word_q;
  logic [7:0]  time_q;
  logic [31:0] crc_q;
  logic [31:0] crc_next;
  logic [10:0] count_q;
  logic        error_q;
  logic        sfd_q;
  logic        sfd_seen;
  logic        dribble;
  logic        header_end;

  // Sample the pins. Take the line as busy out of reset, so that a frame
  // already under way is dropped whole rather than entered in the middle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxd_q    <= 2'b00;
      crs_dv_q <= 1'b1;
      rx_er_q  <= 1'b0;
    end else begin
      rxd_q    <= rmii_rxd;
      crs_dv_q <= rmii_crs_dv;
      rx_er_q  <= rmii_rx_er;
    end
  end

  assign sfd_seen = crs_dv_q && preamble_q && rxd_q == 2'b11;

  mac_crc32 u_crc (
    .crc  (crc_q),
    .dibit(rxd_q),
    .next (crc_next)
  );

  // Track the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q    <= RX_DROP;
      preamble_q <= 1'b0;
      index_q    <= '0;
      full_q     <= 1'b0;
      crc_q      <= '1;
      count_q    <= '0;
      error_q    <= 1'b0;
      sfd_q      <= 1'b0;
    end else begin
      preamble_q <= crs_dv_q && rxd_q == 2'b01;

      unique case (state_q)
        RX_DROP: begin
          if (!crs_dv_q) begin
            state_q <= RX_HUNT;
          end
        end

        RX_HUNT: begin
          if (sfd_seen) begin
            state_q <= clear ? RX_DROP : RX_FRAME;
            index_q <= '0;
            full_q  <= 1'b0;
            crc_q   <= '1;
            count_q <= '0;
            error_q <= rx_er_q;
            sfd_q   <= !sfd_q;
          end
        end

        default: begin
          if (clear) begin
            state_q <= RX_DROP;
          end else if (!crs_dv_q) begin
            state_q <= RX_HUNT;
          end else begin
            index_q <= index_q + 1'b1;
            full_q  <= index_q == 4'd15;
            crc_q   <= crc_next;
            error_q <= error_q || rx_er_q;
            if (index_q[1:0] == 2'd3 && count_q != '1) begin
              count_q <= count_q + 1'b1;
            end
          end
        end
      endcase

      // Drop the toggle with the crossing's other end
      if (clear) begin
        sfd_q <= 1'b0;
      end
    end
  end

  // Pack dibits in arrival order, first byte in bits 7:0. Decode the slot
  // with constant selects, because Yosys writes a variable part-select as a
  // select at a negative offset, which Verilator reads wrongly.
  always_ff @(posedge clk) begin
    if (state_q == RX_FRAME && crs_dv_q) begin
      for (int slot = 0; slot < 16; slot++) begin
        if (index_q == 4'(slot)) begin
          word_q[2*slot +: 2] <= rxd_q;
        end
      end
    end
  end

  // Record the time of the edge that sampled the last dibit of byte 19.
  // It travels with every later word and is used with header word 4.
  assign header_end = state_q == RX_FRAME && crs_dv_q && index_q == 4'd15
                      && count_q == HEADER_LAST;

  always_ff @(posedge clk) begin
    if (header_end) begin
      time_q <= ref_time;
    end
  end

  // Hand a full word on once the next dibit shows whether the frame goes on
  assign dribble    = !full_q && index_q[1:0] != 2'd0;
  assign word_valid = state_q == RX_FRAME && (full_q || !crs_dv_q);
  assign word_data  = word_q;
  assign word_eof   = !crs_dv_q;
  assign word_bad   = error_q || dribble || crc_q != CRC_RESIDUE
                   || count_q < MIN_BYTES || count_q > MAX_BYTES;
  assign word_time  = time_q;
  assign sfd_toggle = sfd_q;

  // Count the bytes of the last word, a partial byte included
  always_comb begin
    if (full_q || index_q > 4'd12) begin
      word_bytes = 3'd4;
    end else if (index_q > 4'd8) begin
      word_bytes = 3'd3;
    end else if (index_q > 4'd4) begin
      word_bytes = 3'd2;
    end else begin
      word_bytes = 3'd1;
    end
  end

endmodule
