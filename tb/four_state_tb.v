`timescale 1ns / 100fs

// bond pad, no simulation model
module bondpad_70x70 (
  inout pad
);
endmodule

// the kit flop updates Q in the same time step as its clock edge, and a register behind a clock
// gate, a clock buffer or the clk_half mux can then sample data launched on that edge. The wrapper
// delays Q to avoid the race. The divider register gets a shorter delay than the registers it
// clocks, because clk_half must rise before their data moves.
module four_state_scan_flop (
  output Q,
  input  CLK,
  input  D,
  input  RESET_B,
  input  SCD,
  input  SCE
);
  parameter real DELAY = 0.1;

  wire q_cell;

  sg13g2_sdfrbpq_1 u_cell (
    .Q       (q_cell),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B),
    .SCD     (SCD),
    .SCE     (SCE)
  );

  assign #(DELAY) Q = q_cell;
endmodule

module four_state_tb;

  localparam real CORE_HALF_PERIOD = 4.1665;
  localparam real ADC_HALF_PERIOD  = 5.0;
  localparam real ADC_A_START      = 31.3;
  localparam real ADC_B_START      = 33.7;
  localparam real DROP_HALF_PERIOD = 500.0;
  localparam real DROP_FIRST_RISE  = 700.0;
  localparam real STOPPED_CHECK    = 20.0;
  localparam real CLOCKS_START     = 30.0;
  localparam real RESET_RELEASE    = 150.3;
  localparam real WINDOW_END       = 5500.0;
  localparam integer CORE_SETTLE   = 20;
  localparam integer ADC_SETTLE    = 4;
  localparam integer REPORT_LIMIT  = 10;

  defparam dut.\u_core.u_clocks.half_phase$_DFF_PN0_ .DELAY = 0.02;

  reg        clk_core = 1'b0;
  reg        adc_a_clk = 1'b0;
  reg        adc_b_clk = 1'b0;
  reg        adc_a_frame = 1'b0;
  reg        adc_b_frame = 1'b0;
  reg [15:0] adc_a_data = 16'd1024;
  reg [15:0] adc_b_data = 16'd1024;
  reg        drop_clk = 1'b0;
  reg        spi_sclk = 1'b0;
  reg        spi_cs_n = 1'b1;
  reg        spi_mosi = 1'b0;
  reg        rst_n = 1'b0;
  reg        scan_en = 1'b0;
  reg        test_mode = 1'b0;

  wire       eo_clk;
  wire       eo_valid;
  wire [7:0] eo_data;
  wire       spi_miso;
  wire       irq;
  wire       cc_strobe;
  wire [7:0] cc_code;

  evp_chip dut (
    .adc_a_clk   (adc_a_clk),
    .adc_a_frame (adc_a_frame),
    .adc_a_data  (adc_a_data),
    .adc_b_clk   (adc_b_clk),
    .adc_b_frame (adc_b_frame),
    .adc_b_data  (adc_b_data),
    .eo_clk      (eo_clk),
    .eo_valid    (eo_valid),
    .eo_data     (eo_data),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .cc_strobe   (cc_strobe),
    .cc_code     (cc_code),
    .drop_clk    (drop_clk),
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  // clocks
  initial begin
    #(CLOCKS_START);
    forever #(CORE_HALF_PERIOD) clk_core = ~clk_core;
  end

  initial begin
    #(ADC_A_START);
    forever #(ADC_HALF_PERIOD) adc_a_clk = ~adc_a_clk;
  end

  initial begin
    #(ADC_B_START);
    forever #(ADC_HALF_PERIOD) adc_b_clk = ~adc_b_clk;
  end

  initial begin
    #(DROP_FIRST_RISE - DROP_HALF_PERIOD);
    forever #(DROP_HALF_PERIOD) drop_clk = ~drop_clk;
  end

  // frame strobe with detector 0, inputs change on the falling edge
  integer adc_a_detector = 0;
  integer adc_b_detector = 0;

  always @(negedge adc_a_clk) begin
    adc_a_frame    <= adc_a_detector == 0;
    adc_a_detector <= (adc_a_detector + 1) % 16;
  end

  always @(negedge adc_b_clk) begin
    adc_b_frame    <= adc_b_detector == 0;
    adc_b_detector <= (adc_b_detector + 1) % 16;
  end

  // checks
  integer unknown_count = 0;
  integer stopped_unknown = 0;
  integer strobe_count = 0;
  integer drop_count = 0;
  integer eo_data_unknown = 0;
  integer samples = 0;
  reg     window_open = 1'b0;

  task check_outputs;
    input [8*16-1:0] phase;
    begin
      if (^{irq, eo_valid, eo_clk, cc_strobe, cc_code, spi_miso} === 1'bx) begin
        unknown_count = unknown_count + 1;
        if (unknown_count <= REPORT_LIMIT)
          $display("four-state: X at %0.3f ns (%0s): irq=%b eo_valid=%b eo_clk=%b cc_strobe=%b cc_code=%b spi_miso=%b",
                   $realtime, phase, irq, eo_valid, eo_clk, cc_strobe, cc_code, spi_miso);
      end
      if (eo_valid === 1'b1 && ^eo_data === 1'bx) begin
        unknown_count = unknown_count + 1;
        if (unknown_count <= REPORT_LIMIT)
          $display("four-state: X at %0.3f ns (%0s): eo_data=%b with eo_valid high", $realtime, phase, eo_data);
      end
      if (eo_valid !== 1'b1 && ^eo_data === 1'bx)
        eo_data_unknown = eo_data_unknown + 1;
      samples = samples + 1;
    end
  endtask

  always @(clk_core) begin
    if (window_open) check_outputs(clk_core ? "rising clk_core" : "falling clk_core");
  end

  // strobes and their code
  always @(posedge cc_strobe) begin
    if (window_open) begin
      strobe_count = strobe_count + 1;
      $display("four-state: cc_strobe at %0.3f ns, cc_code=%b", $realtime, cc_code);
      if (^cc_code === 1'bx) begin
        unknown_count = unknown_count + 1;
        $display("four-state: X at %0.3f ns (rising cc_strobe): cc_code=%b", $realtime, cc_code);
      end
    end
  end

  always @(posedge drop_clk) begin
    if (window_open) drop_count = drop_count + 1;
  end

  // reset, first with the clocks stopped, then with them running
  // a register whose reset is lost loads a known value at the first clock edge in reset when its
  // input is known, so only the check with stopped clocks can see it.
  initial begin
    #(STOPPED_CHECK);
    if (^{irq, eo_valid, eo_clk, cc_strobe, cc_code, spi_miso} === 1'bx) begin
      stopped_unknown = 1;
      $display("four-state: X at %0.3f ns (rst_n low, clocks stopped): irq=%b eo_valid=%b eo_clk=%b cc_strobe=%b cc_code=%b spi_miso=%b",
               $realtime, irq, eo_valid, eo_clk, cc_strobe, cc_code, spi_miso);
    end

    #(RESET_RELEASE - STOPPED_CHECK);
    rst_n = 1'b1;

    fork
      repeat (CORE_SETTLE) @(posedge clk_core);
      repeat (ADC_SETTLE) @(posedge adc_a_clk);
      repeat (ADC_SETTLE) @(posedge adc_b_clk);
    join
    @(negedge clk_core);
    window_open = 1'b1;
    $display("four-state: window opens at %0.3f ns", $realtime);

    #(WINDOW_END - $realtime);
    window_open = 1'b0;

    $display("four-state: %0d samples at clk_core edges, %0d with an unknown control output", samples, unknown_count);
    $display("four-state: %0d drop clock edges, %0d cc_strobe pulses", drop_count, strobe_count);
    $display("four-state: eo_data unknown in %0d samples with eo_valid low (not a failure)", eo_data_unknown);

    if (stopped_unknown != 0 || unknown_count != 0 || drop_count < 3 || strobe_count != drop_count) begin
      if (stopped_unknown != 0) $display("four-state: FAIL control output unknown while rst_n is low");
      if (unknown_count != 0)   $display("four-state: FAIL control output unknown after reset");
      if (drop_count < 3 || strobe_count != drop_count)
        $display("four-state: FAIL expected one cc_strobe pulse for each of at least 3 drops");
      $display("four-state: FAIL");
    end else begin
      $display("four-state: PASS");
    end
    $finish;
  end

endmodule
