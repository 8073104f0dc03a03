module evp_pad_out (
  inout  wire  pad,
  input  logic core
);

  sg13g2_IOPadOut30mA u_cell (
    .pad (pad),
    .c2p (core)
  );

endmodule
