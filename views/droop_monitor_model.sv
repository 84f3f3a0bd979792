// Droop monitor behavioural model

// Name the module after the macro, so the model takes its place in simulation.
/* verilator lint_off DECLFILENAME */
module droop_monitor (
  input  logic        clk,
  input  logic        enable,
  input  logic        start,
  output logic [11:0] count,
  output logic        done
);

  localparam int WINDOW = 64;

  logic [6:0]  timer_q;
  logic [11:0] count_q;
  logic        done_q;

  // Scale the supply to a count. The count is taken as proportional to the
  // supply, after Power Supply Noise Management, section 4.1 (ring oscillator
  // based detector scheme).
  function automatic logic [11:0] supply_count(input int supply_mv);
    int scaled;
    scaled = supply_mv * 3 / 2;
    if (scaled < 0) return 12'd0;
    if (scaled > 4095) return 12'hFFF;
    return 12'(scaled);
  endfunction

  // Run one sample window
  always_ff @(posedge clk) begin
    if (!enable) begin
      timer_q <= '0;
      count_q <= '0;
      done_q  <= 1'b0;
    end else begin
      done_q <= 1'b0;
      if (timer_q != 0) begin
        timer_q <= timer_q - 7'd1;
        if (timer_q == 7'd1) begin
          count_q <= supply_count(droop_supply_pkg::supply_mv);
          done_q  <= 1'b1;
        end
      end else if (start) begin
        timer_q <= 7'(WINDOW);
      end
    end
  end

  assign count = enable ? count_q : 12'd0;
  assign done  = done_q;

endmodule
/* verilator lint_on DECLFILENAME */
