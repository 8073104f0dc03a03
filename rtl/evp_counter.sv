module evp_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        increment,
  output logic [15:0] count
);

  logic clk_count;

  evp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clear | (increment & ~&count) | ~rst_n),
    .test_enable (scan_en),
    .clk_gated   (clk_count)
  );

  // the gate opens on a clear, an unsaturated increment, or during reset so that a simulation
  // without a falling rst_n still clears the count
  always_ff @(posedge clk_count or negedge rst_n) begin
    if (!rst_n)     count <= '0;
    else if (clear) count <= '0;
    else            count <= count + 16'd1;
  end

endmodule
