// Beguinet-IEC shared definitions

package beguinet_pkg;

  // Ports and frame layout
  localparam int PORTS = 4;
  localparam int HEADER_WORDS = 5;
  localparam int HEADER_BYTES = 20;

  // Plane encoding
  localparam int PLANE_BITS = 512;
  localparam int SHARED_BITS = 32;
  localparam int CELL_BITS = 30;

  localparam int F_OP = 0;
  localparam int F_A_SEL = 4;
  localparam int F_B_SEL = 7;
  localparam int F_DST = 9;
  localparam int F_WIN = 11;
  localparam int F_LAST = 13;
  localparam int F_IMM = 14;

  // Array instructions
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_MOV = 4'd1;
  localparam logic [3:0] OP_ADD = 4'd2;
  localparam logic [3:0] OP_SUB = 4'd3;
  localparam logic [3:0] OP_AND = 4'd4;
  localparam logic [3:0] OP_OR = 4'd5;
  localparam logic [3:0] OP_XOR = 4'd6;
  localparam logic [3:0] OP_CMP = 4'd7;
  localparam logic [3:0] OP_MASK = 4'd8;
  localparam logic [3:0] OP_SHL = 4'd9;
  localparam logic [3:0] OP_SHR = 4'd10;
  localparam logic [3:0] OP_SEL = 4'd11;
  localparam logic [3:0] OP_OUT = 4'd12;
  localparam logic [3:0] OP_OUTEQ = 4'd13;
  localparam logic [3:0] OP_SELLT = 4'd14;

  // Operand selects
  localparam logic [2:0] A_LEFT = 3'd4;
  localparam logic [2:0] A_RIGHT = 3'd5;
  localparam logic [2:0] A_DATA = 3'd6;
  localparam logic [2:0] A_IMM = 3'd7;
  localparam logic [1:0] B_IMM = 2'd0;
  localparam logic [1:0] B_DATA = 2'd1;
  localparam logic [1:0] B_R0 = 2'd2;
  localparam logic [1:0] B_R1 = 2'd3;

  // Window selects
  localparam logic [1:0] WIN_NEVER = 2'd0;
  localparam logic [1:0] WIN_0 = 2'd1;
  localparam logic [1:0] WIN_1 = 2'd2;
  localparam logic [1:0] WIN_ALWAYS = 2'd3;

  // Steps per payload half-word
  localparam int STEPS = 6;

  // Forwarding entry fields
  localparam int FWD_EGRESS = 0;
  localparam int FWD_CUT = 4;
  localparam int FWD_SLOT_OFF = 8;
  localparam int FWD_SLOT_LEN = 16;

  // PTP
  localparam logic [15:0] ETHERTYPE_VLAN = 16'h8100;
  localparam logic [15:0] ETHERTYPE_PTP = 16'h88F7;

endpackage
