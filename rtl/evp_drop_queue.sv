module evp_drop_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        insert,
  input  logic        poison,
  input  logic [15:0] target,
  input  logic [7:0]  code,
  output logic        full,
  input  logic        resolve,
  input  logic [15:0] resolve_drop,
  output logic        resolved,
  output logic [7:0]  resolved_code,
  output logic        resolved_abort
);

  logic [15:0] entry_valid;
  logic [15:0] entry_poisoned;
  logic [15:0] entry_target [16];
  logic [7:0]  entry_code [16];

  logic [15:0] free_slots, insert_slot, target_hit, drop_hit;
  logic        accepted;

  assign full        = &entry_valid;
  assign accepted    = insert & ~full;
  assign free_slots  = ~entry_valid;
  assign insert_slot = free_slots & (~free_slots + 16'd1);

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      target_hit[slot] = entry_target[slot] == target;
      drop_hit[slot]   = entry_target[slot] == resolve_drop;
    end
  end

  // entry contents
  for (genvar slot = 0; slot < 16; slot++) begin : gen_entry
    logic        entry_clk;
    logic [23:0] contents;

    evp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (accepted & insert_slot[slot]),
      .test_enable (scan_en),
      .clk_gated   (entry_clk)
    );

    always_ff @(posedge entry_clk) contents <= {target, code};

    assign {entry_target[slot], entry_code[slot]} = contents;
  end

  // newest poisoned drop
  logic        poison_valid;
  logic [15:0] poison_target;
  logic        poison_hit;

  assign poison_hit = poison_valid & (poison_target == target);

  // resolution, first cycle
  logic        resolve_q;
  logic [15:0] match_q;
  logic [15:0] resolve_drop_q;

  always_ff @(posedge clk) resolve_drop_q <= resolve_drop;

  // resolution, second cycle
  logic       any_entry, any_poisoned, same_code, clean;
  logic [7:0] code_and, code_or;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      code_and[bit_index] = 1'b1;
      code_or[bit_index]  = 1'b0;
      for (int slot = 0; slot < 16; slot++) begin
        code_and[bit_index] &= ~match_q[slot] | entry_code[slot][bit_index];
        code_or[bit_index]  |= match_q[slot] & entry_code[slot][bit_index];
      end
    end
  end

  assign any_entry    = |match_q;
  assign any_poisoned = |(match_q & entry_poisoned);
  assign same_code    = code_and == code_or;
  assign clean        = same_code & ~any_poisoned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid    <= '0;
      entry_poisoned <= '0;
      poison_valid   <= 1'b0;
      poison_target  <= '0;
      resolve_q      <= 1'b0;
      match_q        <= '0;
      resolved       <= 1'b0;
      resolved_code  <= '0;
      resolved_abort <= 1'b0;
    end else begin
      resolve_q <= resolve;
      resolved  <= resolve_q;
      if (clear) begin
        entry_valid    <= '0;
        entry_poisoned <= '0;
        poison_valid   <= 1'b0;
        match_q        <= '0;
        resolved_code  <= '0;
        resolved_abort <= 1'b0;
      end else begin
        match_q <= resolve ? (entry_valid & drop_hit) : '0;

        for (int slot = 0; slot < 16; slot++) begin
          if (accepted & insert_slot[slot]) begin
            entry_valid[slot]    <= 1'b1;
            entry_poisoned[slot] <= poison_hit;
          end else begin
            if (resolve_q & match_q[slot]) entry_valid[slot] <= 1'b0;
            if (poison & target_hit[slot]) entry_poisoned[slot] <= 1'b1;
          end
        end

        if (poison) begin
          poison_valid  <= 1'b1;
          poison_target <= target;
        end else if (resolve_q & (poison_target == resolve_drop_q)) begin
          poison_valid <= 1'b0;
        end

        resolved_code  <= (resolve_q & any_entry & clean) ? code_or : 8'd0;
        resolved_abort <= resolve_q & any_entry & ~clean;
      end
    end
  end

endmodule
