// Output pad

module pad_out (
  output wire  pad,
  input  logic core
);

  // The pad supplies join through the ring abutment, not through the netlist.
  /* verilator lint_off PINMISSING */
  sg13g2_IOPadOut16mA u_cell (
    .pad(pad),
    .c2p(core)
  );
  /* verilator lint_on PINMISSING */

endmodule
