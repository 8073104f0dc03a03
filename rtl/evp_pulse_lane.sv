module evp_pulse_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               sample_valid,
  input  logic [3:0]         sample_index,
  input  logic [15:0]        sample_value,
  input  logic [15:0]        trigger_select,
  input  logic [15:0]        width_threshold,
  input  logic [31:0]        feature_select,
  input  logic               accumulate,
  input  logic               hold,
  input  logic               dump_enable,
  input  logic [3:0]         dump_index,
  output logic               sum_valid,
  output logic signed [20:0] trigger_sum,
  output logic [31:0]        dump_word
);

  logic signed [16:0] height [16];
  logic signed [23:0] area [16];
  logic [6:0]         width [16];

  logic signed [16:0] sample_signed;
  logic               above;
  logic signed [17:0] width_limit;
  logic [3:0]         read_index;
  logic signed [20:0] sum_base;
  logic signed [20:0] sum_term;
  logic [1:0]         select_code;
  logic [31:0]        feature;

  logic               stage_valid;
  logic               stage_hold;
  logic               stage_accumulate;
  logic [3:0]         stage_index;
  logic signed [16:0] stage_sample;
  logic               stage_above;
  logic signed [16:0] stage_height;
  logic signed [23:0] stage_area;
  logic [6:0]         stage_width;

  logic signed [16:0] next_height;
  logic signed [23:0] next_area;
  logic [6:0]         next_width;

  // sample and entry read
  // The width compare and the trigger sum take the stored value, offset 1024
  // included, so that no subtraction lies between the delay line and them. The
  // width threshold is raised by 1024 here, and the trigger threshold by 1024
  // for each selected detector in evp_front.
  assign sample_signed = $signed({1'b0, sample_value}) - 17'sd1024;
  assign above         = $signed({2'b0, sample_value}) > width_limit;
  assign read_index    = dump_enable ? dump_index : sample_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) width_limit <= 18'sd1024;
    else        width_limit <= 18'($signed(width_threshold)) + 18'sd1024;
  end

  assign sum_base = sample_index == 4'd0 ? '0 : trigger_sum;
  assign sum_term = trigger_select[sample_index] ? 21'(sample_value) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid      <= 1'b0;
      stage_hold       <= 1'b0;
      stage_accumulate <= 1'b0;
      stage_index      <= '0;
      sum_valid        <= 1'b0;
      trigger_sum      <= '0;
    end else begin
      stage_valid      <= sample_valid;
      stage_hold       <= hold;
      stage_accumulate <= accumulate;
      stage_index      <= sample_index;
      sum_valid        <= sample_valid && sample_index == 4'd15;
      if (sample_valid) trigger_sum <= sum_base + sum_term;
    end
  end

  always_ff @(posedge clk) begin
    stage_sample <= sample_signed;
    stage_above  <= above;
    stage_height <= height[read_index];
    stage_area   <= area[read_index];
    stage_width  <= width[read_index];
  end

  // feature dump
  assign select_code = feature_select[2 * read_index +: 2];

  always_comb begin
    case (select_code)
      2'd0:    feature = 32'(area[read_index]);
      2'd1:    feature = 32'(height[read_index]);
      2'd2:    feature = {25'd0, width[read_index]};
      default: feature = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (dump_enable) dump_word <= feature;
  end

  // accumulator update
  always_comb begin
    if (stage_accumulate) begin
      next_height = stage_sample > stage_height ? stage_sample : stage_height;
      next_area   = stage_area + 24'(stage_sample);
      next_width  = stage_width + {6'd0, stage_above};
    end else begin
      next_height = stage_sample;
      next_area   = 24'(stage_sample);
      next_width  = {6'd0, stage_above};
    end
  end

  for (genvar detector = 0; detector < 16; detector++) begin : gen_entry
    logic               entry_clock;
    logic signed [16:0] entry_height;
    logic signed [23:0] entry_area;
    logic [6:0]         entry_width;

    evp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (stage_valid && !stage_hold && stage_index == 4'(detector)),
      .test_enable (scan_en),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_height <= next_height;
      entry_area   <= next_area;
      entry_width  <= next_width;
    end

    assign height[detector] = entry_height;
    assign area[detector]   = entry_area;
    assign width[detector]  = entry_width;
  end

endmodule
