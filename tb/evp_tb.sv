`timescale 1ns/1ps

module evp_tb;
  import evp_model_pkg::*;
  import evp_bench_pkg::*;

  logic        adc_a_clk = 1'b0;
  logic        adc_a_frame = 1'b0;
  logic [15:0] adc_a_data = 16'h0;
  logic        adc_b_clk = 1'b0;
  logic        adc_b_frame = 1'b0;
  logic [15:0] adc_b_data = 16'h0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        drop_clk = 1'b0;
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  wire         eo_clk;
  wire         eo_valid;
  wire  [7:0]  eo_data;
  wire         spi_miso;
  wire         irq;
  wire         cc_strobe;
  wire  [7:0]  cc_code;

  evp_chip dut (
    .adc_a_clk   (adc_a_clk),
    .adc_a_frame (adc_a_frame),
    .adc_a_data  (adc_a_data),
    .adc_b_clk   (adc_b_clk),
    .adc_b_frame (adc_b_frame),
    .adc_b_data  (adc_b_data),
    .eo_clk      (eo_clk),
    .eo_valid    (eo_valid),
    .eo_data     (eo_data),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .cc_strobe   (cc_strobe),
    .cc_code     (cc_code),
    .drop_clk    (drop_clk),
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  evp_scoreboard sb;
  string test;
  bit    judge;

  // event output bytes
  bit [7:0] record_bytes[$];
  real valid_rise_time;
  real record_start;

  // forwarded clock phase
  real eo_first_change;
  real eo_last_change;
  bit  eo_changed;
  real eo_rise_time;
  int  phase_checks;

  // SPI
  real spi_cs_rise = 0.0;
  real spi_edge32;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // clocks
  initial begin
    wait (sb != null);
    forever begin
      #(period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // ADC ports

  task automatic clock_sample(int port, bit strobe, int value);
    wait_until(sb.last_rise[port] + 2.75);
    if (port == 0) begin
      adc_a_frame = strobe;
      adc_a_data = 16'(value);
    end else begin
      adc_b_frame = strobe;
      adc_b_data = 16'(value);
    end
    wait_until(sb.last_rise[port] + sb.adc_period[port] / 2.0);
    if (port == 0) adc_a_clk = 1'b0;
    else adc_b_clk = 1'b0;
    wait_until(sb.next_rise[port]);
    if (port == 0) adc_a_clk = 1'b1;
    else adc_b_clk = 1'b1;
    sb.last_rise[port] = sb.next_rise[port];
    sb.next_rise[port] += sb.adc_period[port];
    if (sb.timeout_active[port]) begin
      sb.timeout_active[port] = 1'b0;
      sb.model.leave_timeout(port);
    end
  endtask

  task automatic drive_port(int port);
    int frame;
    int count;
    int extra;
    int samples[16];
    real strobe_time;
    int key;
    forever begin
      frame = sb.next_frame[port];
      sb.next_frame[port]++;
      count = frame >= sb.short_frame[port] && frame < sb.short_frame[port] + sb.short_count[port] ?
              sb.short_length[port] : 16;
      extra = sb.long_frame[port] == frame ? sb.long_extra[port] : 0;
      key = port * 16777216 + frame;
      if (sb.stretch_ns.exists(key)) sb.next_rise[port] += sb.stretch_ns[key];
      strobe_time = 0.0;
      for (int k = 0; k < count + extra; k++) begin
        if (k < 16) samples[k] = sb.sample_value(port, frame, k);
        clock_sample(port, k == 0, k < 16 ? samples[k] : sb.base_level[16 * port + 15]);
        if (k == 0) begin
          strobe_time = $realtime;
          if (sb.short_pending[port]) begin
            sb.short_pending[port] = 1'b0;
            if (sb.port_taking(port, strobe_time)) sb.model.frame_error(port);
          end
        end
        if (k == 8 && port == 0) drop_step(frame);
        if (k == 15) sb.frame_complete(port, frame, strobe_time, samples);
        if (k == 16 && sb.port_taking(port, strobe_time)) begin
          sb.model.frame_error(port);
          if (port == 0) sb.epoch++;
        end
      end
      if (count < 16) begin
        if (sb.port_taking(port, strobe_time)) sb.model.discard(port, samples, count);
        sb.frame_end[port].push_back(-1.0);
        sb.short_pending[port] = 1'b1;
      end
      if (sb.pause_frame[port] == frame) begin
        sb.next_rise[port] += sb.pause_ns[port];
        if (sb.pause_ns[port] > 70.0 * period) fork
          begin
            automatic int paused = port;
            automatic real entered = sb.last_rise[port] + 70.0 * period;
            wait_until(entered);
            if (!sb.reset_low && !sb.port_held[paused]) begin
              sb.model.enter_timeout(paused);
              sb.timeout_active[paused] = 1'b1;
              if (paused == 0) sb.epoch++;
            end
          end
        join_none
      end
    end
  endtask

  // drops

  task automatic drop_step(int frame);
    if (sb.drop_mode != 1) return;
    if (frame % sb.drop_period == sb.drop_phase) drop_clk = 1'b1;
    if (frame % sb.drop_period == (sb.drop_phase + sb.drop_period / 2) % sb.drop_period) drop_clk = 1'b0;
  endtask

  always @(posedge drop_clk) begin
    if (!sb.reset_low && $realtime > sb.reset_rise_time + 200.0) sb.drop_edge();
  end

  always @(posedge cc_strobe) begin
    if (judge && !sb.reset_low) begin
      drop_expect_t pending;
      real delay;
      sb.strobes_seen++;
      if (sb.cc_expect.size() == 0) fail("cc_strobe without a drop edge");
      else begin
        pending = sb.cc_expect.pop_front();
        delay = $realtime - pending.edge_time;
        if (delay > sb.strobe_delay_max) sb.strobe_delay_max = delay;
        if (delay > 16.0 * period) fail($sformatf("cc_strobe %.1f ns after drop edge %0d", delay, pending.number));
        if (pending.code != 8'h0) sb.coded_drops++;
        if (cc_code !== pending.code)
          fail($sformatf("drop %0d: cc_code %02h, expected %02h", pending.number, cc_code, pending.code));
      end
      #0.05;
      if ($realtime - eo_rise_time > 0.2) fail("cc_strobe does not rise with eo_clk");
    end
  end

  // forwarded clock and output data phase

  always @(eo_data or eo_valid or cc_code) begin
    if (judge && !sb.reset_low) begin
      if (!eo_changed) eo_first_change = $realtime;
      eo_last_change = $realtime;
      eo_changed = 1'b1;
    end
  end

  always @(posedge eo_clk) begin
    if (judge && !sb.reset_low) begin
      if (eo_changed) begin
        phase_checks++;
        if ($realtime - eo_first_change > 13.5 || $realtime - eo_last_change < 11.5)
          fail($sformatf("output data changed %.2f ns before eo_clk rose, expected 12.5 +- 1",
                         $realtime - eo_last_change));
        eo_changed = 1'b0;
      end
      if ($realtime > sb.reset_rise_time + 20.0 * period && eo_rise_time > sb.reset_rise_time + 10.0 * period &&
          ($realtime - eo_rise_time > 2.0 * period + 0.1 || $realtime - eo_rise_time < 2.0 * period - 0.1))
        fail($sformatf("eo_clk period %.3f ns", $realtime - eo_rise_time));
    end
    eo_rise_time = $realtime;
  end

  // event output

  always @(posedge eo_valid) begin
    valid_rise_time = $realtime;
    if (sb != null) begin
      sb.last_valid_rise = $realtime;
      sb.valid_rises++;
    end
  end

  always @(posedge eo_clk) begin
    if (judge && !sb.reset_low) begin
      if (eo_valid === 1'b1) begin
        if (record_bytes.size() == 0) record_start = valid_rise_time;
        record_bytes.push_back(eo_data);
        sb.record_busy = 1'b1;
        if (record_bytes.size() == 57) fail("eo_valid high for more than 56 bytes");
      end else if (eo_valid !== 1'b0) begin
        fail("eo_valid unknown");
      end else if (record_bytes.size() > 0) begin
        if (record_bytes.size() == 56) begin
          received_record record;
          record = new;
          for (int w = 0; w < 7; w++)
            for (int b = 0; b < 8; b++) record.words[w][63 - 8 * b -: 8] = record_bytes[8 * w + b];
          record.valid_rise = record_start;
          record.generation = sb.reset_generation;
          sb.received.push_back(record);
          sb.record_starts.push_back(record_start);
          ->sb.record_wake;
        end else if (record_bytes.size() < 56) begin
          sb.truncated_records++;
          if (!sb.truncation_allowed) fail($sformatf("record of %0d bytes", record_bytes.size()));
        end
        record_bytes.delete();
        sb.record_busy = 1'b0;
      end
    end
  end

  // SPI host, drop pulses and pin mirrors for the scoreboard

  always @(irq) if (sb != null) sb.irq_level = irq;
  always @(drop_clk) if (sb != null) sb.drop_level = drop_clk;

  initial begin
    wait (sb != null);
    forever begin
      @(sb.drop_pulse_start);
      drop_clk = 1'b1;
      #500.0;
      drop_clk = 1'b0;
      #500.0;
      ->sb.drop_pulse_finish;
    end
  end

  initial begin
    wait (sb != null);
    forever begin
      @(sb.spi_start);
      spi_run(sb.spi_write_request, sb.spi_address_request, sb.spi_data_request, sb.spi_edges_request,
              sb.spi_result, sb.spi_reset_edge, sb.spi_release_edge);
      if (sb.spi_apply) begin
        wait_until(spi_edge32 + 8.0 * period + 0.5);
        sb.apply_write(sb.spi_address_request, sb.spi_data_request);
      end
      ->sb.spi_finish;
    end
  end

  task automatic spi_run(bit write, int address, bit [15:0] data, int edges, output bit [15:0] value,
                         input int reset_at_edge, input int release_at_edge);
    bit [39:0] bits;
    bits = {write ? 8'h80 : 8'h00, 8'(address), write ? data : 16'h0000, 8'h00};
    wait_until(spi_cs_rise + 45.0);
    spi_mosi = bits[39];
    spi_cs_n = 1'b0;
    #24.0;
    value = '0;
    for (int e = 1; e <= edges; e++) begin
      spi_sclk = 1'b1;
      if (e == 32) spi_edge32 = $realtime;
      #8.0;
      if (e < 40) spi_mosi = bits[39 - e];
      #12.0;
      spi_sclk = 1'b0;
      if (e == release_at_edge) begin
        rst_n = 1'b1;
        sb.reset_left();
      end
      if (e == reset_at_edge) fork
        begin
          rst_n = 1'b0;
          enter_reset();
          #60.0;
          rst_n = 1'b1;
          sb.reset_left();
        end
      join_none
      #10.0;
      if (e >= 24 && e <= 39) value[39 - e] = spi_miso;
      else if (judge && !sb.reset_low && spi_miso !== 1'b0) fail($sformatf("spi_miso high after edge %0d", e));
      #10.0;
    end
    #8.0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_cs_rise = $realtime;
  endtask

  // rst_n

  always @(posedge clk_core) begin
    if (sb.reset_low && judge && $realtime > sb.reset_entry_time + 3.0 * period) begin
      if (irq !== 1'b0 || eo_valid !== 1'b0 || cc_strobe !== 1'b0 || cc_code !== 8'h0 || spi_miso !== 1'b0)
        fail($sformatf("outputs not low in reset: irq %b eo_valid %b cc_strobe %b cc_code %h spi_miso %b",
                       irq, eo_valid, cc_strobe, cc_code, spi_miso));
    end
  end

  task automatic enter_reset();
    sb.reset_entered();
    record_bytes.delete();
    eo_changed = 1'b0;
  endtask

  // rst_n pulse released 3 ns before a port A frame strobe and early in a core period; the strobe is then on the
  // first port A edge after the release, still inside reset, so that frame must be lost
  real core_rise;
  real core_step;

  always @(posedge clk_core) begin
    core_step = $realtime - core_rise;
    core_rise = $realtime;
  end

  // first core clock rise after t, with the period as applied
  function automatic real core_edge_after(real t);
    return core_rise + ($floor((t - core_rise) / core_step) + 1.0) * core_step;
  endfunction

  task automatic pulse_reset_at_strobe(real low_ns);
    real release_time;
    real phase;
    rst_n = 1'b0;
    enter_reset();
    judge = 1'b1;
    #(low_ns);
    forever begin
      @(posedge adc_a_frame);
      release_time = sb.next_rise[0] - 3.0;
      phase = (release_time - core_rise) / period;
      phase = phase - $floor(phase);
      if (phase > 0.15 && phase < 0.45) break;
    end
    wait_until(release_time);
    rst_n = 1'b1;
    sb.reset_left();
  endtask

  // rst_n pulse, released in the first (late_half = 0) or second half of the core period
  task automatic pulse_reset(real low_ns, bit late_half);
    rst_n = 1'b0;
    enter_reset();
    judge = 1'b1;
    #(low_ns);
    @(posedge clk_core);
    #(late_half ? 0.75 * period : 0.25 * period);
    rst_n = 1'b1;
    sb.reset_left();
  endtask

  // ports start with rst_n held
  task automatic start_ports(real b_ppm, real b_offset);
    sb.adc_period[0] = 10.0;
    sb.adc_period[1] = 10.0 * (1.0 + b_ppm * 1.0e-6);
    for (int port = 0; port < 2; port++) begin
      sb.next_frame[port] = 0;
      sb.short_frame[port] = -1;
      sb.long_frame[port] = -1;
      sb.pause_frame[port] = -1;
    end
    sb.last_rise[0] = 20.0;
    sb.next_rise[0] = 30.0;
    sb.last_rise[1] = 20.0 + b_offset;
    sb.next_rise[1] = 30.0 + b_offset;
    for (int d = 0; d < DETECTORS; d++) sb.base_level[d] = 400 + 37 * d;
    fork
      drive_port(0);
      drive_port(1);
    join_none

    // a first reset and an empty transfer give every asynchronous reset an edge after a random start;
    // outputs are judged from the second reset on
    enter_reset();
    #2.0;
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    #300.0;
    spi_cs_n = 1'b0;
    #50.0;
    spi_cs_n = 1'b1;
    spi_cs_rise = $realtime;
    #50.0;
    rst_n = 1'b0;
    enter_reset();
    judge = 1'b1;
  endtask

  task automatic start_run(bit late_half, real b_ppm, real b_offset);
    start_ports(b_ppm, b_offset);
    #1.0;
    pulse_reset(200.0, late_half);
    wait_cycles(4);
  endtask

  task automatic finish_run();
    sb.drain();
    $display("checked %0d records (%0d optional seen, %0d lost), %0d drops (%0d with a code), %0d phase checks",
             sb.records_checked, sb.optional_seen, sb.optional_lost, sb.drops_seen, sb.coded_drops, phase_checks);
    if (sb.strobe_delay_max > 0.0)
      $display("longest drop edge to cc_strobe: %.1f core cycles", sb.strobe_delay_max / period);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches", failures);
    $finish;
  endtask

  // tests

  task automatic prologue(bit late_half, real b_ppm, real b_offset, int window_length, int drop_delay);
    start_run(late_half, b_ppm, b_offset);
    sb.read_lanes();
    sb.configure(window_length, drop_delay);
    sb.run_on();
    sb.wait_ready();
  endtask

  task automatic test_workload();
    int spacing;
    int first;
    int count;
    real mean;
    sb.standard_detectors();
    prologue(1'b0, 50.0, 80.0, 6, 12);
    $display("FIGURE mac_lanes %0d", sb.lanes);
    spacing = (40 + sb.lanes - 1) / sb.lanes - 1;
    if (spacing < 8) spacing = 8;
    sb.set_drops(1, spacing, 0);
    count = 24;
    first = sb.safe_frame(sb.next_frame[0] + 12);
    for (int k = 0; k < count; k++) sb.plan_event(first + k * spacing, k % 4, 2200 + 97 * k);
    sb.wait_frame(first + count * spacing + 8);
    sb.drain();
    if (sb.record_starts.size() < count) begin
      fail($sformatf("workload gave %0d records of %0d", sb.record_starts.size(), count));
    end else begin
      mean = (sb.record_starts[count - 3] - sb.record_starts[3]) / (count - 6) / period;
      $display("FIGURE event_interval %0d", int'(mean));
      $display("event interval %.2f core cycles over records 3 to %0d", mean, count - 3);
    end
    sb.check_counters('{CNT_WINDOWS, CNT_RECORDS, CNT_FEATURE_QUEUE_DROPS, CNT_LATE_DECISIONS, CNT_DROP_QUEUE_FULL,
                     CNT_COINCIDENCE_ABORTS, CNT_WINDOWS_DISCARDED, CNT_FRAME_ERRORS_A, CNT_FRAME_ERRORS_B});
    sb.check_idle_status();
    sb.check_slot_count();
  endtask

  task automatic test_latency();
    int frame;
    sb.standard_detectors();
    prologue(1'b1, 50.0, 80.0, 8, 6);
    sb.set_drops(1, 16, 3);
    sb.isolated_events('{KIND_M0, KIND_M1, KIND_M2}, 1800);

    // full-scale pulses and pulses below the baseline
    frame = sb.safe_frame(sb.next_frame[0] + 12);
    sb.plan_event(frame, KIND_M1, 65535);
    sb.add_pulse(3, frame + 2 - sb.delay_of(3), 70000);
    sb.b_pulse(16, frame + 2, 66000);
    frame = sb.safe_frame(frame + 40);
    sb.plan_event(frame, KIND_M2, 2000);
    sb.add_pulse(3, frame + 1 - sb.delay_of(3), -1200);
    sb.add_pulse(3, frame + 2 - sb.delay_of(3), -500);
    sb.b_pulse(16, frame + 2, -700);
    sb.add_pulse(3, frame + 3 - sb.delay_of(3), -300);
    frame = sb.safe_frame(frame + 40);
    sb.plan_event(frame, KIND_M0, 2100);
    sb.wait_frame(frame + 30);
    sb.drain();

    // other feature choices
    sb.feature_kind[0] = 1;
    sb.feature_kind[3] = 0;
    sb.feature_kind[16] = 2;
    sb.spi_write(REG_WIDTH_THRESHOLD, 16'd300);
    sb.select_features();
    sb.isolated_events('{KIND_M1, KIND_M2}, 2300);

    // trigger from port B, a window of 0 (acts as 1) and of 100 (acts as 64)
    sb.spi_write(REG_TRIGGER_SELECT_A, 16'h0000);
    sb.spi_write(REG_TRIGGER_SELECT_B, 16'h0001);
    frame = sb.safe_group(sb.next_frame[0] + 12, '{-1, 0, 1});
    sb.b_pulse(16, frame, 2600);
    sb.add_pulse(3, frame + 2 - sb.delay_of(3), 900);
    sb.wait_frame(frame + 40);
    sb.drain();
    sb.spi_write(REG_TRIGGER_SELECT_A, 16'h0009);
    sb.spi_write(REG_TRIGGER_SELECT_B, 16'h0000);
    sb.spi_write(REG_THRESHOLD_HIGH, 16'h0001);
    sb.spi_write(REG_WINDOW_LENGTH, 16'h0000);
    frame = sb.safe_group(sb.next_frame[0] + 12, '{0, 8});
    sb.plan_event(frame, KIND_M1, 65535);
    sb.add_pulse(3, frame - sb.delay_of(3), 65535);
    sb.plan_event(frame + 8, KIND_M0, 3000);
    sb.wait_frame(frame + 40);
    sb.drain();
    sb.spi_write(REG_WINDOW_LENGTH, 16'd100);
    frame = sb.safe_frame(sb.next_frame[0] + 12);
    sb.plan_event(frame, KIND_M2, 65535);
    sb.add_pulse(3, frame + 20 - sb.delay_of(3), 65535);
    sb.add_pulse(3, frame + 60 - sb.delay_of(3), 65535);
    sb.wait_frame(frame + 90);
    sb.drain();
    sb.spi_write(REG_TRIGGER_SELECT_A, 16'h0001);
    sb.spi_write(REG_THRESHOLD_HIGH, 16'h0000);
    sb.spi_write(REG_WINDOW_LENGTH, 16'd8);
    saturation_cases();

    if (sb.latency_count == 0) begin
      fail("no isolated event to measure");
    end else begin
      $display("FIGURE sort_latency %0d", int'($ceil(sb.latency_max)));
      if (sb.latency_max > 108.0 + 768.0 / sb.lanes)
        fail($sformatf("sort latency %.1f cycles over %0d", sb.latency_max, 108 + 768 / sb.lanes));
    end
    sb.check_counters('{CNT_WINDOWS, CNT_RECORDS, CNT_LATE_DECISIONS, CNT_COINCIDENCE_ABORTS, CNT_DROP_QUEUE_FULL});
    sb.check_idle_status();
  endtask

  task automatic saturation_cases();
    int frame;

    // abundances beyond 16 bits, both signs
    sb.spi_write(REG_SCALE_SHIFT, 16'd0);
    frame = sb.safe_frame(sb.next_frame[0] + 12);
    sb.plan_event(frame, KIND_M1, 65535);
    frame = sb.safe_frame(frame + 40);
    sb.plan_event(frame, KIND_M2, 65535);
    sb.b_pulse(16, frame + 2, 65535);
    sb.wait_frame(frame + 40);
    sb.drain();
    sb.spi_write(REG_SCALE_SHIFT, 16'd63);
    sb.isolated_events('{KIND_M2}, 3000);
    sb.spi_write(REG_SCALE_SHIFT, 16'd13);
    sb.isolated_events('{KIND_M1}, 65535);

    // baseline shift and gate extremes
    sb.spi_write(REG_SCALE_SHIFT, 16'd4);
    sb.spi_write(REG_BASELINE_CONTROL, 16'd0);
    sb.spi_write(REG_BASELINE_GATE, 16'd2000);
    frame = sb.safe_frame(sb.next_frame[0] + 12);
    sb.plan_event(frame, KIND_M2, 3000);
    sb.add_pulse(3, frame - 1 - sb.delay_of(3), 1500);
    sb.wait_frame(frame + 40);
    sb.drain();
    sb.spi_write(REG_BASELINE_CONTROL, 16'd15);
    sb.spi_write(REG_BASELINE_GATE, 16'd0);
    sb.isolated_events('{KIND_M1}, 2800);

    // negative threshold: detector 5 held 1000 below its baseline, which a shift of 15 barely follows,
    // opens a window whenever it returns
    sb.spi_write(REG_BASELINE_GATE, 16'h0100);
    frame = sb.safe_group(sb.next_frame[0] + 12, '{50, 80, 110});
    for (int k = 0; k < 160; k++) sb.add_pulse(5, frame + k, -1000);
    for (int k = 0; k < 3; k++) sb.add_pulse(5, frame + 50 + 30 * k, 1000);
    sb.add_pulse(0, frame + 80, 3000);
    sb.wait_frame(frame + 20);
    sb.spi_write(REG_TRIGGER_SELECT_A, 16'h0020);
    sb.spi_write(REG_THRESHOLD_LOW, 16'hFE0C);
    sb.spi_write(REG_THRESHOLD_HIGH, 16'h00FF);
    sb.wait_frame(frame + 140);
    sb.spi_write(REG_THRESHOLD_HIGH, 16'h0000);
    sb.spi_write(REG_THRESHOLD_LOW, 16'd1500);
    sb.spi_write(REG_TRIGGER_SELECT_A, 16'h0001);
    sb.wait_frame(frame + 170);
    sb.drain();
    sb.check_counters('{CNT_WINDOWS, CNT_RECORDS, CNT_FEATURE_QUEUE_DROPS});
    sb.check_idle_status();
  endtask

  task automatic test_review_sort();
    int frame;
    int other;
    bit loaded;
    real when;
    sb.standard_detectors();
    prologue(1'b0, 50.0, 80.0, 4, 12);

    // three events six slots apart on a 0.9 MHz drop clock
    sb.set_drops(1, 7, 0);
    frame = sb.safe_group(sb.next_frame[0] + 12, '{0, 6, 12});
    sb.plan_event(frame, KIND_M0, 2400);
    sb.plan_event(frame + 6, KIND_M2, 2600);
    sb.plan_event(frame + 12, KIND_M0, 2800);
    sb.wait_frame(frame + 40);
    sb.drain();

    // two one-slot windows three slots (58 core cycles) apart
    sb.spi_write(REG_WINDOW_LENGTH, 16'd1);
    sb.set_drops(1, 8, 0);
    frame = sb.safe_group(sb.next_frame[0] + 12, '{0, 3});
    sb.plan_event(frame, KIND_M0, 2400);
    sb.plan_event(frame + 3, KIND_M1, 2500);
    sb.wait_frame(frame + 40);
    sb.drain();

    // drop delay 0: every decision is late
    sb.spi_write(REG_DROP_DELAY, 16'd0);
    sb.isolated_events('{KIND_M0, KIND_UNSORTED}, 2600);
    sb.spi_write(REG_DROP_DELAY, 16'd12);
    sb.spi_write(REG_WINDOW_LENGTH, 16'd4);
    sb.check_counters('{CNT_LATE_DECISIONS, CNT_RECORDS, CNT_COINCIDENCE_ABORTS});

    // refused commits: active bank 1 and outside both banks
    sb.spi_write(REG_COEF_ADDRESS, 16'd263);
    sb.spi_write(REG_COEF_ADDRESS, 16'd200);
    sb.spi_write(REG_COEF_ADDRESS, 16'd470);
    sb.check_counters('{CNT_COEF_REFUSED});

    // bank 0 loaded with other coefficients while events run on bank 1
    loaded = 1'b0;
    fork
      begin
        sb.load_bank(0, 1);
        loaded = 1'b1;
      end
    join_none
    frame = sb.next_frame[0] + 12;
    while (!loaded) begin
      frame = sb.safe_frame(frame);
      sb.plan_event(frame, frame % 3 == 0 ? KIND_M2 : KIND_M0, 2000 + 13 * (frame % 50));
      frame += int'(sb.engine_ns / FRAME_NS) + 4;
      sb.wait_frame(frame - 8);
    end
    sb.wait_frame(frame + 10);
    sb.drain();
    sb.check_counters('{CNT_COEF_STALLS, CNT_COEF_REFUSED, CNT_RECORDS});

    // swap requested while an event is computed: that event keeps bank 1, the next one uses bank 0
    frame = sb.safe_group(sb.next_frame[0] + 20, '{0, 6});
    sb.plan_event(frame, KIND_M0, 2500);
    sb.plan_event(frame + 6, KIND_M2, 2700);
    when = sb.a_end_estimate(frame + 3) + 60.0 * period + 0.5 * sb.engine_ns;
    sb.spi_write_at(REG_COMMAND, 16'h0001, when);
    if (!sb.swap_waiting) stimulus_error("swap did not wait for the event in flight");
    sb.wait_frame(frame + 30);
    sb.drain();
    if (sb.either_bank > 0) stimulus_error("an event may have used either bank");
    sb.check_idle_status();

    // commits to the active bank 0 are refused, to bank 1 accepted
    sb.spi_write(REG_COEF_ADDRESS, 16'd3);
    sb.spi_write(REG_COEF_ADDRESS, 16'd259);
    sb.check_counters('{CNT_COEF_REFUSED});
    sb.isolated_events('{KIND_M1}, 2200);

    // a commit while a swap is pending is refused; with 4 lanes an event is too short for two writes
    if (sb.lanes < 4) begin
      frame = sb.safe_group(sb.next_frame[0] + 20, '{0, 6});
      sb.plan_event(frame, KIND_M0, 2500);
      sb.plan_event(frame + 6, KIND_M0, 2600);
      when = sb.a_end_estimate(frame + 3) + 62.0 * period;
      sb.spi_write_at(REG_COMMAND, 16'h0001, when);
      if (!sb.swap_waiting) stimulus_error("swap was not pending");
      sb.spi_write(REG_COEF_ADDRESS, 16'd261);
      sb.wait_frame(frame + 30);
      sb.drain();
      sb.check_counters('{CNT_COEF_REFUSED});
    end

    // swap while idle acts at once
    sb.spi_write(REG_COMMAND, 16'h0001);
    sb.check_idle_status();
    sb.isolated_events('{KIND_M0}, 2300);

    // counters clear
    sb.spi_write(REG_COMMAND, 16'h0002);
    sb.check_counters('{CNT_RECORDS, CNT_WINDOWS, CNT_LATE_DECISIONS, CNT_COEF_REFUSED, CNT_COEF_STALLS});
    sb.clear_irq();
    sb.check_idle_status();
  endtask

  task automatic test_review_spi();
    bit [15:0] value;
    int frame;
    int unlisted[$];
    int probe[$];
    int writable[$];
    probe = '{REG_CONTROL, REG_IRQ_ENABLE, REG_WINDOW_LENGTH, REG_BASELINE_CONTROL, REG_BASELINE_GATE, 'h3F, 'h7C,
              'h8D, 'h9F};
    writable = '{REG_IRQ_ENABLE, REG_THRESHOLD_HIGH, REG_TRIGGER_SELECT_B, REG_WINDOW_LENGTH, REG_BASELINE_CONTROL,
                 REG_DROP_DELAY, REG_SCALE_SHIFT, REG_DELAY0 + 9, REG_GATE_SELECT0 + 16, REG_MASK_GATES0 + 12,
                 REG_MASK_GATES0 + 13, REG_COEF_STAGE0 + 2};
    sb.standard_detectors();
    start_ports(50.0, 80.0);
    #100.0;

    // a transfer straddling the release of rst_n is ignored
    sb.spi_transfer(1'b1, REG_THRESHOLD_LOW, 16'h1111, 32, value, 0, 10);
    sb.expect_register(REG_THRESHOLD_LOW, 16'h0000, "THRESHOLD_LOW after a straddling write");

    // a write one sclk period after the release
    rst_n = 1'b0;
    enter_reset();
    #100.0;
    @(posedge clk_core);
    #(0.3 * period);
    rst_n = 1'b1;
    sb.reset_left();
    #16.0;
    sb.spi_write(REG_THRESHOLD_LOW, 16'h2222);
    sb.expect_register(REG_THRESHOLD_LOW, 16'h2222, "THRESHOLD_LOW written right after reset");

    // truncated transfers have no effect
    sb.spi_transfer(1'b1, REG_THRESHOLD_LOW, 16'h3333, 31, value);
    sb.spi_transfer(1'b0, REG_THRESHOLD_LOW, 16'h0000, 20, value);
    sb.expect_register(REG_THRESHOLD_LOW, 16'h2222, "THRESHOLD_LOW after a truncated write");
    sb.spi_write(REG_THRESHOLD_LOW, 16'h4444);
    sb.expect_register(REG_THRESHOLD_LOW, 16'h4444, "THRESHOLD_LOW after a good write");

    // rst_n pulse during a transfer: the rest of it is ignored
    sb.spi_transfer(1'b1, REG_TRIGGER_SELECT_B, 16'h5555, 32, value, 12, 0);
    #200.0;
    sb.expect_register(REG_TRIGGER_SELECT_B, 16'h0000, "TRIGGER_SELECT_B after reset within its write");
    sb.expect_register(REG_THRESHOLD_LOW, 16'h0000, "THRESHOLD_LOW after reset");

    // identity, reset values and unlisted addresses
    sb.read_lanes();
    sb.expect_register(REG_ID, ID_VALUE, "ID");
    sb.check_idle_status();
    foreach (probe[i]) sb.check_register(probe[i], "reset value");
    unlisted = '{'h07, 'h13, 'h45, 'h83, 'hFF};
    foreach (unlisted[i]) sb.spi_write(unlisted[i], 16'hFFFF);
    foreach (unlisted[i]) sb.expect_register(unlisted[i], 16'h0000, "unlisted address");

    // writable bits
    foreach (writable[i]) begin
      sb.spi_write(writable[i], 16'hFFFF);
      sb.check_register(writable[i], "all ones");
    end
    foreach (writable[i]) sb.spi_write(writable[i], register_reset(writable[i]));
    for (int s = 0; s < 4; s++) sb.stage_shadow[s] = s == 2 ? 16'hFFFF : 16'h0000;

    // normal set-up, then event-pipeline resets
    sb.configure(8, 6);
    sb.spi_write(REG_IRQ_ENABLE, 16'h0800);
    sb.run_on();
    sb.wait_ready();
    sb.set_drops(1, 10, 0);
    sb.isolated_events('{KIND_M0, KIND_M1}, 2000);
    if (irq !== 1'b1) fail("irq low with record_written enabled and set");
    sb.clear_irq();
    sb.check_idle_status();

    // pipe_reset while a record is sent; its entries in the drop queue are lost too
    sb.spi_write(REG_WINDOW_LENGTH, 16'd4);
    sb.set_drops(0, 10, 0);
    frame = sb.next_frame[0] + 12;
    sb.plan_event(frame, KIND_M0, 2400);
    sb.plan_event(frame + 6, KIND_M0, 2500);
    value = 16'(sb.valid_rises);
    while (sb.valid_rises == int'(value) && $realtime < sb.a_end_estimate(frame + 60)) @(posedge eo_clk);
    sb.spi_write_at(REG_CONTROL, 16'h0009, sb.last_valid_rise + sb.engine_ns + 400.0);
    repeat (8) sb.drop_pulse();
    if (sb.truncated_records == 0) fail("no record was cut short by pipe_reset");
    @(posedge clk_core);
    #1.0;
    sb.spi_write(REG_CONTROL, 16'h0001);
    sb.spi_write(REG_WINDOW_LENGTH, 16'd8);
    sb.expect_register(REG_WINDOW_LENGTH, 16'd8, "WINDOW_LENGTH after pipe_reset");
    sb.set_drops(1, 10, 0);
    sb.isolated_events('{KIND_M2}, 2100);

    // release one core cycle later than before
    sb.spi_write(REG_CONTROL, 16'h0009);
    #500.0;
    @(posedge clk_core);
    #(1.0 + period);
    sb.spi_write(REG_CONTROL, 16'h0001);
    sb.isolated_events('{KIND_UNSORTED}, 2200);
    sb.clear_irq();
    sb.check_counters('{CNT_RECORDS, CNT_WINDOWS, CNT_COINCIDENCE_ABORTS, CNT_LATE_DECISIONS});
    sb.check_idle_status();
  endtask

  // port B steps 14.1 ns before each event, so that its frames meet port A's slots at every phase;
  // detectors 3, 17 and 31 have delay 511, 0 and 16 delay 0
  task automatic delay_sweep();
    int first;
    sb.use_detectors('{0, 3, 16, 17, 31}, '{0, 1, 0, 0, 2});
    for (int d = 0; d < DETECTORS; d++) sb.delay_plan[d] = 0;
    sb.delay_plan[3] = 511;
    sb.delay_plan[17] = 511;
    sb.delay_plan[31] = 511;
    start_run(1'b1, 50.0, 80.0);
    sb.read_lanes();
    sb.spi_write(REG_WINDOW_LENGTH, 16'd8);
    sb.spi_write(REG_DELAY0 + 3, 16'd511);
    sb.spi_write(REG_DELAY0 + 17, 16'd511);
    sb.spi_write(REG_DELAY0 + 31, 16'd511);
    first = sb.next_frame[0] + 740;
    for (int k = 0; k < 12; k++) sb.stretch_ns[16777216 + sb.b_frame_for(first + 12 * k - 3)] = 14.1;
    for (int k = 0; k < 12; k++) sb.plan_event(first + 12 * k, k % 2 == 0 ? KIND_M1 : KIND_M0, 2000 + 50 * k);
    sb.configure(8, 40);
    sb.run_on();
    if (sb.next_frame[0] > first - 4) stimulus_error("set-up ended after the first event of the delay sweep");
    sb.wait_frame(first + 12 * 12 + 20);
    sb.drain();
    sb.check_counters('{CNT_WINDOWS, CNT_RECORDS, CNT_FEATURE_QUEUE_DROPS, CNT_COINCIDENCE_ABORTS});
    sb.spi_write(REG_DROP_DELAY, 16'd6);
  endtask

  task automatic test_resets();
    delay_sweep();
    sb.set_drops(1, 12, 0);
    port_reset_case(0);
    port_reset_case(1);
    timeout_case();
    sb.check_idle_status();
    chip_reset_case();
  endtask

  // rst_n in mid-traffic, released in the first half of the core period just before a port A strobe, then a write
  // one sclk period later
  task automatic chip_reset_case();
    int frame;
    frame = sb.safe_frame(sb.next_frame[0] + 12);
    for (int k = 0; k < 3; k++) sb.add_pulse(0, frame + 12 * k, 2400);
    wait_until(sb.a_end_estimate(frame + 20));
    sb.set_drops(0, 12, 0);
    sb.ts_exact = 1'b1;
    pulse_reset_at_strobe(300.0);
    #16.0;
    sb.spi_write(REG_THRESHOLD_LOW, 16'd1500);
    sb.expect_register(REG_THRESHOLD_LOW, 16'd1500, "THRESHOLD_LOW after rst_n");
    sb.check_idle_status();

    // coefficients are undefined after rst_n, so every feature is set to zero and the sort keeps its reset values
    sb.use_detectors('{}, '{}, 3);
    for (int d = 0; d < DETECTORS; d++) sb.delay_plan[d] = 0;
    sb.select_features();
    sb.spi_write(REG_TRIGGER_SELECT_A, 16'h0001);
    sb.run_on();
    sb.wait_ready();
    sb.set_drops(1, 12, 0);
    sb.isolated_events('{KIND_M1, KIND_M0}, 2500);
    sb.check_counters('{CNT_RECORDS, CNT_WINDOWS, CNT_WINDOWS_DISCARDED, CNT_COEF_REFUSED});
    sb.check_idle_status();
  endtask

  // port reset with an open window, then the first event after re-arm
  task automatic port_reset_case(int port);
    int frame;
    int restart;
    bit [15:0] control;
    bit [15:0] value;
    control = port == 0 ? 16'h0003 : 16'h0005;
    sb.spi_write(REG_WINDOW_LENGTH, 16'd16);
    sb.spi_write(REG_BASELINE_GATE, 16'd0);
    frame = sb.safe_frame(sb.next_frame[0] + 12);
    sb.add_pulse(0, frame, 2500);
    sb.spi_write_at(REG_CONTROL, control, sb.a_end_estimate(frame + 8));

    // the port's levels rise while it is held; with BASELINE_GATE 0 only the first sample after the reset
    // can load the new level, so a baseline left at the old one offsets every feature of the port
    for (int k = 0; k < 16; k++) sb.base_level[16 * port + k] += 300;
    repeat (20 * 16) @(posedge adc_a_clk);
    sb.check_idle_status();
    sb.spi_write(REG_WINDOW_LENGTH, 16'd8);
    sb.spi_write(REG_CONTROL, 16'h0001);
    restart = sb.next_frame[0];

    // while port B re-arms, port B and then port A stop for longer than 64 core cycles
    if (port == 1) begin
      sb.pause_frame[1] = sb.next_frame[1] + 40;
      sb.pause_ns[1] = 3000.0;
      sb.pause_frame[0] = sb.next_frame[0] + 70;
      sb.pause_ns[0] = 2000.0;
      restart = sb.pause_frame[0] + 1;
    end

    // no window before 512 frames, then the first one
    sb.add_pulse(0, restart + 480, 2600);
    frame = sb.safe_frame(restart + 517);
    sb.plan_event(frame, KIND_M1, 2700);
    if (port == 1) begin
      while (!sb.timeout_active[1]) #20.0;
      sb.spi_read(REG_STATUS, value);
      if (!value[STATUS_TIMEOUT_B] || value[STATUS_READY_B] || value[STATUS_ARMED])
        fail($sformatf("STATUS reads %04h during the port B time-out", value));
    end
    sb.wait_frame(frame + 30);
    sb.drain();
    sb.check_counters('{CNT_WINDOWS, CNT_WINDOWS_DISCARDED, CNT_RECORDS, CNT_TIMEOUTS_A, CNT_TIMEOUTS_B});
    sb.clear_irq();
    sb.spi_write(REG_BASELINE_GATE, 16'h0100);
  endtask

  // port B stops for 2 us while a window is open: the time-out discards the window, and the trigger stays
  // disarmed until port B has committed 512 frames after it
  task automatic timeout_case();
    int frame;
    int resume;
    int discarded;
    discarded = sb.model.counters[CNT_WINDOWS_DISCARDED];
    sb.spi_write(REG_WINDOW_LENGTH, 16'd16);
    frame = sb.safe_frame(sb.next_frame[0] + 12);
    sb.add_pulse(0, frame - sb.delay_of(0), 2500);
    sb.pause_frame[1] = sb.b_frame_for(frame + 2);
    sb.pause_ns[1] = 2000.0;
    resume = frame + 16;
    sb.add_pulse(0, resume + 460 - sb.delay_of(0), 2600);
    frame = sb.safe_frame(resume + 530);
    sb.plan_event(frame, KIND_M1, 2700);
    while (!sb.timeout_active[1]) #20.0;
    sb.check_register(REG_STATUS, "STATUS in the port B time-out");
    sb.wait_frame(frame + 30);
    sb.drain();
    if (sb.model.counters[CNT_WINDOWS_DISCARDED] != discarded + 1) stimulus_error("the time-out found no open window");
    sb.check_counters('{CNT_WINDOWS, CNT_WINDOWS_DISCARDED, CNT_RECORDS, CNT_TIMEOUTS_B});
    sb.spi_write(REG_WINDOW_LENGTH, 16'd8);
    sb.clear_irq();
  endtask

  task automatic adc_error_cases();
    int frame;
    bit [15:0] value;
    sb.spi_write(REG_WINDOW_LENGTH, 16'd8);
    sb.spi_write(REG_DROP_DELAY, 16'd6);
    sb.set_drops(1, 10, 0);

    // frame strobe errors on both ports
    sb.short_frame[0] = sb.next_frame[0] + 4;
    sb.short_length[0] = 10;
    sb.long_frame[0] = sb.next_frame[0] + 20;
    sb.long_extra[0] = 5;
    sb.short_frame[1] = sb.next_frame[1] + 30;
    sb.short_length[1] = 3;
    sb.long_frame[1] = sb.next_frame[1] + 45;
    sb.long_extra[1] = 1;
    sb.wait_frame(sb.next_frame[0] + 60);
    sb.check_counters('{CNT_FRAME_ERRORS_A, CNT_FRAME_ERRORS_B});
    sb.isolated_events('{KIND_M1, KIND_M2}, 2000);

    // port B 1 % slow: one of its frames is used twice in every hundred
    sb.adc_period[1] = 10.1;
    sb.isolated_events('{KIND_M1, KIND_M1, KIND_M0, KIND_M1, KIND_M2}, 1900);
    sb.check_counters('{CNT_WINDOWS, CNT_RECORDS, CNT_FRAME_ERRORS_A, CNT_FRAME_ERRORS_B, CNT_OVERFLOWS_A,
                     CNT_OVERFLOWS_B});
    sb.check_idle_status();
  endtask

  task automatic test_queues();
    int frame;
    sb.standard_detectors();
    prologue(1'b0, 50.0, 80.0, 1, 6);
    sb.set_drops(0, 8, 0);

    // trigger held high: a one-slot window every three slots fills the feature queue
    frame = sb.next_frame[0] + 12;
    for (int k = 0; k < 100; k++) sb.add_pulse(0, frame + k, 3000);
    sb.wait_frame(frame + 130);
    sb.drain();
    sb.check_counters('{CNT_WINDOWS, CNT_FEATURE_QUEUE_DROPS, CNT_RECORDS});
    if (sb.model.counters[CNT_FEATURE_QUEUE_DROPS] + sb.optional_lost == 0) fail("feature queue never filled");
    repeat (8) sb.drop_pulse();

    // sixteen entries in pairs on eight drops, then one refused on the last pair's drop
    sb.spi_write(REG_WINDOW_LENGTH, 16'd6);
    sb.spi_write(REG_DROP_DELAY, 16'd10);
    frame = sb.next_frame[0] + 12;
    for (int k = 0; k < 17; k++) begin
      sb.plan_event(frame, k % 4 < 2 ? KIND_M0 : KIND_M1, 2000 + 31 * k);
      sb.wait_frame(frame + 6);
      if (k % 2 == 1 && k < 15) sb.drop_pulse();
      frame = sb.next_frame[0] + 4;
    end
    sb.wait_frame(frame + 30);
    sb.drain();
    repeat (11) sb.drop_pulse();
    if (sb.model.counters[CNT_DROP_QUEUE_FULL] != 1 || sb.model.counters[CNT_COINCIDENCE_ABORTS] != 1 ||
        sb.coded_drops < 7) stimulus_error("drop queue did not fill as planned");
    sb.check_counters('{CNT_DROP_QUEUE_FULL, CNT_COINCIDENCE_ABORTS, CNT_RECORDS});

    // coincidences on one drop: two codes, unsorted before sorted, sorted before unsorted
    sb.spi_write(REG_DROP_DELAY, 16'd3);
    begin
      int groups[3][2];
      groups = '{'{KIND_M0, KIND_M2}, '{KIND_UNSORTED, KIND_M0}, '{KIND_M1, KIND_UNSORTED}};
      for (int g = 0; g < 3; g++) begin
        frame = sb.next_frame[0] + 12;
        sb.plan_event(frame, groups[g][0], 2200);
        sb.plan_event(frame + 12, groups[g][1], 2300);
        sb.wait_frame(frame + 24);
        sb.drain();
        repeat (4) sb.drop_pulse();
      end
    end

    if (sb.model.counters[CNT_COINCIDENCE_ABORTS] != 4) stimulus_error("coincidences did not abort as planned");

    // late decisions
    sb.spi_write(REG_DROP_DELAY, 16'd0);
    sb.isolated_events('{KIND_M0, KIND_M2}, 2400);
    repeat (2) sb.drop_pulse();
    if (sb.model.counters[CNT_LATE_DECISIONS] != 2) stimulus_error("decisions were not late as planned");
    sb.check_counters('{CNT_LATE_DECISIONS, CNT_COINCIDENCE_ABORTS, CNT_DROP_QUEUE_FULL, CNT_RECORDS, CNT_WINDOWS,
                     CNT_FEATURE_QUEUE_DROPS, CNT_OUTPUT_QUEUE_DROPS});
    sb.check_idle_status();
    adc_error_cases();
  endtask


  // every detector carries its own delay and pulse, and the coefficients of groups 0 and 5 (the ones the gates
  // read) are loaded for all detectors; the other abundances are left undefined and are not compared
  task automatic dense_detectors();
    int detectors[$];
    int kinds[$];
    for (int d = 0; d < DETECTORS; d++) begin
      detectors.push_back(d);
      kinds.push_back((d + d / 16) % 3);
      sb.delay_plan[d] = d % 2 == 1 ? 2 + (5 * d) % 9 : 0;
    end
    sb.use_detectors(detectors, kinds);
    sb.dense = 1'b1;
    sb.loaded_groups = 6'b100001;
  endtask

  // trigger on detector 0 at `frame`, port A pulses of three frames and flat port B pulses inside an 8-slot window;
  // the values reach bit 13 of the stored value, and every fourth event is three times larger
  task automatic plan_dense(int frame, int number);
    int scale;
    int value;
    scale = number % 4 == 3 ? 3 : 1;
    sb.add_pulse(0, frame - sb.delay_of(0), 2600 + 23 * number);
    sb.add_pulse(0, frame + 1 - sb.delay_of(0), 1900);
    sb.add_pulse(0, frame + 2 - sb.delay_of(0), 900);
    for (int d = 1; d < 16; d++) begin
      value = scale * (1200 + 800 * d + 37 * number);
      sb.a_pulse(d, frame + 2 + d % 3, '{value / 2, value, value * 3 / 4}, 8);
    end
    for (int d = 16; d < DETECTORS; d++) sb.b_pulse(d, frame + 3, scale * (2000 + 800 * (d - 16) + 53 * number));
  endtask

  // all 32 detectors carry pulses and their own baseline, odd detectors a delay; only coefficient groups 0 and 5
  // are loaded, so the other abundances are undefined and not compared
  task automatic test_channels();
    int frame;
    int number;
    bit loaded;
    dense_detectors();
    start_run(1'b0, 50.0, 80.0);
    sb.read_lanes();
    sb.spi_write(REG_THRESHOLD_LOW, 16'd1500);
    sb.spi_write(REG_TRIGGER_SELECT_A, 16'h0001);
    sb.spi_write(REG_WINDOW_LENGTH, 16'd8);
    sb.spi_write(REG_WIDTH_THRESHOLD, 16'd3000);
    sb.spi_write(REG_SCALE_SHIFT, 16'd7);
    sb.select_features();
    for (int d = 0; d < DETECTORS; d++)
      if (sb.delay_plan[d] != 0) sb.spi_write(REG_DELAY0 + d, 16'(sb.delay_plan[d]));
    sb.load_bank(1, 0);
    sb.spi_write(REG_COMMAND, 16'h0001);
    sb.run_on();
    sb.wait_ready();

    // group 0 of bank 0 written while events run on bank 1, so that commits meet the engine's reads
    loaded = 1'b0;
    fork
      begin
        sb.load_bank(0, 1, 6'b000001);
        loaded = 1'b1;
      end
    join_none
    frame = sb.next_frame[0] + 16;
    number = 0;
    while (!loaded) begin
      plan_dense(frame, number++);
      frame += int'(sb.engine_ns / FRAME_NS) + 4;
      sb.wait_frame(frame - 14);
    end
    sb.wait_frame(frame + 10);
    sb.drain();
    sb.check_counters('{CNT_WINDOWS, CNT_RECORDS, CNT_LATE_DECISIONS, CNT_COEF_STALLS, CNT_COEF_REFUSED,
                     CNT_FRAME_ERRORS_A, CNT_FRAME_ERRORS_B, CNT_OVERFLOWS_A, CNT_OVERFLOWS_B});
    sb.check_idle_status();
    overflow_case();
  endtask

  // both ports at 125 MHz, above the specification's 100 MHz, so that the receive FIFOs overflow; the counts are
  // not predicted, only that each port counts and raises fifo_overflow
  task automatic overflow_case();
    bit [15:0] value;
    sb.spi_write(REG_CONTROL, 16'h0000);
    sb.clear_irq();
    sb.spi_write(REG_IRQ_ENABLE, 16'(1 << IRQ_FIFO_OVERFLOW));
    if (irq !== 1'b0) fail("irq high before any overflow");
    sb.adc_period[0] = 8.0;
    sb.adc_period[1] = 8.0;
    sb.wait_frame(sb.next_frame[0] + 30);
    sb.adc_period[0] = 10.0;
    sb.adc_period[1] = 10.0;
    sb.wait_frame(sb.next_frame[0] + 4);
    sb.spi_read(REG_COUNTER0 + CNT_OVERFLOWS_A, value);
    if (value == 16'd0) fail("OVERFLOWS_A reads 0 after port A ran at 125 MHz");
    sb.spi_read(REG_COUNTER0 + CNT_OVERFLOWS_B, value);
    if (value == 16'd0) fail("OVERFLOWS_B reads 0 after port B ran at 125 MHz");
    sb.spi_read(REG_IRQ_STATUS, value);
    if (!value[IRQ_FIFO_OVERFLOW]) fail($sformatf("IRQ_STATUS reads %04h without fifo_overflow", value));
    if (irq !== 1'b1) fail("irq low with fifo_overflow enabled and set");
    sb.spi_write(REG_COMMAND, 16'h0002);
    sb.spi_write(REG_IRQ_STATUS, 16'(1 << IRQ_FIFO_OVERFLOW));
    sb.expect_register(REG_COUNTER0 + CNT_OVERFLOWS_A, 16'h0, "OVERFLOWS_A after clear_counters");
    sb.expect_register(REG_COUNTER0 + CNT_OVERFLOWS_B, 16'h0, "OVERFLOWS_B after clear_counters");
    if (irq !== 1'b0) fail("irq high after fifo_overflow was cleared");
  endtask

  // port B restarts after a time-out or rx_b_reset, and its 512th commit since then lands inside a slot: the last
  // sample of that frame reaches the pins `lag` ns after the last sample of the port A frame that starts the slot.
  // The trigger is held high across it, so the first window opens in the first armed slot, which must be the next.
  task automatic rearm_case(bit by_reset, real lag);
    int  restart;
    int  full;
    int  slot_frame;
    real full_end;
    real shift;
    real edge32;
    int  windows;
    longint want;
    string cause;

    cause = by_reset ? "rx_b_reset" : "a port B time-out";
    windows = sb.model.counters[CNT_WINDOWS];
    if (by_reset) begin
      sb.spi_write(REG_CONTROL, 16'h0005);
      restart = sb.next_frame[1] + 12;
    end else begin
      restart = sb.next_frame[1] + 5;
      sb.pause_frame[1] = restart - 1;
      sb.pause_ns[1] = 2000.0;
    end
    full = restart + READY_FRAMES - 1;

    // port B phase
    full_end = sb.b_end_estimate(full);
    slot_frame = sb.next_frame[0];
    while (sb.a_end_estimate(slot_frame) + lag < full_end) slot_frame++;
    shift = sb.a_end_estimate(slot_frame) + lag - full_end;
    if (by_reset) sb.stretch_ns[16777216 + restart + 6] = shift;
    else sb.pause_ns[1] += shift;

    // trigger held high
    for (int f = slot_frame - 40; f <= slot_frame + 3; f++) sb.add_pulse(0, f - sb.delay_of(0), 2500);

    // the release lands 45 ns after the strobe of frame restart - 1, so that this strobe is lost at any write
    // latency and the next one is taken
    if (by_reset) begin
      edge32 = sb.b_end_estimate(restart - 1) - 15.0 * sb.adc_period[1] + 45.0;
      sb.spi_write_at(REG_CONTROL, 16'h0001, edge32);
    end

    sb.wait_frame(slot_frame - 20);
    sb.check_register(REG_STATUS, "STATUS while port B re-arms");
    sb.wait_frame(slot_frame + 30);
    sb.drain();

    // the model must agree with the rule before the chip is judged by it
    want = longint'(sb.slot_of_frame[slot_frame + 1]) + sb.ts_offset;
    if (sb.model.counters[CNT_WINDOWS] != windows + 1) stimulus_error("the held trigger did not open one window");
    if (sb.last_expected_timestamp != want) stimulus_error("the model arms in another slot than the rule");
    $display("after %s: port B frame 512 ends %.1f ns after port A frame %0d, first window in slot %0d, expected %0d",
             cause, sb.frame_end[1][full] - sb.frame_end[0][slot_frame], slot_frame, sb.last_timestamp, want);
    if (longint'(sb.last_timestamp) != want)
      fail($sformatf("after %s the first window opened %0d slots from the first slot started after commit 512",
                     cause, longint'(sb.last_timestamp) - want));
    sb.check_counters('{CNT_WINDOWS, CNT_RECORDS, CNT_TIMEOUTS_B, CNT_WINDOWS_DISCARDED});
  endtask

  task automatic test_rearm();
    sb.standard_detectors();
    prologue(1'b0, 50.0, 80.0, 8, 12);
    sb.isolated_events('{KIND_M1}, 2500);
    rearm_case(1'b0, 60.0);
    rearm_case(1'b1, 60.0);
    sb.check_idle_status();
  endtask

  // rst_n pulse released a quarter period after a core edge, and the delay to the first eo_clk rise in core periods;
  // eo_clk is held low in reset, so its first rise shows when the core domain left reset
  task automatic eo_start_after_release(string mode, output real cycles);
    real released;
    rst_n = 1'b0;
    enter_reset();
    #200.0;
    if (irq !== 1'b0 || eo_valid !== 1'b0 || cc_strobe !== 1'b0 || cc_code !== 8'h0 || spi_miso !== 1'b0)
      fail($sformatf("%s: outputs not low in reset: irq %b eo_valid %b cc_strobe %b cc_code %h spi_miso %b",
                     mode, irq, eo_valid, cc_strobe, cc_code, spi_miso));
    if (eo_clk !== 1'b0) fail($sformatf("%s: eo_clk %b in reset", mode, eo_clk));
    @(posedge clk_core);
    #(0.25 * period);
    rst_n = 1'b1;
    sb.reset_left();
    released = $realtime;
    while (eo_clk !== 1'b1 && $realtime - released < 10.0 * period) @(eo_clk or clk_core);
    cycles = ($realtime - released) / period;
    $display("%s: eo_clk rises %.2f core periods after rst_n", mode, cycles);
  endtask

  // rst_n rises 3 ns before an edge of the port's ADC clock, so that a frame strobe comes on edge `taken_edge` after
  // the release, and that frame is cut to 8 samples. The port leaves reset on its second edge, so only a strobe on
  // the third edge or later is taken, and the next strobe then finds the frame short and counts a frame error.
  task automatic adc_release_case(int port, int taken_edge);
    int frame;
    real strobe;
    bit [15:0] errors[2];
    bit [15:0] want[2];
    frame = sb.next_frame[port] + 3;
    sb.short_frame[port] = frame;
    sb.short_length[port] = 8;
    rst_n = 1'b0;
    enter_reset();
    strobe = (port == 0 ? sb.a_end_estimate(frame - 1) : sb.b_end_estimate(frame - 1)) + sb.adc_period[port];
    wait_until(strobe - (taken_edge - 1) * sb.adc_period[port] - 3.0);
    rst_n = 1'b1;
    sb.reset_left();

    while (sb.next_frame[port] <= frame + 2) #20.0;
    sb.spi_read(REG_COUNTER0 + CNT_FRAME_ERRORS_A, errors[0]);
    sb.spi_read(REG_COUNTER0 + CNT_FRAME_ERRORS_B, errors[1]);
    want = '{16'd0, 16'd0};
    want[port] = taken_edge >= 3 ? 16'd1 : 16'd0;
    if (errors != want)
      fail($sformatf("strobe of port %0d on edge %0d after rst_n: frame errors %0d and %0d, expected %0d and %0d",
                     port, taken_edge, errors[0], errors[1], want[0], want[1]));
    sb.short_frame[port] = -1;
  endtask

  // the core domain leaves reset on the second clk_core edge after rst_n rises, and at once with test_mode high.
  // eo_data[3:0] carry the scan chain ends in test mode, which only the netlist connects, so judge stays off there.
  task automatic test_test_mode();
    real functional;
    real bypassed;
    sb.standard_detectors();
    start_ports(50.0, 80.0);
    eo_start_after_release("functional mode", functional);
    if (functional < 1.75)
      fail($sformatf("eo_clk started %.2f core periods after rst_n in functional mode", functional));

    // spi_cs_n must fall at least 40 ns after rst_n rises, or the transfer is ignored
    #100.0;
    sb.read_lanes();
    sb.expect_register(REG_ID, ID_VALUE, "ID in functional mode");

    // ADC domains after rst_n
    for (int port = 0; port < 2; port++) begin
      adc_release_case(port, 2);
      adc_release_case(port, 3);
    end

    // test mode
    judge = 1'b0;
    test_mode = 1'b1;
    wait_cycles(20);
    eo_start_after_release("test mode", bypassed);
    if (bypassed >= 1.0) fail($sformatf("eo_clk started %.2f core periods after rst_n in test mode", bypassed));
    wait_cycles(20);
    rst_n = 1'b0;
    enter_reset();
    wait_cycles(4);
    test_mode = 1'b0;

    // functional again
    #200.0;
    pulse_reset(200.0, 1'b0);
    #100.0;
    sb.expect_register(REG_ID, ID_VALUE, "ID after test mode");
    sb.read_lanes();
    sb.spi_write(REG_THRESHOLD_LOW, 16'h5A3C);
    sb.expect_register(REG_THRESHOLD_LOW, 16'h5A3C, "THRESHOLD_LOW after test mode");
    sb.check_idle_status();
  endtask

  // TRIGGER_SELECT_A written while the trigger runs, the 32nd sclk edge moved by one core cycle from one write to
  // the next so that the writes meet every cycle of a slot. Features are selected as zero, because the coefficients
  // are undefined after rst_n.
  task automatic test_trigger_writes();
    int frame;
    int gap;
    int windows;
    int planned;
    bit [15:0] value;
    sb.use_detectors('{}, '{}, 3);
    start_run(1'b0, 50.0, 80.0);
    sb.read_lanes();
    sb.select_features();
    sb.spi_write(REG_THRESHOLD_LOW, 16'd1000);
    sb.spi_write(REG_WINDOW_LENGTH, 16'd1);
    sb.spi_write(REG_TRIGGER_SELECT_A, 16'h0001);
    sb.run_on();
    sb.wait_ready();

    // a pulse of THRESHOLD + 300 on detector 0 in every slot that a write meets. The writes on even steps select
    // quiet detector 1 and must not hide the pulse, and the others drop it again. Events are spaced by the
    // engine's time, so that the feature queue stays nearly empty.
    sb.spi_read(REG_COUNTER0 + CNT_WINDOWS, value);
    windows = value;
    planned = sb.model.counters[CNT_WINDOWS] + 24;
    gap = int'(sb.engine_ns / FRAME_NS) + 2;
    frame = sb.next_frame[0] + 10;
    for (int k = 0; k < 24; k++) begin
      sb.add_pulse(0, frame, 1300);
      sb.spi_write_at(REG_TRIGGER_SELECT_A, k % 2 == 0 ? 16'h0003 : 16'h0001,
                      sb.a_end_estimate(frame) + (4 + k) * period);
      frame += gap;
    end
    sb.wait_frame(frame);
    sb.drain();
    sb.spi_read(REG_COUNTER0 + CNT_WINDOWS, value);
    if (sb.model.counters[CNT_WINDOWS] != planned) stimulus_error("the pulses did not open 24 windows");
    if (int'(value) - windows != 24)
      fail($sformatf("24 pulses above THRESHOLD opened %0d windows while TRIGGER_SELECT_A was written",
                     int'(value) - windows));

    // quiet inputs: the sum is 0 with detector 0 selected or not
    windows = value;
    frame = sb.next_frame[0] + 10;
    for (int k = 0; k < 20; k++) begin
      sb.spi_write_at(REG_TRIGGER_SELECT_A, 16'h0000, sb.a_end_estimate(frame) + k * period);
      sb.spi_write(REG_TRIGGER_SELECT_A, 16'h0001);
      frame += 20;
    end
    sb.wait_frame(frame);
    sb.spi_read(REG_COUNTER0 + CNT_WINDOWS, value);
    if (int'(value) != windows)
      fail($sformatf("%0d windows opened on quiet inputs over 20 writes that clear TRIGGER_SELECT_A bit 0",
                     int'(value) - windows));
    sb.drain();

    // unselected detectors: a pulse on each of them in one slot, first with detector 0 selected and then with
    // detector 31 selected at full scale. Only the pulse on detector 0 between them may open a window.
    sb.spi_read(REG_COUNTER0 + CNT_WINDOWS, value);
    windows = value;
    planned = sb.model.counters[CNT_WINDOWS] + 1;
    frame = sb.next_frame[0] + 10;
    for (int d = 1; d < DETECTORS; d++) unselected_pulse(d, frame, 3000);
    sb.add_pulse(0, frame + 6, 1300);
    sb.wait_frame(frame + 12);
    sb.spi_write(REG_TRIGGER_SELECT_A, 16'h0000);
    sb.spi_write(REG_TRIGGER_SELECT_B, 16'h8000);
    frame = sb.next_frame[0] + 10;
    for (int d = 0; d < DETECTORS - 1; d++) unselected_pulse(d, frame, 65535);
    sb.wait_frame(frame + 12);
    sb.spi_write(REG_TRIGGER_SELECT_B, 16'h0000);
    sb.spi_write(REG_TRIGGER_SELECT_A, 16'h0001);
    sb.drain();
    sb.spi_read(REG_COUNTER0 + CNT_WINDOWS, value);
    if (sb.model.counters[CNT_WINDOWS] != planned)
      stimulus_error("the pulse on the selected detector did not open one window");
    if (int'(value) - windows != 1)
      fail($sformatf("%0d windows opened over pulses on every unselected detector and one on the selected detector",
                     int'(value) - windows));
    sb.check_counters('{CNT_WINDOWS, CNT_RECORDS});
    sb.check_idle_status();
  endtask

  // port B pulses are flat over three frames, so that the slot's port B frame does not matter
  function automatic void unselected_pulse(int detector, int frame, int value);
    if (detector < 16) sb.add_pulse(detector, frame, value);
    else sb.b_pulse(detector, frame, value);
  endfunction

  // FEATURE_SELECT0 and SCALE_SHIFT written while events close and are unmixed. Detectors 0 and 7 carry flat
  // pulses over two-slot windows, so each area is twice the height, and both weigh on all 24 abundances.
  task automatic test_event_writes();
    int frame;
    int gap;
    int steps;
    bit [15:0] value;
    sb.use_detectors('{0, 7}, '{0, 0});
    start_run(1'b0, 50.0, 80.0);
    sb.read_lanes();
    sb.spi_write(REG_THRESHOLD_LOW, 16'd1500);
    sb.spi_write(REG_TRIGGER_SELECT_A, 16'h0001);
    sb.spi_write(REG_WINDOW_LENGTH, 16'd2);
    sb.spi_write(REG_SCALE_SHIFT, 16'd4);
    for (int g = 0; g < 6; g++) begin
      sb.stage_word({4{16'd64}});
      sb.spi_write(REG_COEF_ADDRESS, 16'(256 + 32 * g));
    end
    for (int g = 0; g < 6; g++) begin
      sb.stage_word({4{16'd32}});
      sb.spi_write(REG_COEF_ADDRESS, 16'(256 + 32 * g + 7));
    end
    sb.spi_write(REG_COMMAND, 16'h0001);
    sb.run_on();
    sb.wait_ready();

    // FEATURE_SELECT0 between areas and heights, stepped by two core cycles from one event to the next across
    // the close
    sb.race_sides = '{0, 0};
    value = 16'h5555;
    frame = sb.next_frame[0] + 10;
    for (int k = 0; k < 24; k++) begin
      event_pulses(frame);
      sb.spi_write_at(REG_FEATURE_SELECT0, value, sb.a_end_estimate(frame + 1) + 2 * k * period);
      value ^= 16'h5555;
      frame += 10;
    end
    sb.wait_frame(frame + 10);
    sb.drain();
    $display("FEATURE_SELECT0 writes: %0d events took the value before, %0d the value after", sb.race_sides[0],
             sb.race_sides[1]);
    if (sb.race_sides[0] == 0 || sb.race_sides[1] == 0) stimulus_error("FEATURE_SELECT0 writes did not cross a close");

    // SCALE_SHIFT between 4 and 8, stepped by 32 core cycles from one event to the next across its unmixing
    sb.race_sides = '{0, 0};
    value = 16'd8;
    gap = int'(sb.engine_ns / FRAME_NS) + 14;
    steps = (768 / sb.lanes + 128) / 32 + 1;
    frame = sb.next_frame[0] + 10;
    for (int k = 0; k < steps; k++) begin
      event_pulses(frame);
      sb.spi_write_at(REG_SCALE_SHIFT, value, sb.a_end_estimate(frame + 1) + 32 * k * period);
      value = 16'd12 - value;
      frame += gap;
    end
    sb.wait_frame(frame + 10);
    sb.drain();
    $display("SCALE_SHIFT writes: %0d events took the value before, %0d the value after", sb.race_sides[0],
             sb.race_sides[1]);
    if (sb.race_sides[0] == 0 || sb.race_sides[1] == 0) stimulus_error("SCALE_SHIFT writes did not cross an event");

    // SCALE_SHIFT stepped by one core cycle around the first coefficient read. In the RTL that read comes 60 cycles
    // after the first core edge that follows the closing frame's last ADC edge, and a write is seen 4 cycles after
    // the first core edge that follows sclk edge 32. Edge 32 placed in cycle m after that frame edge therefore
    // reaches the read up to m = 56, and at m = 57 it meets only the read one cycle later. Frames that end within
    // a quarter cycle of a core edge are skipped, so that neither crossing depends on the order of coincident edges.
    sb.race_taken.delete();
    value = 16'd12 - sb.model.regs[REG_SCALE_SHIFT];
    frame = sb.next_frame[0] + 10;
    for (int m = 55; m <= 58; m++) begin
      real frame_end;
      real core_edge;
      forever begin
        frame_end = sb.a_end_estimate(frame + 1);
        core_edge = core_edge_after(frame_end);
        if (core_edge - frame_end > 0.25 * core_step && core_edge - frame_end < 0.75 * core_step) break;
        frame++;
      end
      event_pulses(frame);
      sb.spi_write_at(REG_SCALE_SHIFT, value, core_edge + (m - 0.5) * core_step, m <= 56 ? 1 : 0);
      value = 16'd12 - value;
      frame += gap;
    end
    sb.wait_frame(frame + 10);
    sb.drain();
    $display("SCALE_SHIFT edge 32 in cycles 55 to 58 after the closing frame: sides taken %p (1 is the value after)",
             sb.race_taken);
    if (sb.race_taken.size() != 4) stimulus_error("SCALE_SHIFT writes one cycle apart did not meet four events");
    sb.check_counters('{CNT_WINDOWS, CNT_RECORDS, CNT_FEATURE_QUEUE_DROPS});
    sb.check_idle_status();
  endtask

  function automatic void event_pulses(int frame);
    for (int k = 0; k < 2; k++) begin
      sb.add_pulse(0, frame + k, 2500);
      sb.add_pulse(7, frame + k, 1500);
    end
  endfunction

  // frames cut short after one or two samples at 100 MHz. Coefficients 16 on detectors 0 and 1 with a scale shift of
  // 4 give a0 = s0 and a1 = s1; only abundances 0 to 3 are loaded.
  task automatic test_short_frames();
    int frame;
    bit [15:0] errors[2];
    bit [15:0] overflows[2];
    int want;
    sb.use_detectors('{0, 1}, '{0, 0});
    sb.loaded_groups = 6'b000001;
    start_run(1'b0, 50.0, 80.0);
    sb.read_lanes();
    sb.spi_write(REG_THRESHOLD_LOW, 16'd1500);
    sb.spi_write(REG_TRIGGER_SELECT_A, 16'h0001);
    sb.spi_write(REG_WINDOW_LENGTH, 16'd1);
    sb.spi_write(REG_SCALE_SHIFT, 16'd4);
    sb.spi_write(REG_BASELINE_GATE, 16'h1000);
    sb.spi_write(REG_BASELINE_CONTROL, 16'd4);
    sb.stage_word({48'h0, 16'd16});
    sb.spi_write(REG_COEF_ADDRESS, 16'd256);
    sb.stage_word({32'h0, 16'd16, 16'h0});
    sb.spi_write(REG_COEF_ADDRESS, 16'd257);
    sb.spi_write(REG_COMMAND, 16'h0001);
    sb.run_on();
    sb.wait_ready();

    // a frame of one sample, then of two, 300 below the baseline; the pulse four frames later reads a baseline
    // that those samples moved
    for (int length = 1; length <= 2; length++) begin
      frame = sb.next_frame[0] + 10;
      sb.short_frame[0] = frame;
      sb.short_length[0] = length;
      for (int d = 0; d < length; d++) sb.add_pulse(d, frame, -300);
      sb.add_pulse(0, frame + 4, 5000);
      sb.add_pulse(1, frame + 4, 2000);
      sb.wait_frame(frame + 30);
      sb.drain();
      if (sb.last_expected[1][63:48] == 16'd5000) stimulus_error("the model's baseline ignores the short frame");
      $display("%0d-sample frame: s0 %0d and s1 %0d at the pulse, expected %0d and %0d", length,
               sb.last_words[1][63:48], sb.last_words[1][47:32], sb.last_expected[1][63:48],
               sb.last_expected[1][47:32]);
    end
    sb.short_frame[0] = -1;
    sb.check_counters('{CNT_FRAME_ERRORS_A, CNT_WINDOWS, CNT_RECORDS});

    // a hundred strobes in a row: each ends a short frame, and none is lost
    sb.spi_read(REG_COUNTER0 + CNT_FRAME_ERRORS_A, errors[0]);
    sb.spi_read(REG_COUNTER0 + CNT_OVERFLOWS_A, overflows[0]);
    want = sb.model.counters[CNT_FRAME_ERRORS_A];
    frame = sb.next_frame[0] + 4;
    sb.short_frame[0] = frame;
    sb.short_length[0] = 1;
    sb.short_count[0] = 100;
    sb.wait_frame(frame + 110);
    sb.spi_read(REG_COUNTER0 + CNT_FRAME_ERRORS_A, errors[1]);
    sb.spi_read(REG_COUNTER0 + CNT_OVERFLOWS_A, overflows[1]);
    want = sb.model.counters[CNT_FRAME_ERRORS_A] - want;
    $display("100 strobes in a row: FRAME_ERRORS_A rose by %0d, OVERFLOWS_A by %0d", errors[1] - errors[0],
             overflows[1] - overflows[0]);
    if (want != 100) stimulus_error($sformatf("the model counts %0d frame errors for 100 strobes", want));
    if (errors[1] - errors[0] != 16'(want))
      fail($sformatf("FRAME_ERRORS_A rose by %0d over 100 strobes in a row, expected %0d", errors[1] - errors[0],
                     want));
    if (overflows[1] != overflows[0])
      fail($sformatf("OVERFLOWS_A rose by %0d with port A at 100 MHz", overflows[1] - overflows[0]));
    sb.short_frame[0] = -1;
    sb.short_count[0] = 1;

    // the port still delivers
    frame = sb.next_frame[0] + 12;
    sb.add_pulse(0, frame, 3000);
    sb.add_pulse(1, frame, 1000);
    sb.wait_frame(frame + 30);
    sb.drain();
    sb.check_counters('{CNT_FRAME_ERRORS_A, CNT_FRAME_ERRORS_B, CNT_OVERFLOWS_A, CNT_OVERFLOWS_B, CNT_WINDOWS,
                     CNT_RECORDS});
    sb.check_idle_status();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":      test_workload();
      "latency":       test_latency();
      "review_sort":   test_review_sort();
      "review_spi":    test_review_spi();
      "resets":        test_resets();
      "queues":        test_queues();
      "channels":      test_channels();
      "rearm":         test_rearm();
      "test_mode":     test_test_mode();
      "trigger_writes": test_trigger_writes();
      "event_writes":  test_event_writes();
      "short_frames":  test_short_frames();
      default:         fail({"unknown test ", name});
    endcase
  endtask

  initial begin
    real limit;
    real value;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("period_ns=%f", value)) period = value;
    sb = new;
    limit = 1000000.0;
    fork
      sb.slot_loop();
      sb.decision_loop();
      sb.record_loop();
      begin
        #(limit);
        fail("watchdog");
        $display("BENCH FAIL watchdog at %.0f ns", $realtime);
        $finish;
      end
    join_none
    run_test(test);
    finish_run();
  end
endmodule
