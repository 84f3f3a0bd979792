// Offload array windows

module array_plane
  import beguinet_pkg::*;
(
  input  logic            clk,

  input  logic            load_valid,
  input  logic [1:0]      load_port,
  input  logic [1:0]      load_index,
  input  logic [31:0]     load_data,

  input  logic [3:0][7:0] head_index,
  input  logic [3:0]      next_port,
  output logic [1:0]      next_window
);

  logic [3:0][7:0] first0;
  logic [3:0][7:0] last0;
  logic [3:0][7:0] first1;
  logic [3:0][7:0] last1;
  logic [3:0][1:0] window_open;

  // Store the window bounds of every port
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    always_ff @(posedge clk) begin
      if (load_valid && load_index == 2'd0 && load_port == 2'(port)) begin
        first0[port] <= load_data[7:0];
        last0[port]  <= load_data[15:8];
        first1[port] <= load_data[23:16];
        last1[port]  <= load_data[31:24];
      end
    end

    assign window_open[port][0] = head_index[port] >= first0[port] && head_index[port] <= last0[port];
    assign window_open[port][1] = head_index[port] >= first1[port] && head_index[port] <= last1[port];
  end

  // Select the windows of the next step
  always_comb begin
    next_window = '0;
    for (int port = 0; port < PORTS; port++)
      next_window |= {2{next_port[port]}} & window_open[port];
  end

endmodule
