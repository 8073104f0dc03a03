module evp_scan_mux (
  input  logic data_functional,
  input  logic data_scan,
  input  logic test_mode,
  output logic data_out
);

  sg13g2_mux2_1 u_cell (
    .A0 (data_functional),
    .A1 (data_scan),
    .S  (test_mode),
    .X  (data_out)
  );

endmodule
