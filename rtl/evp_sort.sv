module evp_sort (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pipe_reset,
  input  logic         drop_clk,
  input  logic         result_valid,
  input  logic [383:0] result_abundances,
  input  logic [31:0]  result_timestamp,
  input  logic [15:0]  result_drop,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] gate_select,    // bits 7:5 and 15:13 of each gate hold no field
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] gate_x_min,
  input  logic [127:0] gate_x_max,
  input  logic [127:0] gate_y_min,
  input  logic [127:0] gate_y_max,
  input  logic [63:0]  mask_gates,
  input  logic [31:0]  mask_code,
  input  logic [14:0]  drop_delay,
  output logic [15:0]  drop_count,
  output logic         code_valid,
  output logic [7:0]   code,
  output logic         record_valid,
  output logic [63:0]  record_header,
  output logic [383:0] record_abundances,
  output logic         late_decision,
  output logic         drop_queue_full,
  output logic         coincidence_abort
);

  // drop clock
  logic       drop_level, drop_level_q, drop_edge;
  logic [1:0] settle;

  evp_sync2 #(.WIDTH(1)) u_drop_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (drop_clk),
    .sync_out (drop_level)
  );

  // edges are counted only once the synchronizer holds a sampled level, so a drop clock that is
  // high when rst_n is released does not count as a drop.
  assign drop_edge = drop_level & ~drop_level_q & (&settle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_level_q <= 1'b0;
      settle       <= '0;
      drop_count   <= '0;
    end else begin
      drop_level_q <= drop_level;
      if (!(&settle)) settle <= settle + 2'd1;
      if (drop_edge) drop_count <= drop_count + 16'd1;
    end
  end

  // decision pipeline valid bits
  logic select_valid, compare_valid, decide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid  <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      select_valid  <= result_valid & ~pipe_reset;
      compare_valid <= select_valid & ~pipe_reset;
    end
  end

  assign decide = compare_valid & ~pipe_reset;

  // gates
  logic [7:0] gate_hits;

  for (genvar gate = 0; gate < 8; gate++) begin : gen_gate
    evp_gate u_gate (
      .clk        (clk),
      .scan_en    (scan_en),
      .capture    (result_valid),
      .abundances (result_abundances),
      .x_select   (gate_select[16*gate +: 5]),
      .y_select   (gate_select[16*gate + 8 +: 5]),
      .x_min      (gate_x_min[16*gate +: 16]),
      .x_max      (gate_x_max[16*gate +: 16]),
      .y_min      (gate_y_min[16*gate +: 16]),
      .y_max      (gate_y_max[16*gate +: 16]),
      .hit        (gate_hits[gate])
    );
  end

  // target drop
  logic [15:0] target;

  always_ff @(posedge clk) begin
    if (result_valid) target <= result_drop + {1'b0, drop_delay};
  end

  // masks
  logic [3:0] mask_match;
  logic       matched;
  logic [1:0] mask_index;
  logic [7:0] matched_code;

  always_comb begin
    for (int mask = 0; mask < 4; mask++) begin
      mask_match[mask] = (mask_code[8*mask +: 8] != 8'd0)
                       & ((gate_hits & mask_gates[16*mask +: 8]) == mask_gates[16*mask +: 8])
                       & ((gate_hits & mask_gates[16*mask + 8 +: 8]) == 8'd0);
    end
    mask_index = mask_match[0] ? 2'd0 : mask_match[1] ? 2'd1 : mask_match[2] ? 2'd2 : 2'd3;
  end

  assign matched      = |mask_match;
  assign matched_code = mask_code[8*mask_index +: 8];

  // a drop edge in the decision cycle counts already: T - D - 1 is formed by leaving out the
  // carry-in of T - D.
  logic [15:0] distance;
  logic        late, queue_full, refused;

  assign distance = target + ~drop_count + {15'd0, ~drop_edge};
  assign late     = distance[15] | (distance == 16'd0);
  assign refused  = matched & ~late & queue_full;

  evp_drop_queue u_drop_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (pipe_reset),
    .insert         (decide & matched & ~late),
    .poison         (decide & ~late & (~matched | queue_full)),
    .target         (target),
    .code           (matched_code),
    .full           (queue_full),
    .resolve        (drop_edge),
    .resolve_drop   (drop_count + 16'd1),
    .resolved       (code_valid),
    .resolved_code  (code),
    .resolved_abort (coincidence_abort)
  );

  // record header and sequence number
  logic [15:0] sequence_number;
  logic [7:0]  sort_result;

  assign sort_result = {3'b000, refused, late, matched, matched ? mask_index : 2'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= '0;
      record_valid    <= 1'b0;
      late_decision   <= 1'b0;
      drop_queue_full <= 1'b0;
    end else begin
      if (pipe_reset)  sequence_number <= '0;
      else if (decide) sequence_number <= sequence_number + 16'd1;
      record_valid    <= decide;
      late_decision   <= decide & late;
      drop_queue_full <= decide & refused;
    end
  end

  logic header_clk;

  evp_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (decide),
    .test_enable (scan_en),
    .clk_gated   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    record_header <= {result_timestamp, gate_hits, sort_result, sequence_number};
  end

  // the unmixing results are at least 192 cycles apart and held between them, which covers the
  // 64 cycles that a record must stay stable, so the abundances are passed on unregistered.
  assign record_abundances = result_abundances;

endmodule
