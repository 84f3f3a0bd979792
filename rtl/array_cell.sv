// Offload array cell

module array_cell
  import beguinet_pkg::*;
#(
  parameter int CELL = 0
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             load_valid,
  input  logic [1:0]       load_port,
  input  logic [1:0]       load_index,
  input  logic [127:0]     load_data,
  input  logic             load_clear,

  input  logic [3:0]       next_port,
  input  logic             next_last,
  input  logic [1:0]       next_window,

  input  logic [15:0]      step_data,
  input  logic [3:0][15:0] left_r0,
  input  logic [3:0][15:0] right_r0,
  input  logic [3:0]       left_eq,
  input  logic [3:0]       left_lt,
  output logic [3:0][15:0] r0,
  output logic [3:0]       eq,
  output logic [3:0]       lt,
  output logic             out_write,
  output logic [15:0]      out_value
);

  // Cell fields start above the 32 bits of window bounds
  localparam int FIELD_BASE = 32 + CELL * CELL_BITS;

  logic [3:0][CELL_BITS-1:0] field;
  logic [CELL_BITS-1:0]      field_load;
  logic [CELL_BITS-1:0]      field_in;
  logic [3:0]                clear;

  logic [3:0][3:0][15:0]     registers;

  // Pick this cell's bits out of the two plane words of a beat
  always_comb begin
    for (int bit_index = 0; bit_index < CELL_BITS; bit_index++) begin
      field_load[bit_index] = load_valid && load_index == 2'((FIELD_BASE + bit_index) / 64);
      field_in[bit_index]   = load_data[(FIELD_BASE + bit_index) / 256 * 64 + (FIELD_BASE + bit_index) % 64];
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++)
      for (int bit_index = 0; bit_index < CELL_BITS; bit_index++)
        if (field_load[bit_index] && load_port == 2'(port))
          field[port][bit_index] <= field_in[bit_index];
  end

  // Decode the next step's fields
  logic [CELL_BITS-1:0] next_field;
  logic [3:0]           next_op;
  logic [2:0]           next_a;
  logic [1:0]           next_b;
  logic [1:0]           next_dst;
  logic [1:0]           next_win;
  logic                 next_window_ok;
  logic                 next_execute;
  logic                 next_writes;

  always_comb begin
    next_field = '0;
    for (int port = 0; port < PORTS; port++)
      next_field |= {CELL_BITS{next_port[port]}} & field[port];
  end

  assign next_op  = next_field[F_OP +: 4];
  assign next_a   = next_field[F_A_SEL +: 3];
  assign next_b   = next_field[F_B_SEL +: 2];
  assign next_dst = next_field[F_DST +: 2];
  assign next_win = next_field[F_WIN +: 2];

  always_comb begin
    case (next_win)
      WIN_0:      next_window_ok = next_window[0];
      WIN_1:      next_window_ok = next_window[1];
      WIN_ALWAYS: next_window_ok = 1'b1;
      default:    next_window_ok = 1'b0;
    endcase
  end

  assign next_execute = next_window_ok && (!next_field[F_LAST] || next_last);
  assign next_writes  = next_op inside {OP_MOV, OP_ADD, OP_SUB, OP_AND, OP_OR, OP_XOR,
                                        OP_MASK, OP_SHL, OP_SHR, OP_SEL, OP_SELLT};

  // Register the selects one cycle ahead of the step
  // Every cell keeps its own copy of the port select, because it drives the bank multiplexers
  // of 256 register bits and one common flip-flop would need a deep buffer tree.
  logic [3:0]       port_q;
  logic [3:0][3:0]  write_q;
  logic [3:0]       flag_write_q;
  logic             out_q;
  logic             out_eq_q;
  logic [7:0]       a_select_q;
  logic [3:0]       b_select_q;
  logic             move_q;
  logic             arith_q;
  logic             subtract_q;
  logic             and_q;
  logic             or_q;
  logic             xor_q;
  logic             mask_q;
  logic             shift_left_q;
  logic             shift_right_q;
  logic             select_eq_q;
  logic             select_lt_q;
  logic [15:0]      immediate_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_q       <= '0;
      write_q      <= '0;
      flag_write_q <= '0;
      out_q        <= 1'b0;
      out_eq_q     <= 1'b0;
    end else begin
      port_q <= next_port;
      for (int port = 0; port < PORTS; port++) begin
        for (int index = 0; index < 4; index++)
          write_q[port][index] <= next_execute && next_writes && next_port[port] && next_dst == 2'(index);
        flag_write_q[port] <= next_execute && next_op == OP_CMP && next_port[port];
      end
      out_q    <= next_execute && next_op == OP_OUT;
      out_eq_q <= next_execute && next_op == OP_OUTEQ;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++)
      a_select_q[index] <= next_a == 3'(index);
    for (int index = 0; index < 4; index++)
      b_select_q[index] <= next_b == 2'(index);
    move_q        <= next_op == OP_MOV;
    arith_q       <= next_op inside {OP_ADD, OP_SUB};
    subtract_q    <= next_op inside {OP_SUB, OP_CMP};
    and_q         <= next_op == OP_AND;
    or_q          <= next_op == OP_OR;
    xor_q         <= next_op == OP_XOR;
    mask_q        <= next_op == OP_MASK;
    shift_left_q  <= next_op == OP_SHL;
    shift_right_q <= next_op == OP_SHR;
    select_eq_q   <= next_op == OP_SEL;
    select_lt_q   <= next_op == OP_SELLT;
    immediate_q   <= next_field[F_IMM +: 16];
  end

  // Read the stepping port's bank
  logic [3:0][15:0] bank;
  logic [15:0]      left;
  logic [15:0]      right;
  logic             bank_left_eq;
  logic             bank_left_lt;

  always_comb begin
    bank         = '0;
    left         = '0;
    right        = '0;
    bank_left_eq = 1'b0;
    bank_left_lt = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      bank         |= {64{port_q[port]}} & registers[port];
      left         |= {16{port_q[port]}} & left_r0[port];
      right        |= {16{port_q[port]}} & right_r0[port];
      bank_left_eq |= port_q[port] & left_eq[port];
      bank_left_lt |= port_q[port] & left_lt[port];
    end
  end

  // Select the operands
  logic [7:0][15:0] a_source;
  logic [3:0][15:0] b_source;
  logic [15:0]      operand_a;
  logic [15:0]      operand_b;

  always_comb begin
    a_source[3:0]     = bank;
    a_source[A_LEFT]  = left;
    a_source[A_RIGHT] = right;
    a_source[A_DATA]  = step_data;
    a_source[A_IMM]   = immediate_q;
    b_source[B_IMM]   = immediate_q;
    b_source[B_DATA]  = step_data;
    b_source[B_R0]    = bank[0];
    b_source[B_R1]    = bank[1];
  end

  always_comb begin
    operand_a = '0;
    operand_b = '0;
    for (int index = 0; index < 8; index++)
      operand_a |= {16{a_select_q[index]}} & a_source[index];
    for (int index = 0; index < 4; index++)
      operand_b |= {16{b_select_q[index]}} & b_source[index];
  end

  // Compute the result
  logic [16:0] sum;
  logic        equal;
  logic        lower;
  logic        condition;
  logic [15:0] result;

  assign sum       = {1'b0, operand_a} + {1'b0, operand_b ^ {16{subtract_q}}} + 17'(subtract_q);
  assign equal     = operand_a == operand_b;
  assign lower     = !sum[16];
  assign condition = (select_eq_q && bank_left_eq) || (select_lt_q && bank_left_lt);

  assign result = ({16{move_q || condition}} & operand_a)
                | ({16{(select_eq_q || select_lt_q) && !condition}} & operand_b)
                | ({16{arith_q}} & sum[15:0])
                | ({16{and_q}} & (operand_a & operand_b))
                | ({16{or_q}} & (operand_a | operand_b))
                | ({16{xor_q}} & (operand_a ^ operand_b))
                | ({16{mask_q}} & (operand_a & ~operand_b))
                | ({16{shift_left_q}} & (operand_a << operand_b[3:0]))
                | ({16{shift_right_q}} & (operand_a >> operand_b[3:0]));

  assign out_write = out_q || (out_eq_q && bank_left_eq);
  assign out_value = operand_a;

  // Write results, or clear the bank on a reload
  always_comb begin
    for (int port = 0; port < PORTS; port++)
      clear[port] = load_valid && load_clear && load_port == 2'(port);
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (clear[port]) begin
        registers[port] <= '0;
        eq[port]        <= 1'b0;
        lt[port]        <= 1'b0;
      end else begin
        for (int index = 0; index < 4; index++)
          if (write_q[port][index])
            registers[port][index] <= result;
        if (flag_write_q[port]) begin
          eq[port] <= equal;
          lt[port] <= lower;
        end
      end
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++)
      r0[port] = registers[port][0];
  end

endmodule
