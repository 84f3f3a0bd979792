// Context store

module ctx_store
  import beguinet_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic [3:0]       rl_req,
  input  logic [3:0][5:0]  rl_context,
  output logic [3:0]       rl_done,

  output logic             pl_valid,
  output logic [1:0]       pl_port,
  output logic [1:0]       pl_index,
  output logic [127:0]     pl_data,
  output logic             pl_clear,

  input  logic             host_req,
  input  logic             host_wr,
  input  logic [9:0]       host_addr,
  input  logic [31:0]      host_wdata,
  output logic             host_ack,
  output logic [31:0]      host_rdata
);

  // Pick the next reload in round robin order
  logic [3:0] waiting;
  logic [3:0] pending;
  logic [3:0] grant;
  logic [1:0] grant_port;
  logic [1:0] last_grant;
  logic       active;

  assign waiting = active ? 4'd0 : rl_req & ~pending;

  always_comb begin
    grant      = '0;
    grant_port = last_grant;
    for (int offset = 1; offset <= PORTS; offset++) begin
      if (grant == '0 && waiting[2'(last_grant + offset)]) begin
        grant[2'(last_grant + offset)] = 1'b1;
        grant_port = 2'(last_grant + offset);
      end
    end
  end

  // Read four beats from both SRAMs
  logic [1:0] beat;
  logic [1:0] reload_port;
  logic [5:0] reload_context;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      beat       <= '0;
      last_grant <= '0;
    end else begin
      last_grant <= grant_port;
      if (grant != '0)
        active <= 1'b1;
      else if (beat == 2'd3)
        active <= 1'b0;
      if (active)
        beat <= beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (grant != '0) begin
      reload_port    <= grant_port;
      reload_context <= rl_context[grant_port];
    end
  end

  // Start a host access when no reload holds the SRAMs. The host holds host_req and host_addr until
  // host_ack, so host_addr still selects the read data when it returns.
  logic       host_start;
  logic       host_wait;
  logic       host_done;
  logic [5:0] host_context;
  logic [2:0] host_plane_word;
  logic       host_upper;

  assign host_context    = host_addr[9:4];
  assign host_plane_word = host_addr[3:1];
  assign host_upper      = host_addr[0];
  assign host_start      = host_req && !active && !host_wait && !host_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait <= 1'b0;
      host_done <= 1'b0;
    end else begin
      host_wait <= host_start;
      host_done <= host_wait;
    end
  end

  // Drive both SRAMs
  logic [7:0]  address;
  logic [63:0] write_mask;
  logic [63:0] rdata_a;
  logic [63:0] rdata_b;

  assign address    = active ? {reload_context, beat} : {host_context, host_plane_word[1:0]};
  assign write_mask = host_upper ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  sram_256x64 u_ram_a (
    .clk       (clk),
    .test_mode (test_mode),
    .cs        (active || (host_start && !host_plane_word[2])),
    .we        (host_start && host_wr),
    .addr      (address),
    .wdata     ({host_wdata, host_wdata}),
    .wmask     (write_mask),
    .rdata     (rdata_a)
  );

  sram_256x64 u_ram_b (
    .clk       (clk),
    .test_mode (test_mode),
    .cs        (active || (host_start && host_plane_word[2])),
    .we        (host_start && host_wr),
    .addr      (address),
    .wdata     ({host_wdata, host_wdata}),
    .wmask     (write_mask),
    .rdata     (rdata_b)
  );

  logic [63:0] host_word;

  assign host_word  = host_plane_word[2] ? rdata_b : rdata_a;
  assign host_rdata = host_upper ? host_word[63:32] : host_word[31:0];
  assign host_ack   = host_done;

  // Follow each beat to the reload bus
  logic       read_valid;
  logic [1:0] read_port;
  logic [1:0] read_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      pl_valid   <= 1'b0;
      pending    <= '0;
      rl_done    <= '0;
    end else begin
      read_valid <= active;
      pl_valid   <= read_valid;
      for (int port = 0; port < PORTS; port++)
        rl_done[port] <= pl_valid && pl_index == 2'd3 && pl_port == 2'(port);
      pending <= (pending | grant) & ~rl_done;
    end
  end

  always_ff @(posedge clk) begin
    read_port  <= reload_port;
    read_index <= beat;
    pl_port    <= read_port;
    pl_index   <= read_index;
  end

  assign pl_data  = {rdata_b, rdata_a};
  assign pl_clear = pl_valid && pl_index == 2'd0;

endmodule
