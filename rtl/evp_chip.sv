module evp_chip (
  input  wire         adc_a_clk,
  input  wire         adc_a_frame,
  input  wire  [15:0] adc_a_data,
  input  wire         adc_b_clk,
  input  wire         adc_b_frame,
  input  wire  [15:0] adc_b_data,
  output wire         eo_clk,
  output wire         eo_valid,
  output wire  [7:0]  eo_data,
  input  wire         spi_sclk,
  input  wire         spi_cs_n,
  input  wire         spi_mosi,
  output wire         spi_miso,
  output wire         irq,
  output wire         cc_strobe,
  output wire  [7:0]  cc_code,
  input  wire         drop_clk,
  input  wire         clk_core,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         test_mode
);

  localparam int MAC_LANES = 2;

  logic        adc_a_clk_in;
  logic        adc_a_frame_in;
  logic [15:0] adc_a_data_in;
  logic        adc_b_clk_in;
  logic        adc_b_frame_in;
  logic [15:0] adc_b_data_in;
  logic        spi_sclk_in;
  logic        spi_cs_n_in;
  logic        spi_mosi_in;
  logic        drop_clk_in;
  logic        clk_core_in;
  logic        rst_n_in;
  logic        scan_en_in;
  logic        test_mode_in;

  logic        eo_clk_out;
  logic        eo_valid_out;
  logic [7:0]  eo_data_out;
  logic        spi_miso_out;
  logic        irq_out;
  logic        cc_strobe_out;
  logic [7:0]  cc_code_out;

  logic [7:0]  core_eo_data;
  logic [3:0]  scan_out;

  // pad ring
  // a bus has one loop where its bit 0 sits, and a label marks where its upper bits are placed
  // the kit pad pin is inout, which Verilator would take as a second driver of a chip input
  /* verilator lint_off ASSIGNIN */

  // west edge, south to north
  for (genvar i = 0; i < 16; i++) begin : gen_pad_adc_a_data
    evp_pad_in u_pad (
      .pad  (adc_a_data[i]),
      .core (adc_a_data_in[i])
    );
  end

  evp_pad_vdd u_pad_vdd_w0 ();

  evp_pad_in u_pad_adc_a_clk (
    .pad  (adc_a_clk),
    .core (adc_a_clk_in)
  );

  evp_pad_vss u_pad_vss_w0 ();

  evp_pad_in u_pad_adc_a_frame (
    .pad  (adc_a_frame),
    .core (adc_a_frame_in)
  );

  evp_pad_iovdd u_pad_iovdd_w0 ();

  // adc_a_data 8 to 15 here

  // east edge, south to north
  for (genvar i = 0; i < 16; i++) begin : gen_pad_adc_b_data
    evp_pad_in u_pad (
      .pad  (adc_b_data[i]),
      .core (adc_b_data_in[i])
    );
  end

  evp_pad_vdd u_pad_vdd_e0 ();

  evp_pad_in u_pad_adc_b_clk (
    .pad  (adc_b_clk),
    .core (adc_b_clk_in)
  );

  evp_pad_vss u_pad_vss_e0 ();

  evp_pad_in u_pad_adc_b_frame (
    .pad  (adc_b_frame),
    .core (adc_b_frame_in)
  );

  evp_pad_iovss u_pad_iovss_e0 ();

  // adc_b_data 8 to 15 here

  // north edge, west to east
  evp_pad_iovss u_pad_iovss_n0 ();

  evp_pad_in u_pad_spi_sclk (
    .pad  (spi_sclk),
    .core (spi_sclk_in)
  );

  evp_pad_in u_pad_spi_cs_n (
    .pad  (spi_cs_n),
    .core (spi_cs_n_in)
  );

  evp_pad_in u_pad_spi_mosi (
    .pad  (spi_mosi),
    .core (spi_mosi_in)
  );

  evp_pad_out u_pad_spi_miso (
    .pad  (spi_miso),
    .core (spi_miso_out)
  );

  evp_pad_out u_pad_irq (
    .pad  (irq),
    .core (irq_out)
  );

  evp_pad_vdd u_pad_vdd_n0 ();

  evp_pad_vss u_pad_vss_n0 ();

  for (genvar i = 0; i < 8; i++) begin : gen_pad_eo_data
    evp_pad_out u_pad (
      .pad  (eo_data[i]),
      .core (eo_data_out[i])
    );
  end

  evp_pad_iovdd u_pad_iovdd_n0 ();

  evp_pad_out u_pad_eo_clk (
    .pad  (eo_clk),
    .core (eo_clk_out)
  );

  evp_pad_iovss u_pad_iovss_n1 ();

  evp_pad_out u_pad_eo_valid (
    .pad  (eo_valid),
    .core (eo_valid_out)
  );

  // eo_data 4 to 7 here

  evp_pad_vdd u_pad_vdd_n1 ();

  evp_pad_vss u_pad_vss_n1 ();

  // south edge, west to east
  evp_pad_in u_pad_scan_en (
    .pad  (scan_en),
    .core (scan_en_in)
  );

  evp_pad_in u_pad_test_mode (
    .pad  (test_mode),
    .core (test_mode_in)
  );

  evp_pad_iovdd u_pad_iovdd_s0 ();

  for (genvar i = 0; i < 8; i++) begin : gen_pad_cc_code
    evp_pad_out u_pad (
      .pad  (cc_code[i]),
      .core (cc_code_out[i])
    );
  end

  evp_pad_vdd u_pad_vdd_s0 ();

  evp_pad_in u_pad_rst_n (
    .pad  (rst_n),
    .core (rst_n_in)
  );

  evp_pad_vss u_pad_vss_s0 ();

  evp_pad_in u_pad_clk_core (
    .pad  (clk_core),
    .core (clk_core_in)
  );

  evp_pad_vdd u_pad_vdd_s1 ();

  evp_pad_in u_pad_drop_clk (
    .pad  (drop_clk),
    .core (drop_clk_in)
  );

  evp_pad_vss u_pad_vss_s1 ();

  // cc_code 4 to 7 here

  evp_pad_out u_pad_cc_strobe (
    .pad  (cc_strobe),
    .core (cc_strobe_out)
  );

  evp_pad_iovss u_pad_iovss_s0 ();

  evp_pad_iovdd u_pad_iovdd_s1 ();
  /* verilator lint_on ASSIGNIN */

  // core
  evp_core #(
    .MAC_LANES (MAC_LANES)
  ) u_core (
    .clk_core    (clk_core_in),
    .rst_n       (rst_n_in),
    .test_mode   (test_mode_in),
    .scan_en     (scan_en_in),
    .adc_a_clk   (adc_a_clk_in),
    .adc_a_frame (adc_a_frame_in),
    .adc_a_data  (adc_a_data_in),
    .adc_b_clk   (adc_b_clk_in),
    .adc_b_frame (adc_b_frame_in),
    .adc_b_data  (adc_b_data_in),
    .drop_clk    (drop_clk_in),
    .spi_sclk    (spi_sclk_in),
    .spi_cs_n    (spi_cs_n_in),
    .spi_mosi    (spi_mosi_in),
    .spi_miso    (spi_miso_out),
    .irq         (irq_out),
    .eo_clk      (eo_clk_out),
    .eo_valid    (eo_valid_out),
    .eo_data     (core_eo_data),
    .cc_strobe   (cc_strobe_out),
    .cc_code     (cc_code_out),
    .scan_out    (scan_out)
  );

  // scan outputs on eo_data[3:0]
  for (genvar k = 0; k < 4; k++) begin : gen_scan_mux
    evp_scan_mux u_scan_mux (
      .data_functional (core_eo_data[k]),
      .data_scan       (scan_out[k]),
      .test_mode       (test_mode_in),
      .data_out        (eo_data_out[k])
    );
  end

  assign eo_data_out[7:4] = core_eo_data[7:4];

endmodule
