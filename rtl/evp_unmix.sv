module evp_unmix #(
  parameter int MAC_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pipe_reset,
  input  logic         feature_valid,
  input  logic [31:0]  feature_data,
  input  logic         feature_last,
  input  logic [31:0]  event_timestamp,
  input  logic [15:0]  event_drop,
  output logic         feature_queue_full,
  input  logic         coef_commit,
  input  logic [8:0]   coef_address,
  input  logic [63:0]  coef_data,
  input  logic         swap_request,
  input  logic [5:0]   scale_shift,
  output logic         coef_refused,
  output logic         coef_stall,
  output logic         bank_swapped,
  output logic         active_bank,
  output logic         swap_pending,
  output logic         engine_busy,
  output logic         result_valid,
  output logic [383:0] result_abundances,
  output logic [31:0]  result_timestamp,
  output logic [15:0]  result_drop
);

  localparam int PASSES = 4 / MAC_LANES;
  localparam int CHUNKS = 24 / MAC_LANES;
  localparam int CHUNK_BITS = 16 * MAC_LANES;
  localparam int TAG_WIDTH = 8;

  // feature queue write side
  logic [3:0] write_slot;
  logic [4:0] write_word;
  logic       feature_write;

  assign feature_write = feature_valid & ~pipe_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      write_word <= '0;
    end else if (pipe_reset) begin
      write_slot <= '0;
      write_word <= '0;
    end else if (feature_valid) begin
      if (feature_last) begin
        write_slot <= write_slot + 4'd1;
        write_word <= '0;
      end else begin
        write_word <= write_word + 5'd1;
      end
    end
  end

  // event metadata, one gated entry per slot
  logic [47:0] slot_meta [16];

  for (genvar slot = 0; slot < 16; slot++) begin : gen_slot
    logic        slot_clk;
    logic [47:0] meta;

    evp_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (feature_write & feature_last & (write_slot == 4'(slot))),
      .test_enable (scan_en),
      .clk_gated   (slot_clk)
    );

    always_ff @(posedge slot_clk) meta <= {event_timestamp, event_drop};

    assign slot_meta[slot] = meta;
  end

  // engine sequencing
  logic [4:0] held_events;
  logic [4:0] complete_events;
  logic [4:0] queued_events;
  logic [3:0] read_slot;
  logic [2:0] group;
  logic [4:0] word;
  logic       pass;
  logic       issue_wanted, coef_read_wanted, issue, last_step;
  logic       coef_write;
  logic       event_finished;

  assign issue_wanted     = queued_events != 5'd0;
  assign coef_read_wanted = issue_wanted & ~pass;
  assign issue            = issue_wanted & ~(coef_write & coef_read_wanted);
  assign last_step        = (group == 3'd5) & (&word) & (pass == 1'(PASSES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_events     <= '0;
      complete_events <= '0;
      queued_events   <= '0;
      read_slot       <= '0;
      group           <= '0;
      word            <= '0;
      pass            <= 1'b0;
    end else if (pipe_reset) begin
      held_events     <= '0;
      complete_events <= '0;
      queued_events   <= '0;
      read_slot       <= '0;
      group           <= '0;
      word            <= '0;
      pass            <= 1'b0;
    end else begin
      held_events     <= held_events + 5'(feature_valid & (write_word == 5'd0))
                       - 5'(event_finished);
      complete_events <= complete_events + 5'(feature_valid & feature_last) - 5'(event_finished);
      queued_events   <= queued_events + 5'(feature_valid & feature_last) - 5'(issue & last_step);
      if (issue) begin
        if (PASSES > 1) pass <= ~pass;
        if (pass == 1'(PASSES - 1)) begin
          word <= word + 5'd1;
          if (&word) begin
            if (group == 3'd5) begin
              group     <= '0;
              read_slot <= read_slot + 4'd1;
            end else begin
              group <= group + 3'd1;
            end
          end
        end
      end
    end
  end

  assign feature_queue_full = held_events[4];
  assign engine_busy        = complete_events != 5'd0;

  // bank swap
  logic swap_apply;

  assign swap_apply = swap_pending & (~issue_wanted | (issue & last_step));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank  <= 1'b0;
      swap_pending <= 1'b0;
      bank_swapped <= 1'b0;
    end else begin
      if (swap_apply) active_bank <= ~active_bank;
      swap_pending <= swap_apply ? 1'b0 : (swap_pending | swap_request);
      bank_swapped <= swap_apply;
    end
  end

  // coefficient commit holding register
  logic       commit_refused, commit_accepted;
  logic       hold_valid;
  logic [4:0] hold_wait;
  logic [8:0] hold_address;
  logic [63:0] hold_data;
  logic       hold_clk;

  assign commit_refused  = (&coef_address[7:6]) | (coef_address[8] == active_bank) | swap_pending;
  assign commit_accepted = coef_commit & ~commit_refused;

  // a waiting commit is written at once when a second commit arrives or when its bank has just
  // become active, so the holding register never has to hold two words.
  assign coef_write = hold_valid & (~coef_read_wanted | hold_wait[4] | coef_commit
                                    | (hold_address[8] == active_bank));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid   <= 1'b0;
      hold_wait    <= '0;
      coef_refused <= 1'b0;
      coef_stall   <= 1'b0;
    end else begin
      if (commit_accepted) begin
        hold_valid <= 1'b1;
        hold_wait  <= '0;
      end else if (coef_write) begin
        hold_valid <= 1'b0;
      end else if (hold_valid) begin
        hold_wait <= hold_wait + 5'd1;
      end
      coef_refused <= coef_commit & commit_refused;
      coef_stall   <= coef_write & coef_read_wanted;
    end
  end

  evp_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (commit_accepted),
    .test_enable (scan_en),
    .clk_gated   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_address <= coef_address;
    hold_data    <= coef_data;
  end

  // scale shift of the event
  // Consecutive events overlap in the lanes, so the shift is taken at the event's first read and
  // travels with its operands to the lane outputs.
  logic [5:0] live_shift, event_shift, issue_shift;
  logic       event_start;

  assign live_shift  = (scale_shift > 6'd47) ? 6'd47 : scale_shift;
  assign event_start = (group == 3'd0) & (word == 5'd0) & ~pass;
  assign issue_shift = event_start ? live_shift : event_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                   event_shift <= '0;
    else if (issue & event_start) event_shift <= live_shift;
  end

  // memories
  logic [63:0] coef_read_data;
  logic [31:0] feature_read_data;

  evp_sram_sp_512x64 u_coef_ram (
    .clk        (clk),
    .enable     (coef_write | (issue & ~pass)),
    .write      (coef_write),
    .address    (coef_write ? hold_address : {active_bank, group, word}),
    .write_data (hold_data),
    .read_data  (coef_read_data)
  );

  evp_sram_tp_512x32 u_feature_ram (
    .write_clk     (clk),
    .write_enable  (feature_write),
    .write_address ({write_slot, write_word}),
    .write_data    (feature_data),
    .read_clk      (clk),
    .read_enable   (issue & ~pass),
    .read_address  ({read_slot, word}),
    .read_data     (feature_read_data)
  );

  // read pipeline
  logic [63:0] coef_q;
  logic [31:0] feature_q;
  logic        access_valid, operand_valid;
  logic        access_first, access_last, access_pass;
  logic        operand_first, operand_last, operand_pass;
  logic [TAG_WIDTH-1:0] access_tag, operand_tag;
  logic [5:0]  access_shift, operand_shift;

  always_ff @(posedge clk) begin
    coef_q    <= coef_read_data;
    feature_q <= feature_read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid  <= 1'b0;
      operand_valid <= 1'b0;
    end else if (pipe_reset) begin
      access_valid  <= 1'b0;
      operand_valid <= 1'b0;
    end else begin
      access_valid  <= issue;
      operand_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_first  <= word == 5'd0;
    access_last   <= &word;
    access_pass   <= pass;
    access_tag    <= {read_slot, group, last_step};
    access_shift  <= issue_shift;
    operand_first <= access_first;
    operand_last  <= access_last;
    operand_pass  <= access_pass;
    operand_tag   <= access_tag;
    operand_shift <= access_shift;
  end

  // with two lanes each word serves two cycles: the second pass takes lanes 2 and 3 of the
  // word and the same feature from copies made one cycle earlier.
  logic [CHUNK_BITS-1:0] lane_coefficients;
  logic [31:0] lane_feature;

  if (MAC_LANES == 2) begin : gen_second_pass
    logic [31:0] coef_upper_q;
    logic [31:0] feature_copy_q;

    always_ff @(posedge clk) begin
      coef_upper_q   <= coef_q[63:32];
      feature_copy_q <= feature_q;
    end

    assign lane_coefficients = operand_pass ? coef_upper_q : coef_q[31:0];
    assign lane_feature      = operand_pass ? feature_copy_q : feature_q;
  end else begin : gen_single_pass
    assign lane_coefficients = coef_q;
    assign lane_feature      = feature_q;
  end

  // lanes
  // every lane runs the same control, and lane 0 reports it
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MAC_LANES-1:0] lane_valid;
  logic [MAC_LANES-1:0] lane_select;
  logic [TAG_WIDTH-1:0] lane_tag [MAC_LANES];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CHUNK_BITS-1:0] lane_abundances;

  for (genvar lane = 0; lane < MAC_LANES; lane++) begin : gen_lane
    evp_mac_lane #(
      .SUMS      (PASSES),
      .TAG_WIDTH (TAG_WIDTH)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .clear       (pipe_reset),
      .in_valid    (operand_valid),
      .in_first    (operand_first),
      .in_last     (operand_last),
      .in_select   (operand_pass),
      .in_tag      (operand_tag),
      .in_shift    (operand_shift),
      .coefficient (lane_coefficients[16*lane +: 16]),
      .feature     (lane_feature),
      .out_valid   (lane_valid[lane]),
      .out_select  (lane_select[lane]),
      .out_tag     (lane_tag[lane]),
      .abundance   (lane_abundances[16*lane +: 16])
    );
  end

  // result assembly
  logic [3:0] done_slot;
  logic [2:0] done_group;
  logic       done_last;
  logic [3:0] done_chunk;

  assign {done_slot, done_group, done_last} = lane_tag[0];
  assign done_chunk     = (PASSES > 1) ? {done_group, lane_select[0]} : {1'b0, done_group};
  assign event_finished = lane_valid[0] & done_last;

  logic [CHUNK_BITS-1:0] staged [CHUNKS-1];

  for (genvar chunk = 0; chunk < CHUNKS - 1; chunk++) begin : gen_chunk
    logic                  chunk_clk;
    logic [CHUNK_BITS-1:0] values;

    evp_clock_gate u_chunk_gate (
      .clk         (clk),
      .enable      (lane_valid[0] & (done_chunk == 4'(chunk))),
      .test_enable (scan_en),
      .clk_gated   (chunk_clk)
    );

    always_ff @(posedge chunk_clk) values <= lane_abundances;

    assign staged[chunk] = values;
  end

  logic result_clk;

  evp_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (event_finished),
    .test_enable (scan_en),
    .clk_gated   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    for (int chunk = 0; chunk < CHUNKS - 1; chunk++)
      result_abundances[CHUNK_BITS*chunk +: CHUNK_BITS] <= staged[chunk];
    result_abundances[383 -: CHUNK_BITS] <= lane_abundances;
    {result_timestamp, result_drop} <= slot_meta[done_slot];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)          result_valid <= 1'b0;
    else if (pipe_reset) result_valid <= 1'b0;
    else                 result_valid <= event_finished;
  end

endmodule
