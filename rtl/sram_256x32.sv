// 256 x 32 single-port SRAM

module sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        cs,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,
  output logic [31:0] rdata
);

  logic [31:0] dout;
  logic        read_q;
  logic        read_clk;
  logic [31:0] rdata_q;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_ram (
    .A_CLK      (clk),
    .A_MEN      (cs),
    .A_WEN      (cs & we),
    .A_REN      (cs & ~we),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       (wmask),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN ('0),
    .A_BIST_BM  ('0)
  );

  // Track the read issued on the last edge
  always_ff @(posedge clk) begin
    read_q <= cs & ~we;
  end

  // Load the output register after a read. In test mode it loads zero on
  // every edge instead, so that the macro output cannot put an unknown value
  // on a scan chain and the register keeps its clock for capture. The gate
  // is written out because synthesis kept this enable as a multiplexer.
  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_q || test_mode),
    .test_enable(1'b0),
    .gclk       (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata_q <= test_mode ? 32'd0 : dout;
  end

  assign rdata = rdata_q;

endmodule
