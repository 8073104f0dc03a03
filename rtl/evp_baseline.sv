module evp_baseline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rx_reset,
  input  logic [3:0]  baseline_shift,
  input  logic [15:0] baseline_gate,
  input  logic        sample_valid,
  input  logic [3:0]  sample_index,
  input  logic [15:0] sample_data,
  output logic        stored_valid,
  output logic [3:0]  stored_index,
  output logic [15:0] stored_value
);

  logic [23:0] level [16];
  logic [15:0] seeded;

  logic               read_valid;
  logic [3:0]         read_index;
  logic [15:0]        read_data;
  logic               read_first;
  logic [23:0]        current;
  logic signed [16:0] restored;
  logic signed [17:0] offset;
  logic signed [24:0] difference;

  logic               update_valid;
  logic [3:0]         update_index;
  logic [23:0]        update_level;
  logic signed [16:0] update_restored;
  logic [23:0]        update_step;
  logic               update_first;
  logic               track;
  logic [23:0]        next_level;

  // level read
  // The detector's level is registered before the restore, because the 16-way selection and the
  // subtraction did not fit one cycle. A detector comes back at most once in 16 samples, so its
  // update two cycles later is always in place for its next read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_index <= '0;
      read_first <= 1'b0;
    end else begin
      read_valid <= sample_valid && !rx_reset;
      read_index <= sample_index;
      read_first <= !seeded[sample_index];
    end
  end

  // an unseeded detector takes the sample as its level, so r is 0 and the
  // update loads x
  always_ff @(posedge clk) begin
    read_data <= sample_data;
    current   <= seeded[sample_index] ? level[sample_index] : {sample_data, 8'h00};
  end

  // restore
  assign restored   = $signed({1'b0, read_data}) - $signed({1'b0, current[23:8]});
  assign difference = $signed({1'b0, read_data, 8'h00}) - $signed({1'b0, current});
  assign offset     = 18'(restored) + 18'sd1024;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_valid <= 1'b0;
      stored_index <= '0;
      update_valid <= 1'b0;
      update_index <= '0;
      update_first <= 1'b0;
    end else begin
      stored_valid <= read_valid && !rx_reset;
      stored_index <= read_index;
      update_valid <= read_valid && !rx_reset;
      update_index <= read_index;
      update_first <= read_first;
    end
  end

  always_ff @(posedge clk) begin
    if (offset[17])      stored_value <= 16'h0000;
    else if (offset[16]) stored_value <= 16'hffff;
    else                 stored_value <= offset[15:0];
    update_level      <= current;
    update_restored   <= restored;
    update_step       <= 24'(difference >>> baseline_shift);
  end

  // track
  assign track      = update_first || update_restored < $signed({1'b0, baseline_gate});
  assign next_level = update_level + update_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seeded <= '0;
    end else if (rx_reset) begin
      seeded <= '0;
    end else if (update_valid) begin
      seeded[update_index] <= 1'b1;
    end
  end

  for (genvar detector = 0; detector < 16; detector++) begin : gen_level
    logic        level_clock;
    logic [23:0] stored_level;

    evp_clock_gate u_level_gate (
      .clk         (clk),
      .enable      (update_valid && track && update_index == 4'(detector)),
      .test_enable (scan_en),
      .clk_gated   (level_clock)
    );

    always_ff @(posedge level_clock) stored_level <= next_level;

    assign level[detector] = stored_level;
  end

endmodule
