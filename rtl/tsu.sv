// Time-stamp unit

module tsu (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ref_clk,
  input  logic             ref_rst_n,
  input  logic             sync_in,
  output logic             sync_out,
  input  logic [3:0]       rx_sfd,
  input  logic [3:0]       tx_sfd,
  output logic [3:0][95:0] rx_stamp,
  output logic [3:0][95:0] tx_stamp,
  input  logic [7:0]       incr_ns,
  input  logic [31:0]      incr_frac,
  input  logic             time_load,
  input  logic [95:0]      time_set,
  input  logic [31:0]      sync_out_period,
  output logic [95:0]      time_now,
  output logic [63:0]      sync_in_ns,
  output logic             sync_in_event
);

  localparam int PORTS = 4;
  localparam logic [5:0] PULSE_CYCLES = 6'd50;

  typedef enum logic [1:0] {
    EDGE_OFF,
    EDGE_DIVIDE,
    EDGE_RUN
  } edge_state_t;

  logic [95:0]  time_q;
  logic [63:0]  time_ns;
  logic         sync_in_ref_q;
  logic         sync_in_core;
  logic         sync_in_prev_q;

  edge_state_t  edge_state_q;
  logic [31:0]  period_q;
  logic [63:0]  snapshot_q;
  logic [63:0]  dividend_q;
  logic [32:0]  remainder_q;
  logic [32:0]  remainder_shift;
  logic [6:0]   divide_count_q;
  logic [63:0]  next_edge_q;
  logic         out_toggle_q;

  logic         out_toggle_ref;
  logic         out_toggle_prev_q;
  logic [5:0]   pulse_count_q;
  logic         sync_out_q;

  // Advance the time base with one full 96-bit add. A carry registered
  // between the halves would leave the time 2^32 ns early after a wrap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_q <= '0;
    end else if (time_load) begin
      time_q <= time_set;
    end else begin
      time_q <= time_q + {56'd0, incr_ns, incr_frac};
    end
  end

  assign time_now = time_q;
  assign time_ns  = time_q[95:32];

  // Stamp the SFD events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_stamp <= '0;
      tx_stamp <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (rx_sfd[port]) begin
          rx_stamp[port] <= time_q;
        end
        if (tx_sfd[port]) begin
          tx_stamp[port] <= time_q;
        end
      end
    end
  end

  // Sample sync_in on REF_CLK and bring it across
  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      sync_in_ref_q <= 1'b0;
    end else begin
      sync_in_ref_q <= sync_in;
    end
  end

  sync_2ff u_sync_in (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (sync_in_ref_q),
    .q    (sync_in_core)
  );

  // Capture the time on a rising edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_in_prev_q <= 1'b0;
      sync_in_event  <= 1'b0;
      sync_in_ns     <= '0;
    end else begin
      sync_in_prev_q <= sync_in_core;
      sync_in_event  <= sync_in_core && !sync_in_prev_q;
      if (sync_in_core && !sync_in_prev_q) begin
        sync_in_ns <= time_ns;
      end
    end
  end

  // Find the next multiple of the period after a new period or time. The
  // remainder takes one bit a cycle, 64 cycles in all.
  assign remainder_shift = {remainder_q[31:0], dividend_q[63]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_state_q   <= EDGE_OFF;
      period_q       <= '0;
      divide_count_q <= '0;
      out_toggle_q   <= 1'b0;
    end else if (time_load || sync_out_period != period_q) begin
      edge_state_q <= EDGE_OFF;
      period_q     <= sync_out_period;
    end else begin
      unique case (edge_state_q)
        EDGE_OFF: begin
          if (period_q != '0) begin
            edge_state_q   <= EDGE_DIVIDE;
            divide_count_q <= '0;
          end
        end
        EDGE_DIVIDE: begin
          divide_count_q <= divide_count_q + 7'd1;
          if (divide_count_q == 7'd64) begin
            edge_state_q <= EDGE_RUN;
          end
        end
        default: begin
          if (time_ns >= next_edge_q) begin
            out_toggle_q <= !out_toggle_q;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    unique case (edge_state_q)
      EDGE_OFF: begin
        if (period_q != '0) begin
          snapshot_q  <= time_ns;
          dividend_q  <= time_ns;
          remainder_q <= '0;
        end
      end
      EDGE_DIVIDE: begin
        if (divide_count_q == 7'd64) begin
          next_edge_q <= snapshot_q - 64'(remainder_q) + {32'd0, period_q};
        end else begin
          dividend_q  <= dividend_q << 1;
          remainder_q <= remainder_shift >= {1'b0, period_q} ? remainder_shift - {1'b0, period_q}
                                                           : remainder_shift;
        end
      end
      default: begin
        if (time_ns >= next_edge_q) begin
          next_edge_q <= next_edge_q + {32'd0, period_q};
        end
      end
    endcase
  end

  // Stretch each crossing into a 50-cycle pulse from a REF_CLK register
  sync_2ff u_sync_out (
    .clk  (ref_clk),
    .rst_n(ref_rst_n),
    .d    (out_toggle_q),
    .q    (out_toggle_ref)
  );

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      out_toggle_prev_q <= 1'b0;
      pulse_count_q     <= '0;
      sync_out_q        <= 1'b0;
    end else begin
      out_toggle_prev_q <= out_toggle_ref;
      if (out_toggle_ref != out_toggle_prev_q) begin
        pulse_count_q <= PULSE_CYCLES - 6'd1;
        sync_out_q    <= 1'b1;
      end else if (pulse_count_q != '0) begin
        pulse_count_q <= pulse_count_q - 6'd1;
      end else begin
        sync_out_q <= 1'b0;
      end
    end
  end

  assign sync_out = sync_out_q;

endmodule
