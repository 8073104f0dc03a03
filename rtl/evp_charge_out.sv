module evp_charge_out (
  input  logic       clk,
  input  logic       clk_half,
  input  logic       rst_n,
  input  logic       half_phase,
  input  logic       code_valid,
  input  logic [7:0] code,
  output logic [7:0] cc_code,
  output logic       cc_strobe
);

  // codes are handed to clk_half only on core edges between clk_half edges, so the hand-over
  // register is stable at the clk_half edge in zero-delay simulation as in silicon.
  logic       pending;
  logic [7:0] pending_code;
  logic       request;
  logic [7:0] request_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      pending_code <= '0;
      request      <= 1'b0;
      request_code <= '0;
    end else if (half_phase) begin
      pending      <= 1'b0;
      request      <= pending | code_valid;
      request_code <= code_valid ? code : pending_code;
    end else if (code_valid) begin
      pending      <= 1'b1;
      pending_code <= code;
    end
  end

  // launch on clk_half
  logic strobe_enable;

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      cc_code       <= '0;
      strobe_enable <= 1'b0;
    end else begin
      if (request) cc_code <= request_code;
      strobe_enable <= request;
    end
  end

  // strobe on the falling core edge, 1.5 core periods after cc_code
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) cc_strobe <= 1'b0;
    else        cc_strobe <= ~half_phase & strobe_enable;
  end

endmodule
