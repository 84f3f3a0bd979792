// Bond pad, physical only

module bondpad_70x70 (
  inout wire pad
);

endmodule
