module evp_pad_in (
  inout  wire  pad,
  output logic core
);

  sg13g2_IOPadIn u_cell (
    .pad (pad),
    .p2c (core)
  );

endmodule
