module evp_front (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         adc_a_clk,
  input  logic         adc_a_rst_n,
  input  logic         adc_a_frame,
  input  logic [15:0]  adc_a_data,
  input  logic         adc_b_clk,
  input  logic         adc_b_rst_n,
  input  logic         adc_b_frame,
  input  logic [15:0]  adc_b_data,
  input  logic         run,
  input  logic         rx_a_reset,
  input  logic         rx_b_reset,
  input  logic         pipe_reset,
  input  logic [23:0]  threshold,
  input  logic [15:0]  trigger_select_a,
  input  logic [15:0]  trigger_select_b,
  input  logic [6:0]   window_length,
  input  logic [15:0]  width_threshold,
  input  logic [3:0]   baseline_shift,
  input  logic [15:0]  baseline_gate,
  input  logic [63:0]  feature_select,
  input  logic [287:0] delays,
  input  logic [15:0]  drop_count,
  output logic         feature_valid,
  output logic [31:0]  feature_data,
  output logic         feature_last,
  output logic [31:0]  event_timestamp,
  output logic [15:0]  event_drop,
  input  logic         feature_queue_full,
  output logic         armed,
  output logic         ready_a,
  output logic         ready_b,
  output logic         timeout_a,
  output logic         timeout_b,
  output logic         window_open,
  output logic [31:0]  slot_count,
  output logic         frame_error_a,
  output logic         frame_error_b,
  output logic         timeout_event_a,
  output logic         timeout_event_b,
  output logic         overflow_a,
  output logic         overflow_b,
  output logic         window_opened,
  output logic         window_discarded,
  output logic         feature_queue_drop
);

  logic        sample_valid_a, sample_valid_b;
  logic [3:0]  sample_index_a, sample_index_b;
  logic [15:0] sample_data_a, sample_data_b;

  logic        stored_valid_a, stored_valid_b;
  logic [3:0]  stored_index_a, stored_index_b;
  logic [15:0] stored_value_a, stored_value_b;

  logic        commit_a;
  logic        slot_hold;
  logic        delayed_valid_a, delayed_valid_b;
  logic [3:0]  delayed_index_a, delayed_index_b;
  logic [15:0] delayed_value_a, delayed_value_b;

  logic               accumulate, hold;
  logic               dump_enable_a, dump_enable_b;
  logic [3:0]         dump_index;
  logic               sum_valid_a;
  logic signed [20:0] sum_a, sum_b;
  logic [31:0]        dump_word_a, dump_word_b;

  logic [15:0]        slot_select_a, slot_select_b;
  logic [63:0]        dump_select;

  // receivers
  evp_adc_rx u_rx_a (
    .adc_clk       (adc_a_clk),
    .adc_rst_n     (adc_a_rst_n),
    .adc_frame     (adc_a_frame),
    .adc_data      (adc_a_data),
    .clk           (clk),
    .rst_n         (rst_n),
    .rx_reset      (rx_a_reset),
    .sample_valid  (sample_valid_a),
    .sample_index  (sample_index_a),
    .sample_data   (sample_data_a),
    .frame_error   (frame_error_a),
    .timeout       (timeout_a),
    .timeout_event (timeout_event_a),
    .overflow      (overflow_a)
  );

  evp_adc_rx u_rx_b (
    .adc_clk       (adc_b_clk),
    .adc_rst_n     (adc_b_rst_n),
    .adc_frame     (adc_b_frame),
    .adc_data      (adc_b_data),
    .clk           (clk),
    .rst_n         (rst_n),
    .rx_reset      (rx_b_reset),
    .sample_valid  (sample_valid_b),
    .sample_index  (sample_index_b),
    .sample_data   (sample_data_b),
    .frame_error   (frame_error_b),
    .timeout       (timeout_b),
    .timeout_event (timeout_event_b),
    .overflow      (overflow_b)
  );

  // baselines
  evp_baseline u_baseline_a (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rx_reset       (rx_a_reset),
    .baseline_shift (baseline_shift),
    .baseline_gate  (baseline_gate),
    .sample_valid   (sample_valid_a),
    .sample_index   (sample_index_a),
    .sample_data    (sample_data_a),
    .stored_valid   (stored_valid_a),
    .stored_index   (stored_index_a),
    .stored_value   (stored_value_a)
  );

  evp_baseline u_baseline_b (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rx_reset       (rx_b_reset),
    .baseline_shift (baseline_shift),
    .baseline_gate  (baseline_gate),
    .sample_valid   (sample_valid_b),
    .sample_index   (sample_index_b),
    .sample_data    (sample_data_b),
    .stored_valid   (stored_valid_b),
    .stored_index   (stored_index_b),
    .stored_value   (stored_value_b)
  );

  // delay lines
  // port B reads at every port A slot start and holds its own commit in that
  // cycle, because its write address is the one that a delay of 511 reads
  evp_delay_line u_delay_a (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rx_reset      (rx_a_reset),
    .timeout       (timeout_a),
    .stored_valid  (stored_valid_a),
    .stored_index  (stored_index_a),
    .stored_value  (stored_value_a),
    .write_hold    (slot_hold),
    .read_start    (commit_a),
    .delays        (delays[143:0]),
    .commit        (commit_a),
    .ready         (ready_a),
    .delayed_valid (delayed_valid_a),
    .delayed_index (delayed_index_a),
    .delayed_value (delayed_value_a)
  );

  evp_delay_line u_delay_b (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rx_reset      (rx_b_reset),
    .timeout       (timeout_b),
    .stored_valid  (stored_valid_b),
    .stored_index  (stored_index_b),
    .stored_value  (stored_value_b),
    .write_hold    (commit_a),
    .read_start    (commit_a),
    .delays        (delays[287:144]),
    .commit        (),
    .ready         (ready_b),
    .delayed_valid (delayed_valid_b),
    .delayed_index (delayed_index_b),
    .delayed_value (delayed_value_b)
  );

  // trigger selection of the slot
  // A copy is taken at the port A commit that starts the slot, so that the lanes' sums and the
  // threshold offset below use the same selection. Commits are at least 19 cycles apart and the
  // slot's last sum is registered 19 cycles after its commit, so the copy holds to the compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_select_a <= '0;
      slot_select_b <= '0;
    end else if (commit_a) begin
      slot_select_a <= trigger_select_a;
      slot_select_b <= trigger_select_b;
    end
  end

  // feature selection of the dump
  // The close reads word 0 with the register's value and the other 31 words follow in the next
  // cycles, so that value is held while the dump runs.
  logic [63:0] held_feature_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)     held_feature_select <= '0;
    else if (!hold) held_feature_select <= feature_select;
  end

  assign dump_select = hold ? held_feature_select : feature_select;

  // pulse lanes
  evp_pulse_lane u_lane_a (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sample_valid    (delayed_valid_a),
    .sample_index    (delayed_index_a),
    .sample_value    (delayed_value_a),
    .trigger_select  (slot_select_a),
    .width_threshold (width_threshold),
    .feature_select  (dump_select[31:0]),
    .accumulate      (accumulate),
    .hold            (hold),
    .dump_enable     (dump_enable_a),
    .dump_index      (dump_index),
    .sum_valid       (sum_valid_a),
    .trigger_sum     (sum_a),
    .dump_word       (dump_word_a)
  );

  evp_pulse_lane u_lane_b (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sample_valid    (delayed_valid_b),
    .sample_index    (delayed_index_b),
    .sample_value    (delayed_value_b),
    .trigger_select  (slot_select_b),
    .width_threshold (width_threshold),
    .feature_select  (dump_select[63:32]),
    .accumulate      (accumulate),
    .hold            (hold),
    .dump_enable     (dump_enable_b),
    .dump_index      (dump_index),
    .sum_valid       (),
    .trigger_sum     (sum_b),
    .dump_word       (dump_word_b)
  );

  // trigger and feature dump
  // trigger threshold in the lanes' units
  // Each selected detector adds its stored value, which carries an offset of
  // 1024, so the threshold is raised by 1024 for every selected detector.
  logic signed [24:0] trigger_threshold;
  logic [5:0]         selected_count;

  always_comb begin
    selected_count = '0;
    for (int detector = 0; detector < 16; detector++) begin
      selected_count = selected_count + 6'(slot_select_a[detector]) + 6'(slot_select_b[detector]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) trigger_threshold <= '0;
    else        trigger_threshold <= 25'($signed(threshold)) + {9'd0, selected_count, 10'd0};
  end

  evp_trigger u_trigger (
    .clk                (clk),
    .rst_n              (rst_n),
    .run                (run),
    .pipe_reset         (pipe_reset),
    .threshold          (trigger_threshold),
    .window_length      (window_length),
    .drop_count         (drop_count),
    .slot_start         (commit_a),
    .ready_a            (ready_a),
    .ready_b            (ready_b),
    .sum_valid          (sum_valid_a),
    .sum_a              (sum_a),
    .sum_b              (sum_b),
    .dump_word_a        (dump_word_a),
    .dump_word_b        (dump_word_b),
    .feature_queue_full (feature_queue_full),
    .slot_hold          (slot_hold),
    .accumulate         (accumulate),
    .hold               (hold),
    .dump_enable_a      (dump_enable_a),
    .dump_enable_b      (dump_enable_b),
    .dump_index         (dump_index),
    .feature_valid      (feature_valid),
    .feature_data       (feature_data),
    .feature_last       (feature_last),
    .event_timestamp    (event_timestamp),
    .event_drop         (event_drop),
    .armed              (armed),
    .window_open        (window_open),
    .slot_count         (slot_count),
    .window_opened      (window_opened),
    .window_discarded   (window_discarded),
    .feature_queue_drop (feature_queue_drop)
  );

endmodule
