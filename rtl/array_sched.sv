// Offload array step scheduler

module array_sched
  import beguinet_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       in_valid,
  input  logic [3:0][15:0] in_data,
  input  logic [3:0]       in_step,
  input  logic [3:0][7:0]  in_index,
  output logic [3:0]       in_ready,

  output logic [3:0][7:0]  head_index,
  output logic [3:0]       next_port,
  output logic             next_last,

  output logic [3:0]       step_port,
  output logic             step_first,
  output logic             step_last,
  output logic [15:0]      step_data,

  output logic [3:0]       pass_valid,
  output logic [3:0][15:0] pass_data,
  output logic [3:0]       port_idle
);

  logic [3:0]       head_valid;
  logic [3:0]       head_step;
  logic [3:0][15:0] head_data;
  logic [3:0]       tail_valid;
  logic [3:0]       tail_step;
  logic [3:0][15:0] tail_data;
  logic [3:0][7:0]  tail_index;
  logic [3:0][2:0]  phase;
  logic [3:0]       phase_first;
  logic [3:0]       phase_last;
  logic [3:0]       request;
  logic [3:0]       push;
  logic [3:0]       pop;
  logic [1:0]       last_grant;
  logic [1:0]       next_grant;
  logic             next_first;
  logic [15:0]      next_data;

  assign in_ready  = ~tail_valid;
  assign push      = in_valid & in_ready;
  assign request   = head_valid & head_step;
  assign port_idle = ~head_valid & ~step_port;

  // Pass a half-word without steps once the port has no step in flight
  assign pass_valid = head_valid & ~head_step & ~step_port;
  assign pass_data  = head_data;

  // Pick the next port in round robin order
  always_comb begin
    next_port  = '0;
    next_grant = last_grant;
    for (int offset = 1; offset <= PORTS; offset++) begin
      if (next_port == '0 && request[2'(last_grant + offset)]) begin
        next_port[2'(last_grant + offset)] = 1'b1;
        next_grant = 2'(last_grant + offset);
      end
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      phase_first[port] = phase[port] == 3'd0;
      phase_last[port]  = phase[port] == 3'(STEPS - 1);
    end
  end

  assign next_first = |(next_port & phase_first);
  assign next_last  = |(next_port & phase_last);
  assign pop        = (next_port & phase_last) | pass_valid;

  always_comb begin
    next_data = '0;
    for (int port = 0; port < PORTS; port++)
      next_data |= {16{next_port[port]}} & head_data[port];
  end

  // Queue of two half-words per port
  for (genvar port = 0; port < PORTS; port++) begin : g_queue
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_valid[port] <= 1'b0;
        tail_valid[port] <= 1'b0;
        phase[port]      <= '0;
      end else begin
        head_valid[port] <= tail_valid[port] | (head_valid[port] & ~pop[port]) | push[port];
        tail_valid[port] <= (tail_valid[port] | push[port]) & head_valid[port] & ~pop[port];
        if (next_port[port])
          phase[port] <= phase_last[port] ? 3'd0 : phase[port] + 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (push[port]) begin
        tail_data[port]  <= in_data[port];
        tail_step[port]  <= in_step[port];
        tail_index[port] <= in_index[port];
      end
      if (tail_valid[port] && pop[port]) begin
        head_data[port]  <= tail_data[port];
        head_step[port]  <= tail_step[port];
        head_index[port] <= tail_index[port];
      end else if (push[port] && (pop[port] || !head_valid[port])) begin
        head_data[port]  <= in_data[port];
        head_step[port]  <= in_step[port];
        head_index[port] <= in_index[port];
      end
    end
  end

  // Step stage registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= '0;
      step_port  <= '0;
      step_first <= 1'b0;
      step_last  <= 1'b0;
    end else begin
      last_grant <= next_grant;
      step_port  <= next_port;
      step_first <= next_first;
      step_last  <= next_last;
    end
  end

  always_ff @(posedge clk)
    step_data <= next_data;

endmodule
