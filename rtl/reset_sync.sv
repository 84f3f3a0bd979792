// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  // Assert asynchronously, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Bypass in test mode so the pin controls every reset. A kit mux is used
  // because a mux built of gates may glitch on a reset line.
  sg13g2_mux2_1 u_bypass (
    .A0(stage2_q),
    .A1(rst_n),
    .S (test_mode),
    .X (rst_n_out)
  );

endmodule
