module evp_core #(
  parameter int MAC_LANES = 4
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        adc_a_clk,
  input  logic        adc_a_frame,
  input  logic [15:0] adc_a_data,
  input  logic        adc_b_clk,
  input  logic        adc_b_frame,
  input  logic [15:0] adc_b_data,
  input  logic        drop_clk,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  output logic        eo_clk,
  output logic        eo_valid,
  output logic [7:0]  eo_data,
  output logic        cc_strobe,
  output logic [7:0]  cc_code,
  output logic [3:0]  scan_out
);

  // clocks and resets
  logic clk_adc_a;
  logic clk_adc_b;
  logic clk_spi;
  logic clk_half;
  logic half_phase;
  logic core_rst_n;
  logic divider_rst_n;
  logic adc_a_rst_n;
  logic adc_b_rst_n;

  evp_clocks u_clocks (
    .clk_core   (clk_core),
    .adc_a_clk  (adc_a_clk),
    .adc_b_clk  (adc_b_clk),
    .spi_sclk   (spi_sclk),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n),
    .divider_rst_n (divider_rst_n),
    .clk_adc_a  (clk_adc_a),
    .clk_adc_b  (clk_adc_b),
    .clk_spi    (clk_spi),
    .clk_half   (clk_half),
    .half_phase (half_phase),
    .eo_clk     (eo_clk)
  );

  evp_resets u_resets (
    .clk_core    (clk_core),
    .clk_adc_a   (clk_adc_a),
    .clk_adc_b   (clk_adc_b),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n),
    .divider_rst_n (divider_rst_n),
    .adc_a_rst_n (adc_a_rst_n),
    .adc_b_rst_n (adc_b_rst_n)
  );

  // settings
  logic         run;
  logic         rx_a_reset;
  logic         rx_b_reset;
  logic         pipe_reset;
  logic [23:0]  threshold;
  logic [15:0]  trigger_select_a;
  logic [15:0]  trigger_select_b;
  logic [6:0]   window_length;
  logic [15:0]  width_threshold;
  logic [3:0]   baseline_shift;
  logic [15:0]  baseline_gate;
  logic [63:0]  feature_select;
  logic [287:0] delays;
  logic         coef_commit;
  logic [8:0]   coef_address;
  logic [63:0]  coef_data;
  logic         swap_request;
  logic [5:0]   scale_shift;
  logic [127:0] gate_select;
  logic [127:0] gate_x_min;
  logic [127:0] gate_x_max;
  logic [127:0] gate_y_min;
  logic [127:0] gate_y_max;
  logic [63:0]  mask_gates;
  logic [31:0]  mask_code;
  logic [14:0]  drop_delay;

  // front end to unmixing
  logic         feature_valid;
  logic [31:0]  feature_data;
  logic         feature_last;
  logic [31:0]  event_timestamp;
  logic [15:0]  event_drop;
  logic         feature_queue_full;

  // front end status
  logic         armed;
  logic         ready_a;
  logic         ready_b;
  logic         timeout_a;
  logic         timeout_b;
  logic         window_open;
  logic [31:0]  slot_count;
  logic         frame_error_a;
  logic         frame_error_b;
  logic         timeout_event_a;
  logic         timeout_event_b;
  logic         overflow_a;
  logic         overflow_b;
  logic         window_opened;
  logic         window_discarded;
  logic         feature_queue_drop;

  // unmixing to sort
  logic         result_valid;
  logic [383:0] result_abundances;
  logic [31:0]  result_timestamp;
  logic [15:0]  result_drop;

  // unmixing status
  logic         coef_refused;
  logic         coef_stall;
  logic         bank_swapped;
  logic         active_bank;
  logic         swap_pending;
  logic         engine_busy;

  // sort to outputs
  logic [15:0]  drop_count;
  logic         code_valid;
  logic [7:0]   code;
  logic         record_valid;
  logic [63:0]  record_header;
  logic [383:0] record_abundances;
  logic         late_decision;
  logic         drop_queue_full;
  logic         coincidence_abort;

  // event output status
  logic         output_queue_drop;
  logic         record_written;
  logic         output_queue_empty;

  // units
  evp_spi_regs #(
    .MAC_LANES (MAC_LANES)
  ) u_spi_regs (
    .clk                (clk_core),
    .clk_half           (clk_half),
    .rst_n              (core_rst_n),
    .pad_rst_n          (rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .clk_spi            (clk_spi),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .irq                (irq),
    .run                (run),
    .rx_a_reset         (rx_a_reset),
    .rx_b_reset         (rx_b_reset),
    .pipe_reset         (pipe_reset),
    .threshold          (threshold),
    .trigger_select_a   (trigger_select_a),
    .trigger_select_b   (trigger_select_b),
    .window_length      (window_length),
    .width_threshold    (width_threshold),
    .baseline_shift     (baseline_shift),
    .baseline_gate      (baseline_gate),
    .feature_select     (feature_select),
    .delays             (delays),
    .coef_commit        (coef_commit),
    .coef_address       (coef_address),
    .coef_data          (coef_data),
    .swap_request       (swap_request),
    .scale_shift        (scale_shift),
    .gate_select        (gate_select),
    .gate_x_min         (gate_x_min),
    .gate_x_max         (gate_x_max),
    .gate_y_min         (gate_y_min),
    .gate_y_max         (gate_y_max),
    .mask_gates         (mask_gates),
    .mask_code          (mask_code),
    .drop_delay         (drop_delay),
    .armed              (armed),
    .ready_a            (ready_a),
    .ready_b            (ready_b),
    .timeout_a          (timeout_a),
    .timeout_b          (timeout_b),
    .window_open        (window_open),
    .slot_count         (slot_count),
    .frame_error_a      (frame_error_a),
    .frame_error_b      (frame_error_b),
    .timeout_event_a    (timeout_event_a),
    .timeout_event_b    (timeout_event_b),
    .overflow_a         (overflow_a),
    .overflow_b         (overflow_b),
    .window_opened      (window_opened),
    .window_discarded   (window_discarded),
    .feature_queue_drop (feature_queue_drop),
    .coef_refused       (coef_refused),
    .coef_stall         (coef_stall),
    .bank_swapped       (bank_swapped),
    .active_bank        (active_bank),
    .swap_pending       (swap_pending),
    .engine_busy        (engine_busy),
    .drop_count         (drop_count),
    .late_decision      (late_decision),
    .drop_queue_full    (drop_queue_full),
    .coincidence_abort  (coincidence_abort),
    .output_queue_drop  (output_queue_drop),
    .record_written     (record_written),
    .output_queue_empty (output_queue_empty)
  );

  evp_front u_front (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .adc_a_clk          (clk_adc_a),
    .adc_a_rst_n        (adc_a_rst_n),
    .adc_a_frame        (adc_a_frame),
    .adc_a_data         (adc_a_data),
    .adc_b_clk          (clk_adc_b),
    .adc_b_rst_n        (adc_b_rst_n),
    .adc_b_frame        (adc_b_frame),
    .adc_b_data         (adc_b_data),
    .run                (run),
    .rx_a_reset         (rx_a_reset),
    .rx_b_reset         (rx_b_reset),
    .pipe_reset         (pipe_reset),
    .threshold          (threshold),
    .trigger_select_a   (trigger_select_a),
    .trigger_select_b   (trigger_select_b),
    .window_length      (window_length),
    .width_threshold    (width_threshold),
    .baseline_shift     (baseline_shift),
    .baseline_gate      (baseline_gate),
    .feature_select     (feature_select),
    .delays             (delays),
    .drop_count         (drop_count),
    .feature_valid      (feature_valid),
    .feature_data       (feature_data),
    .feature_last       (feature_last),
    .event_timestamp    (event_timestamp),
    .event_drop         (event_drop),
    .feature_queue_full (feature_queue_full),
    .armed              (armed),
    .ready_a            (ready_a),
    .ready_b            (ready_b),
    .timeout_a          (timeout_a),
    .timeout_b          (timeout_b),
    .window_open        (window_open),
    .slot_count         (slot_count),
    .frame_error_a      (frame_error_a),
    .frame_error_b      (frame_error_b),
    .timeout_event_a    (timeout_event_a),
    .timeout_event_b    (timeout_event_b),
    .overflow_a         (overflow_a),
    .overflow_b         (overflow_b),
    .window_opened      (window_opened),
    .window_discarded   (window_discarded),
    .feature_queue_drop (feature_queue_drop)
  );

  evp_unmix #(
    .MAC_LANES (MAC_LANES)
  ) u_unmix (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .pipe_reset         (pipe_reset),
    .feature_valid      (feature_valid),
    .feature_data       (feature_data),
    .feature_last       (feature_last),
    .event_timestamp    (event_timestamp),
    .event_drop         (event_drop),
    .feature_queue_full (feature_queue_full),
    .coef_commit        (coef_commit),
    .coef_address       (coef_address),
    .coef_data          (coef_data),
    .swap_request       (swap_request),
    .scale_shift        (scale_shift),
    .coef_refused       (coef_refused),
    .coef_stall         (coef_stall),
    .bank_swapped       (bank_swapped),
    .active_bank        (active_bank),
    .swap_pending       (swap_pending),
    .engine_busy        (engine_busy),
    .result_valid       (result_valid),
    .result_abundances  (result_abundances),
    .result_timestamp   (result_timestamp),
    .result_drop        (result_drop)
  );

  evp_sort u_sort (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .pipe_reset         (pipe_reset),
    .drop_clk           (drop_clk),
    .result_valid       (result_valid),
    .result_abundances  (result_abundances),
    .result_timestamp   (result_timestamp),
    .result_drop        (result_drop),
    .gate_select        (gate_select),
    .gate_x_min         (gate_x_min),
    .gate_x_max         (gate_x_max),
    .gate_y_min         (gate_y_min),
    .gate_y_max         (gate_y_max),
    .mask_gates         (mask_gates),
    .mask_code          (mask_code),
    .drop_delay         (drop_delay),
    .drop_count         (drop_count),
    .code_valid         (code_valid),
    .code               (code),
    .record_valid       (record_valid),
    .record_header      (record_header),
    .record_abundances  (record_abundances),
    .late_decision      (late_decision),
    .drop_queue_full    (drop_queue_full),
    .coincidence_abort  (coincidence_abort)
  );

  evp_event_out u_event_out (
    .clk                (clk_core),
    .clk_half           (clk_half),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .pipe_reset         (pipe_reset),
    .record_valid       (record_valid),
    .record_header      (record_header),
    .record_abundances  (record_abundances),
    .eo_valid           (eo_valid),
    .eo_data            (eo_data),
    .output_queue_drop  (output_queue_drop),
    .record_written     (record_written),
    .output_queue_empty (output_queue_empty)
  );

  evp_charge_out u_charge_out (
    .clk        (clk_core),
    .clk_half   (clk_half),
    .rst_n      (core_rst_n),
    .half_phase (half_phase),
    .code_valid (code_valid),
    .code       (code),
    .cc_code    (cc_code),
    .cc_strobe  (cc_strobe)
  );

  // scan chain ends are connected at scan insertion
  assign scan_out = 4'b0000;

endmodule
