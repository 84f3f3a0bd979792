// Offload array

module offload_array
  import beguinet_pkg::*;
#(
  parameter int ARRAY_CELLS = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       in_valid,
  input  logic [3:0][15:0] in_data,
  input  logic [3:0]       in_step,
  input  logic [3:0][7:0]  in_index,
  output logic [3:0]       in_ready,

  output logic [3:0]       out_valid,
  output logic [3:0][15:0] out_data,
  output logic [3:0]       port_idle,

  input  logic             pl_valid,
  input  logic [1:0]       pl_port,
  input  logic [1:0]       pl_index,
  input  logic [127:0]     pl_data,
  input  logic             pl_clear
);

  // Check that the cells fit in a plane
  if (ARRAY_CELLS < 8 || 32 + CELL_BITS * ARRAY_CELLS > PLANE_BITS) begin : g_cells_check
    $error("ARRAY_CELLS = %0d: the cells need 8 to 16 of them in a %0d-bit plane", ARRAY_CELLS, PLANE_BITS);
  end

  // Register the reload bus before it fans out to the cells. Fields land one cycle after their
  // beat, which is still ahead of the first step, since rl_done follows the last beat by a cycle.
  logic         load_valid;
  logic [1:0]   load_port;
  logic [1:0]   load_index;
  logic [127:0] load_data;
  logic         load_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      load_valid <= 1'b0;
    else
      load_valid <= pl_valid;
  end

  // Load the bus only with a beat, because every reader also needs load_valid
  always_ff @(posedge clk) begin
    if (pl_valid) begin
      load_port  <= pl_port;
      load_index <= pl_index;
      load_data  <= pl_data;
      load_clear <= pl_clear;
    end
  end

  // Schedule the steps
  logic [3:0][7:0]  head_index;
  logic [3:0]       next_port;
  logic             next_last;
  logic [1:0]       next_window;
  logic [3:0]       step_port;
  logic             step_first;
  logic             step_last;
  logic [15:0]      step_data;
  logic [3:0]       pass_valid;
  logic [3:0][15:0] pass_data;

  array_sched u_sched (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_step      (in_step),
    .in_index     (in_index),
    .in_ready     (in_ready),
    .head_index   (head_index),
    .next_port    (next_port),
    .next_last    (next_last),
    .step_port    (step_port),
    .step_first   (step_first),
    .step_last    (step_last),
    .step_data    (step_data),
    .pass_valid   (pass_valid),
    .pass_data    (pass_data),
    .port_idle    (port_idle)
  );

  array_plane u_plane (
    .clk          (clk),
    .load_valid   (load_valid),
    .load_port    (load_port),
    .load_index   (load_index),
    .load_data    (load_data[31:0]),
    .head_index   (head_index),
    .next_port    (next_port),
    .next_window  (next_window)
  );

  // Build the ring of cells
  logic [ARRAY_CELLS-1:0][3:0][15:0] r0;
  logic [ARRAY_CELLS-1:0][3:0]       eq;
  logic [ARRAY_CELLS-1:0][3:0]       lt;
  logic [ARRAY_CELLS-1:0]            out_write;
  logic [ARRAY_CELLS-1:0][15:0]      out_value;

  for (genvar position = 0; position < ARRAY_CELLS; position++) begin : g_cell
    array_cell #(
      .CELL         (position)
    ) u_cell (
      .clk          (clk),
      .rst_n        (rst_n),
      .load_valid   (load_valid),
      .load_port    (load_port),
      .load_index   (load_index),
      .load_data    (load_data),
      .load_clear   (load_clear),
      .next_port    (next_port),
      .next_last    (next_last),
      .next_window  (next_window),
      .step_data    (step_data),
      .left_r0      (r0[(position + ARRAY_CELLS - 1) % ARRAY_CELLS]),
      .right_r0     (r0[(position + 1) % ARRAY_CELLS]),
      .left_eq      (eq[(position + ARRAY_CELLS - 1) % ARRAY_CELLS]),
      .left_lt      (lt[(position + ARRAY_CELLS - 1) % ARRAY_CELLS]),
      .r0           (r0[position]),
      .eq           (eq[position]),
      .lt           (lt[position]),
      .out_write    (out_write[position]),
      .out_value    (out_value[position])
    );
  end

  // Let the lowest writing cell set the port output
  logic [ARRAY_CELLS-1:0] out_winner;
  logic                   out_taken;
  logic [15:0]            out_next;

  always_comb begin
    out_taken = 1'b0;
    out_next  = '0;
    for (int position = 0; position < ARRAY_CELLS; position++) begin
      out_winner[position] = out_write[position] && !out_taken;
      out_taken        = out_taken || out_write[position];
      out_next        |= {16{out_winner[position]}} & out_value[position];
    end
  end

  // Update the port output registers
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    always_ff @(posedge clk) begin
      if (pass_valid[port])
        out_data[port] <= pass_data[port];
      else if (step_port[port])
        out_data[port] <= out_taken ? out_next : step_first ? step_data : out_data[port];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= '0;
    else
      out_valid <= pass_valid | (step_port & {PORTS{step_last}});
  end

endmodule
