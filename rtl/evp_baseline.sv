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
  logic [23:0]        present;
  logic signed [16:0] restored;
  logic signed [17:0] offset;
  logic signed [24:0] difference;

  logic               read_hit;
  logic               update_hit;
  logic               restore_hit;
  logic [23:0]        latest;
  logic [23:0]        level_base;
  logic signed [24:0] level_step;
  logic signed [25:0] restore_high;
  logic signed [25:0] restore_low;

  logic               update_valid;
  logic [3:0]         update_index;
  logic [23:0]        update_level;
  logic signed [16:0] update_restored;
  logic signed [24:0] update_step;
  logic               update_first;
  logic               track;
  logic [23:0]        next_level;

  // level read
  // The detector's level is registered before the restore, because the 16-way selection and the
  // subtraction did not fit one cycle. Short frames can bring a detector back in the next cycle or
  // the one after, before its last update is written, so the update stage's result is forwarded
  // here and into the restore below.
  assign read_hit   = read_valid && read_index == sample_index;
  assign update_hit = update_valid && update_index == sample_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_index <= '0;
      read_first <= 1'b0;
    end else begin
      read_valid <= sample_valid && !rx_reset;
      read_index <= sample_index;
      read_first <= !seeded[sample_index] && !read_hit && !update_hit;
    end
  end

  // an unseeded detector takes the sample as its level, so r is 0 and the
  // update loads x
  always_ff @(posedge clk) begin
    read_data <= sample_data;
    if (update_hit)                 current <= latest;
    else if (seeded[sample_index])  current <= level[sample_index];
    else                            current <= {sample_data, 8'h00};
  end

  // restore
  // The step of a same-detector sample in the update stage enters as a third operand rather than
  // through the level's adder. The 255 in the low byte makes the shifted result the difference of
  // the level's upper 16 bits.
  assign restore_hit  = update_valid && update_index == read_index;
  assign level_base   = restore_hit ? update_level : current;
  assign level_step   = (restore_hit && track) ? update_step : '0;
  assign present      = 24'(level_base + 24'(level_step));
  assign restore_high = $signed({2'b0, read_data, 8'hff}) - $signed({2'b0, level_base}) - 26'(level_step);
  assign restore_low  = $signed({2'b0, read_data, 8'h00}) - $signed({2'b0, level_base}) - 26'(level_step);
  assign restored     = 17'(restore_high >>> 8);
  assign difference   = 25'(restore_low);
  assign offset       = 18'(restored) + 18'sd1024;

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
    update_level      <= present;
    update_restored   <= restored;
    update_step       <= difference >>> baseline_shift;
  end

  // track
  assign track      = update_first || update_restored < $signed({1'b0, baseline_gate});
  assign next_level = update_level + 24'(update_step);
  assign latest     = track ? next_level : update_level;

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
