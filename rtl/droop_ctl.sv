// Droop monitor control

module droop_ctl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic [15:0] period,
  input  logic [11:0] thresh,
  input  logic        min_reset,
  output logic [11:0] last,
  output logic [11:0] min,
  output logic        alarm,
  output logic        mon_enable,
  output logic        mon_start,
  input  logic [11:0] mon_count,
  input  logic        mon_done
);

  logic        done;
  logic        enable_q;
  logic [15:0] timer_q;
  logic        start_q;
  logic        busy_q;
  logic        captured_q;
  logic [11:0] last_q;
  logic [11:0] min_q;
  logic        alarm_q;

  // Ignore done in test mode. The monitor output is unknown to the tester and
  // must not reach a scan chain.
  assign done = mon_done & ~test_mode;

  // Start a sample every period while enabled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      timer_q  <= '0;
      start_q  <= 1'b0;
      busy_q   <= 1'b0;
    end else begin
      enable_q <= enable;
      start_q  <= 1'b0;
      if (!enable_q) begin
        timer_q <= period;
        busy_q  <= 1'b0;
      end else begin
        if (timer_q <= 16'd1) begin
          timer_q <= period;
          if (!busy_q) begin
            start_q <= 1'b1;
            busy_q  <= 1'b1;
          end
        end else begin
          timer_q <= timer_q - 16'd1;
        end
        if (done) begin
          busy_q <= 1'b0;
        end
      end
    end
  end

  assign mon_enable = enable_q;
  assign mon_start  = start_q;

  // Load the count only when it is new. In test mode load zero on every edge
  // instead, which keeps the monitor output off the scan chains and keeps the
  // register clocked for capture.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q <= '0;
    end else if (done || test_mode) begin
      last_q <= test_mode ? 12'd0 : mon_count;
    end
  end

  // Track the lowest count and raise the alarm
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_q <= 1'b0;
      min_q      <= 12'hFFF;
      alarm_q    <= 1'b0;
    end else begin
      captured_q <= done;
      alarm_q    <= captured_q && (last_q < thresh);
      if (min_reset) begin
        min_q <= 12'hFFF;
      end else if (captured_q && last_q < min_q) begin
        min_q <= last_q;
      end
    end
  end

  assign last  = last_q;
  assign min   = min_q;
  assign alarm = alarm_q;

endmodule
