// Forwarding and slot table

module fwd_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        lk_rd,
  input  logic [7:0]  lk_row,
  output logic [31:0] lk_data,

  input  logic        host_req,
  input  logic        host_wr,
  input  logic [7:0]  host_row,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata
);

  // Give the host a cycle that no lookup uses. The host holds host_req until host_ack, so a started
  // access blocks the next one until then.
  logic host_start;
  logic host_wait;
  logic host_done;

  assign host_start = host_req && !lk_rd && !host_wait && !host_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait <= 1'b0;
      host_done <= 1'b0;
    end else begin
      host_wait <= host_start;
      host_done <= host_wait;
    end
  end

  sram_256x32 u_ram (
    .clk       (clk),
    .test_mode (test_mode),
    .cs        (lk_rd || host_start),
    .we        (host_start && host_wr),
    .addr      (lk_rd ? lk_row : host_row),
    .wdata     (host_wdata),
    .wmask     ('1),
    .rdata     (lk_data)
  );

  assign host_ack   = host_done;
  assign host_rdata = lk_data;

endmodule
