`timescale 1ns / 100fs

// bond pad, no simulation model
module bondpad_70x70 (
  inout pad
);
endmodule

// The kit flop updates Q in the same time step as its clock edge, so a flop behind a longer
// clock path can take the new value instead of the old one. Q is delayed to avoid the race.
module scan_shift_flop_1 (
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

module scan_shift_flop_2 (
  output Q,
  input  CLK,
  input  D,
  input  RESET_B,
  input  SCD,
  input  SCE
);
  parameter real DELAY = 0.1;

  wire q_cell;

  sg13g2_sdfrbpq_2 u_cell (
    .Q       (q_cell),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B),
    .SCD     (SCD),
    .SCE     (SCE)
  );

  assign #(DELAY) Q = q_cell;
endmodule

module scan_shift_tb;

  parameter integer LENGTH0 = 1;
  parameter integer LENGTH1 = 1;
  parameter integer LENGTH2 = 1;
  parameter integer LENGTH3 = 1;
  parameter integer CYCLES  = 2;

  localparam integer SEARCH  = 64;
  localparam real    PERIOD  = 40.0;
  localparam real    DRIVE   = 5.0;
  localparam real    SAMPLE  = 15.0;
  localparam real    RESET   = 100.0;

  reg        clk_core = 1'b0;
  reg        adc_a_clk = 1'b0;
  reg        adc_b_clk = 1'b0;
  reg        adc_a_frame = 1'b0;
  reg        adc_b_frame = 1'b0;
  reg [15:0] adc_a_data = 16'd0;
  reg [15:0] adc_b_data = 16'd0;
  reg        drop_clk = 1'b0;
  reg        spi_sclk = 1'b0;
  reg        spi_cs_n = 1'b1;
  reg        spi_mosi = 1'b0;
  reg        rst_n = 1'b0;
  reg        scan_en = 1'b1;
  reg        test_mode = 1'b1;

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

  // scan inputs and outputs, one bit per chain
  wire [3:0] scan_out = eo_data[3:0];
  reg  [3:0] driven  [0:CYCLES-1];
  reg  [3:0] sampled [0:CYCLES-1];
  reg  [30:0] lfsr [0:3];
  integer length [0:3];

  task drive_scan_inputs;
    input [3:0] bits;
    begin
      adc_a_data[0] = bits[0];
      adc_a_data[1] = bits[1];
      adc_b_data[0] = bits[2];
      adc_b_data[1] = bits[3];
    end
  endtask

  // result of one chain
  integer k;
  integer cycle;
  integer delay;
  integer errors;
  integer unknowns;
  integer first_error;
  integer matches;
  integer found;
  integer failed_chains;
  reg     constant;

  task check_chain;
    input integer chain;
    begin
      errors = 0;
      unknowns = 0;
      first_error = -1;
      constant = 1'b1;
      for (cycle = length[chain]; cycle < CYCLES; cycle = cycle + 1) begin
        if (sampled[cycle][chain] !== driven[cycle - length[chain]][chain]) begin
          errors = errors + 1;
          if (first_error < 0) first_error = cycle;
        end
        if (sampled[cycle][chain] !== 1'b0 && sampled[cycle][chain] !== 1'b1) unknowns = unknowns + 1;
        if (sampled[cycle][chain] !== sampled[CYCLES-1][chain]) constant = 1'b0;
      end

      if (errors == 0) begin
        $display("scan-shift: chain %0d PASS, eo_data[%0d] repeats adc input %0d cycles later in all %0d checked cycles",
                 chain, chain, length[chain], CYCLES - length[chain]);
      end else begin
        failed_chains = failed_chains + 1;
        $display("scan-shift: FAIL chain %0d: %0d of %0d checked cycles differ, %0d unknown, first at cycle %0d (eo_data[%0d]=%b, expected %b)",
                 chain, errors, CYCLES - length[chain], unknowns, first_error, chain,
                 sampled[first_error][chain], driven[first_error - length[chain]][chain]);
        if (constant)
          $display("scan-shift: FAIL chain %0d: eo_data[%0d] stuck at %b", chain, chain, sampled[CYCLES-1][chain]);

        // the shift length the output does follow, if one is close to the table's
        found = -1;
        for (delay = length[chain] - SEARCH; delay <= length[chain] + SEARCH && found < 0; delay = delay + 1) begin
          if (delay >= 1 && delay <= CYCLES - SEARCH) begin
            matches = 0;
            for (cycle = delay; cycle < CYCLES; cycle = cycle + 1)
              if (sampled[cycle][chain] === driven[cycle - delay][chain]) matches = matches + 1;
            if (matches == CYCLES - delay) found = delay;
          end
        end
        if (found >= 0)
          $display("scan-shift: FAIL chain %0d: shifts %0d cycles, the table has %0d flops", chain, found, length[chain]);
        else
          $display("scan-shift: FAIL chain %0d: no shift length within %0d of %0d fits", chain, SEARCH, length[chain]);
      end
    end
  endtask

  // reset with the clock stopped, then shift
  initial begin
    length[0] = LENGTH0;
    length[1] = LENGTH1;
    length[2] = LENGTH2;
    length[3] = LENGTH3;
    lfsr[0] = 31'h2B5E_9C01;
    lfsr[1] = 31'h0D3F_6A47;
    lfsr[2] = 31'h5A71_C38D;
    lfsr[3] = 31'h3C96_1E55;

    #(RESET);
    rst_n = 1'b1;
    #(RESET);

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #(DRIVE);
      for (k = 0; k < 4; k = k + 1) begin
        lfsr[k] = {lfsr[k][29:0], lfsr[k][30] ^ lfsr[k][27]};
        driven[cycle][k] = lfsr[k][0];
      end
      drive_scan_inputs(driven[cycle]);

      #(SAMPLE - DRIVE);
      sampled[cycle] = scan_out;

      #(PERIOD / 2 - SAMPLE);
      clk_core = 1'b1;
      #(PERIOD / 2);
      clk_core = 1'b0;
    end

    $display("scan-shift: %0d shift cycles at %0.1f ns, chain lengths %0d %0d %0d %0d",
             CYCLES, PERIOD, LENGTH0, LENGTH1, LENGTH2, LENGTH3);
    failed_chains = 0;
    for (k = 0; k < 4; k = k + 1) check_chain(k);

    if (failed_chains == 0) $display("scan-shift: PASS");
    else $display("scan-shift: FAIL %0d of 4 chains", failed_chains);
    $finish;
  end

endmodule
