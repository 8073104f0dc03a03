module evp_clocks (
  input  logic clk_core,
  input  logic adc_a_clk,
  input  logic adc_b_clk,
  input  logic spi_sclk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic divider_rst_n,
  output logic clk_adc_a,
  output logic clk_adc_b,
  output logic clk_spi,
  output logic clk_half,
  output logic half_phase,
  output logic eo_clk
);

  logic half_q;
  logic eo_clock_q;

  // test clock muxes
  evp_clock_mux u_adc_a_mux (
    .clk_functional (adc_a_clk),
    .clk_test       (clk_core),
    .test_mode      (test_mode),
    .clk_out        (clk_adc_a)
  );

  evp_clock_mux u_adc_b_mux (
    .clk_functional (adc_b_clk),
    .clk_test       (clk_core),
    .test_mode      (test_mode),
    .clk_out        (clk_adc_b)
  );

  evp_clock_mux u_spi_mux (
    .clk_functional (spi_sclk),
    .clk_test       (clk_core),
    .test_mode      (test_mode),
    .clk_out        (clk_spi)
  );

  // divide by two
  // The divider sits on an early tap of the tree. Its reset keeps the synchronizer in test mode
  // too, so that it is no port register of rst_n, whose other registers are clocked 1.9 ns later.
  always_ff @(posedge clk_core or negedge divider_rst_n) begin
    if (!divider_rst_n) half_q <= 1'b0;
    else                half_q <= ~half_q;
  end

  evp_clock_mux u_half_mux (
    .clk_functional (half_q),
    .clk_test       (clk_core),
    .test_mode      (test_mode),
    .clk_out        (clk_half)
  );

  assign half_phase = half_q;

  // forwarded clock
  // eo_clk is built from ~half_q on the falling edge rather than from a second divider, which pins its
  // rising edge 1.5 core periods after the clk_half launch whatever edge rst_n is released on.
  always_ff @(negedge clk_core or negedge rst_n) begin
    if (!rst_n) eo_clock_q <= 1'b0;
    else        eo_clock_q <= ~half_q;
  end

  assign eo_clk = eo_clock_q;

endmodule
