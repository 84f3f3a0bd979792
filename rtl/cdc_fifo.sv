// Asynchronous FIFO, depth 8

module cdc_fifo #(
  parameter int WIDTH = 37
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_clear,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  input  logic             rd_take,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDR_BITS = 3;
  localparam int DEPTH = 1 << ADDR_BITS;

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  logic [ADDR_BITS:0] wr_bin_q, wr_gray_q, wr_bin_next;
  logic [ADDR_BITS:0] rd_bin_q, rd_gray_q, rd_bin_next;
  logic [ADDR_BITS:0] wr_gray_sync, rd_gray_sync;
  logic               wr_push, rd_pop;

  // Write a word
  assign wr_ready    = !wr_clear && wr_gray_q != {~rd_gray_sync[ADDR_BITS:ADDR_BITS-1],
                                                  rd_gray_sync[ADDR_BITS-2:0]};
  assign wr_push     = wr_valid && wr_ready;
  assign wr_bin_next = wr_bin_q + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else if (wr_clear) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else if (wr_push) begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= to_gray(wr_bin_next);
    end
  end

  // Clock each row only on its own write. Synthesis gates no register
  // behind the test clock mux, so the REF_CLK rows get their gates here.
  // Each row is a register of its own, because rows on clocks of their own
  // do not form one memory.
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic             row_write;
    logic             row_clk;
    logic [WIDTH-1:0] word_q;

    assign row_write = wr_push && wr_bin_q[ADDR_BITS-1:0] == ADDR_BITS'(row);

    clock_gate u_row_gate (
      .clk        (wr_clk),
      .enable     (row_write),
      .test_enable(1'b0),
      .gclk       (row_clk)
    );

    always_ff @(posedge row_clk) begin
      word_q <= wr_data;
    end

    assign memory[row] = word_q;
  end

  // Read a word
  assign rd_valid    = !rd_clear && rd_gray_q != wr_gray_sync;
  assign rd_pop      = rd_take && rd_valid;
  assign rd_bin_next = rd_bin_q + 1'b1;
  assign rd_data     = memory[rd_bin_q[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
    end else if (rd_clear) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
    end else if (rd_pop) begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= to_gray(rd_bin_next);
    end
  end

  // Synchronize the pointers
  for (genvar bit_index = 0; bit_index <= ADDR_BITS; bit_index++) begin : g_sync
    sync_2ff u_sync_wr_ptr (
      .clk  (rd_clk),
      .rst_n(rd_rst_n),
      .d    (wr_gray_q[bit_index]),
      .q    (wr_gray_sync[bit_index])
    );

    sync_2ff u_sync_rd_ptr (
      .clk  (wr_clk),
      .rst_n(wr_rst_n),
      .d    (rd_gray_q[bit_index]),
      .q    (rd_gray_sync[bit_index])
    );
  end

endmodule
