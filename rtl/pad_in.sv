// Input pad

module pad_in (
  input  logic pad,
  output logic core
);

  wire pad_net;

  assign pad_net = pad;

  // The pad supplies join through the ring abutment, not through the netlist.
  /* verilator lint_off PINMISSING */
  sg13g2_IOPadIn u_cell (
    .pad(pad_net),
    .p2c(core)
  );
  /* verilator lint_on PINMISSING */

endmodule
