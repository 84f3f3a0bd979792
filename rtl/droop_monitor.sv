// Droop monitor black box

// Keep the ports alone. The layout takes the macro from its own views, and
// simulation takes the behavioural model in its place.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
module droop_monitor (
  input  logic        clk,
  input  logic        enable,
  input  logic        start,
  output logic [11:0] count,
  output logic        done
);
endmodule
/* verilator lint_on UNDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
