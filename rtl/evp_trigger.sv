module evp_trigger (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               run,
  input  logic               pipe_reset,
  input  logic signed [24:0] threshold,
  input  logic [6:0]         window_length,
  input  logic [15:0]        drop_count,
  input  logic               slot_start,
  input  logic               ready_a,
  input  logic               ready_b,
  input  logic               sum_valid,
  input  logic signed [20:0] sum_a,
  input  logic signed [20:0] sum_b,
  input  logic [31:0]        dump_word_a,
  input  logic [31:0]        dump_word_b,
  input  logic               feature_queue_full,
  output logic               slot_hold,
  output logic               accumulate,
  output logic               hold,
  output logic               dump_enable_a,
  output logic               dump_enable_b,
  output logic [3:0]         dump_index,
  output logic               feature_valid,
  output logic [31:0]        feature_data,
  output logic               feature_last,
  output logic [31:0]        event_timestamp,
  output logic [15:0]        event_drop,
  output logic               armed,
  output logic               window_open,
  output logic [31:0]        slot_count,
  output logic               window_opened,
  output logic               window_discarded,
  output logic               feature_queue_drop
);

  logic [31:0] slot_next;
  logic [4:0]  gap_count;
  logic        slot_started;
  logic        slot_ready;
  logic [1:0]  since_close;
  logic [5:0]  slots_left;
  logic [6:0]  length;
  logic        above;
  logic        opening;
  logic        closing;
  logic        discard;
  logic        dumping;
  logic [4:0]  read_word;
  logic [4:0]  out_word;

  // slot count and spacing
  // port A commits are kept at least 19 cycles apart to leave port B two free
  // write cycles in every slot
  assign slot_hold = gap_count != 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count   <= '0;
      gap_count    <= '0;
      slot_started <= 1'b0;
      slot_ready   <= 1'b0;
    end else begin
      slot_started <= slot_start;
      if (slot_start) begin
        slot_count <= slot_next;
        gap_count  <= 5'd18;
      end else if (slot_hold) begin
        gap_count <= gap_count - 5'd1;
      end
      if (slot_started) slot_ready <= ready_a && ready_b;
    end
  end

  // the increment is taken a cycle ahead, which is safe because slot starts
  // are at least 19 cycles apart
  always_ff @(posedge clk) slot_next <= slot_count + 32'd1;

  // decision inputs
  // The lanes' sums arrive 20 cycles after the slot start, one cycle after the earliest next
  // start, so the slot count, drop count and port states are taken from the cycle before.
  logic        run_late;
  logic        ready_late;
  logic [31:0] slot_late;
  logic [15:0] drop_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_late   <= 1'b0;
      ready_late <= 1'b0;
    end else begin
      run_late   <= run;
      ready_late <= ready_a && ready_b;
    end
  end

  always_ff @(posedge clk) begin
    slot_late <= slot_count;
    drop_late <= drop_count;
  end

  // decision at the end of each slot
  // the sum is compared as sum - threshold - 1 >= 0 to get one three-input adder
  assign length  = window_length == 7'd0 ? 7'd1 : window_length > 7'd64 ? 7'd64 : window_length;
  assign above   = $signed(25'(sum_a) + 25'(sum_b) + ~threshold) >= 0;
  assign armed   = run_late && ready_late && !pipe_reset && !window_open && since_close[1];
  assign discard = window_open && !ready_late;
  assign opening = sum_valid && armed && slot_ready && above;
  assign closing = !discard && ((opening && length == 7'd1) || (sum_valid && window_open && slots_left == 6'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open        <= 1'b0;
      slots_left         <= '0;
      since_close        <= 2'd2;
      window_opened      <= 1'b0;
      window_discarded   <= 1'b0;
      feature_queue_drop <= 1'b0;
    end else if (pipe_reset) begin
      window_open        <= 1'b0;
      since_close        <= 2'd2;
      window_opened      <= 1'b0;
      window_discarded   <= 1'b0;
      feature_queue_drop <= 1'b0;
    end else begin
      window_opened      <= opening;
      window_discarded   <= discard;
      feature_queue_drop <= closing && feature_queue_full;
      if (discard || closing) begin
        window_open <= 1'b0;
        since_close <= 2'd0;
      end else if (opening) begin
        window_open <= 1'b1;
        slots_left  <= 6'(length - 7'd1);
      end else if (sum_valid && window_open) begin
        slots_left <= slots_left - 6'd1;
      end else if (sum_valid && !since_close[1]) begin
        since_close <= since_close + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      event_timestamp <= slot_late;
      event_drop      <= drop_late;
    end
  end

  // feature dump, lane A then lane B
  // entry 0 of lane A is read at every slot end, so word 0 is ready in the
  // cycle after a close
  assign accumulate    = window_open;
  assign hold          = dumping;
  assign dump_enable_a = sum_valid || (dumping && !read_word[4]);
  assign dump_enable_b = dumping && read_word[4];
  assign dump_index    = read_word[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dumping       <= 1'b0;
      read_word     <= '0;
      feature_valid <= 1'b0;
      out_word      <= '0;
    end else if (pipe_reset) begin
      dumping       <= 1'b0;
      read_word     <= '0;
      feature_valid <= 1'b0;
    end else begin
      feature_valid <= dumping || (closing && !feature_queue_full);
      out_word      <= read_word;
      if (closing && !feature_queue_full) begin
        dumping   <= 1'b1;
        read_word <= 5'd1;
      end else if (dumping) begin
        read_word <= read_word + 5'd1;
        if (read_word == 5'd31) dumping <= 1'b0;
      end
    end
  end

  assign feature_data = out_word[4] ? dump_word_b : dump_word_a;
  assign feature_last = feature_valid && out_word == 5'd31;

endmodule
