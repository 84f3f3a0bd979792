// Frame buffer crossbar

module crossbar (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      src_valid,
  input  logic [3:0][1:0] src_dest,
  input  logic [3:0][31:0] src_data,
  input  logic [3:0]      src_last,
  input  logic [3:0][2:0] src_bytes,
  input  logic [3:0]      src_bad,

  output logic [3:0]       xb_valid,
  output logic [3:0][31:0] xb_data,
  output logic [3:0]       xb_last,
  output logic [3:0][2:0]  xb_bytes,
  output logic [3:0]       xb_bad
);

  localparam int PORTS = 4;

  logic [PORTS-1:0][PORTS-1:0] route;
  logic [PORTS-1:0]            any;
  logic [PORTS-1:0][31:0]      data;
  logic [PORTS-1:0]            last;
  logic [PORTS-1:0][2:0]       bytes;
  logic [PORTS-1:0]            bad;

  // Pick the source of each egress port
  always_comb begin
    for (int egress = 0; egress < PORTS; egress++) begin
      data[egress]  = '0;
      last[egress]  = 1'b0;
      bytes[egress] = '0;
      bad[egress]   = 1'b0;
      for (int source = 0; source < PORTS; source++) begin
        route[egress][source] = src_valid[source] && src_dest[source] == 2'(egress);
        data[egress]  |= {32{route[egress][source]}} & src_data[source];
        last[egress]  |= route[egress][source] & src_last[source];
        bytes[egress] |= {3{route[egress][source]}} & src_bytes[source];
        bad[egress]   |= route[egress][source] & src_bad[source];
      end
      any[egress] = route[egress] != '0;
    end
  end

  // Register at the egress side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xb_valid <= '0;
    end else begin
      xb_valid <= any;
    end
  end

  // Load a word only where one passes; egress reads them with xb_valid alone
  always_ff @(posedge clk) begin
    for (int egress = 0; egress < PORTS; egress++) begin
      if (any[egress]) begin
        xb_data[egress]  <= data[egress];
        xb_last[egress]  <= last[egress];
        xb_bytes[egress] <= bytes[egress];
        xb_bad[egress]   <= bad[egress];
      end
    end
  end

endmodule
