module evp_resets (
  input  logic clk_core,
  input  logic clk_adc_a,
  input  logic clk_adc_b,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n,
  output logic divider_rst_n,
  output logic adc_a_rst_n,
  output logic adc_b_rst_n
);

  evp_reset_sync u_core_sync (
    .clk         (clk_core),
    .async_rst_n (async_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_n),
    .synced_rst_n (divider_rst_n)
  );

  evp_reset_sync u_adc_a_sync (
    .clk         (clk_adc_a),
    .async_rst_n (async_rst_n),
    .test_mode   (test_mode),
    .rst_n       (adc_a_rst_n),
    .synced_rst_n ()
  );

  evp_reset_sync u_adc_b_sync (
    .clk         (clk_adc_b),
    .async_rst_n (async_rst_n),
    .test_mode   (test_mode),
    .rst_n       (adc_b_rst_n),
    .synced_rst_n ()
  );

endmodule
