module evp_gate (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         capture,
  input  logic [383:0] abundances,
  input  logic [4:0]   x_select,
  input  logic [4:0]   y_select,
  input  logic [15:0]  x_min,
  input  logic [15:0]  x_max,
  input  logic [15:0]  y_min,
  input  logic [15:0]  y_max,
  output logic         hit
);

  logic [15:0] table_entry [32];

  always_comb begin
    for (int index = 0; index < 32; index++)
      table_entry[index] = (index < 24) ? abundances[16*index +: 16] : 16'd0;
  end

  // selected pair, loaded with each result
  logic        capture_clk;
  logic [15:0] x_value, y_value;
  logic        x_known, y_known;

  evp_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .clk_gated   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    x_value <= table_entry[x_select];
    y_value <= table_entry[y_select];
    x_known <= x_select < 5'd24;
    y_known <= y_select < 5'd24;
  end

  // bounds
  always_ff @(posedge clk) begin
    hit <= x_known & y_known
         & ($signed(x_min) <= $signed(x_value)) & ($signed(x_value) <= $signed(x_max))
            & ($signed(y_min) <= $signed(y_value)) & ($signed(y_value) <= $signed(y_max));
  end

endmodule
