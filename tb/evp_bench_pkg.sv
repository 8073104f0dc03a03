package evp_bench_pkg;
  import evp_model_pkg::*;

  // event kinds, named after the mask they are built to match
  localparam int KIND_M0       = 0;
  localparam int KIND_M1       = 1;
  localparam int KIND_M2       = 2;
  localparam int KIND_UNSORTED = 3;

  localparam real FRAME_NS = 160.0;

  int  failures;
  real period = 8.333;

  function automatic real max2(real a, real b);
    return a > b ? a : b;
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= 30) $display("BENCH FAIL at %.1f ns: %s", $realtime, message);
  endfunction

  function automatic void stimulus_error(string message);
    fail({"stimulus not decisive: ", message});
  endfunction

  task automatic wait_until(real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  class decision_item;
    evp_event event_data;
    real open_end;
    real close_end;
    real start_lo;
    real start_hi;
    real done_lo;
    real done_hi;
    bit  optional;
    bit  isolated;
    int  epoch;
    int  pipe_epoch;
    bit [15:0] close_regs[256];
  endclass

  class expected_record;
    int        id;
    bit        optional;
    bit        forced;
    bit        flushed;
    bit        isolated;
    int        generation;
    int        epoch;
    int        pipe_epoch;
    bit [31:0] timestamp;
    bit [7:0]  result;
    real       close_end;
    record_t   candidates[$];
    int        sides[$];
    int        race_address = -1;
    int        race_side = -1;
  endclass

  class received_record;
    bit [63:0] words[7];
    real       valid_rise;
    int        generation;
  endclass

  typedef struct {
    int  frame;
    int  index;
    real end_time;
  } slot_request_t;

  // a host write to a register that events read after their close. The chip takes it between sclk edge 32 (first)
  // and 8 core cycles later (last), when the model takes it. Side is the value that the event it meets must take
  // (0 before, 1 after), or -1 for either.
  typedef struct {
    int        address;
    bit [15:0] previous;
    bit [15:0] written;
    real       first;
    real       last;
    int        side;
  } write_note_t;

  typedef struct {
    real       edge_time;
    int        number;
    bit [7:0]  code;
  } drop_expect_t;

  // scene, port timing, pipeline estimates and expectations of one run
  class evp_scoreboard;
    evp_model model;
    int  lanes;
    real engine_ns;
    bit  reset_low;
    real reset_rise_time;
    real reset_entry_time;

    // stimulus scene
    int  base_level[DETECTORS];
    int  scene[longint];
    int  feature_kind[DETECTORS];
    int  used[$];

    // ADC ports
    real adc_period[2];
    real last_rise[2];
    real next_rise[2];
    int  next_frame[2];
    real frame_end[2][$];
    int  short_frame[2];
    int  short_length[2];
    int  short_count[2];
    int  long_frame[2];
    int  long_extra[2];
    int  pause_frame[2];
    real pause_ns[2];
    real stretch_ns[int];
    bit  short_pending[2];
    bit  port_held[2];
    real accept_after[2];
    bit  timeout_active[2];
    real b_commit_time[$];
    slot_request_t slot_requests[$];
    event slot_wake;
    bit [31:0] slot_of_frame[int];
    int  epoch;

    // pipeline estimates
    decision_item decisions[$];
    decision_item accepted_items[$];
    event decision_wake;
    real chain_lo;
    real chain_hi;
    real last_done_hi;
    real last_done_lo;
    real open_end_by_id[int];
    int  pipe_epoch;
    bit  swap_waiting;
    real swap_time;
    int  either_bank;
    int  stall_min;
    int  stall_max;
    real stall_extra;
    bit [15:0] stage_shadow[4];
    write_note_t write_notes[$];
    int  write_side = -1;
    int  race_events;
    int  race_sides[2];
    int  race_taken[$];

    // drops
    int  drop_mode;
    int  drop_period;
    int  drop_phase;
    real drop_times[$];
    drop_expect_t cc_expect[$];
    int  drops_seen;
    int  strobes_seen;
    int  coded_drops;
    real strobe_delay_max;

    // records
    expected_record expected[$];
    received_record received[$];
    event record_wake;
    bit  truncation_allowed;
    int  truncated_records;
    int  records_checked;
    int  optional_lost;
    int  optional_seen;
    int  forced_lost;
    real record_starts[$];
    bit  ts_locked;
    int  ts_epoch;
    longint ts_offset;
    bit  ts_after_reset;
    bit  ts_exact;
    bit  seq_locked;
    int  seq_epoch;
    bit [31:0] last_timestamp;
    bit [63:0] last_words[7];
    record_t   last_expected;
    longint last_expected_timestamp;
    bit [15:0] seq_last;
    real latency_max;
    int  latency_count;

    // host requests, served by the bench module
    bit        spi_write_request;
    int        spi_address_request;
    bit [15:0] spi_data_request;
    int        spi_edges_request;
    int        spi_reset_edge;
    int        spi_release_edge;
    bit        spi_apply;
    bit [15:0] spi_result;
    event      spi_start;
    event      spi_finish;
    event      drop_pulse_start;
    event      drop_pulse_finish;
    logic      irq_level;
    logic      drop_level;
    bit        record_busy;
    real       last_valid_rise;
    int        valid_rises;
    int        reset_generation;
    int        delay_plan[DETECTORS];

    // coefficient groups that are loaded and compared, and the dense coefficient set
    bit [5:0]  loaded_groups = 6'b111111;
    bit        dense;

    function new();
      model = new(4);
      lanes = 4;
      engine_ns = 192.0 * period;
      for (int port = 0; port < 2; port++) begin
        short_frame[port] = -1;
        short_count[port] = 1;
        long_frame[port] = -1;
        pause_frame[port] = -1;
      end
    endfunction

    function longint scene_key(int port, int frame, int k);
      return (longint'(port) << 40) | (longint'(frame) << 8) | longint'(k);
    endfunction

    function int sample_value(int port, int frame, int k);
      longint key;
      int value;
      key = scene_key(port, frame, k);
      value = base_level[16 * port + k];
      if (scene.exists(key)) value += scene[key];
      if (value < 0) value = 0;
      if (value > 65535) value = 65535;
      return value;
    endfunction

    function void add_pulse(int detector, int frame, int value);
      longint key;
      key = scene_key(detector / 16, frame, detector % 16);
      if (frame < next_frame[detector / 16] + 1)
        stimulus_error($sformatf("pulse on detector %0d at frame %0d is already sent", detector, frame));
      if (scene.exists(key)) scene[key] += value;
      else scene[key] = value;
    endfunction

    function bit port_taking(int port, real strobe_time);
      return !reset_low && !port_held[port] && strobe_time > accept_after[port];
    endfunction

    task frame_complete(int port, int frame, real strobe_time, int samples[16]);
      int index;
      slot_request_t request;
      frame_end[port].push_back($realtime);
      if (!port_taking(port, strobe_time)) return;
      index = model.commit(port, samples);
      if (port == 1) begin
        if (index != b_commit_time.size()) fail("bench lost track of port B commits");
        b_commit_time.push_back($realtime);
      end else begin
        request.frame = frame;
        request.index = index;
        request.end_time = $realtime;
        slot_requests.push_back(request);
        ->slot_wake;
      end
    endtask

    function real a_end_estimate(int frame);
      int known;
      known = frame_end[0].size() - 1;
      if (frame <= known && frame_end[0][frame] > 0.0) return frame_end[0][frame];
      while (known > 0 && frame_end[0][known] < 0.0) known--;
      return frame_end[0][known] + (frame - known) * 16.0 * adc_period[0] +
             (pause_frame[0] >= known && pause_frame[0] < frame ? pause_ns[0] : 0.0);
    endfunction

    function real b_end_estimate(int frame);
      int known;
      real t;
      known = frame_end[1].size() - 1;
      if (frame <= known) return frame_end[1][frame];
      t = frame_end[1][known];
      for (int f = known + 1; f <= frame; f++) begin
        t += 16.0 * adc_period[1];
        if (stretch_ns.exists(16777216 + f)) t += stretch_ns[16777216 + f];
        if (pause_frame[1] == f - 1) t += pause_ns[1];
      end
      return t;
    endfunction

    // estimated port B frame that a slot of port A frame `frame` reads as its newest
    function int b_frame_for(int a_frame);
      real target;
      real b_time;
      int  b_frame;
      target = a_end_estimate(a_frame);
      b_frame = frame_end[1].size() - 1;
      while (b_frame > 0 && frame_end[1][b_frame] < 0.0) b_frame--;
      b_time = frame_end[1][b_frame];
      while (1) begin
        int key;
        real next_end;
        key = 16777216 + b_frame + 1;
        next_end = b_time + 16.0 * adc_period[1] + (stretch_ns.exists(key) ? stretch_ns[key] : 0.0) +
                   (pause_frame[1] == b_frame ? pause_ns[1] : 0.0);
        if (next_end >= target) break;
        b_time = next_end;
        b_frame++;
      end
      return b_frame;
    endfunction

    // slots, evaluated 40 ns after the port A frame so that port B frames near it are known
    task slot_loop();
      forever begin
        slot_request_t request;
        while (slot_requests.size() == 0) @(slot_wake);
        request = slot_requests[0];
        wait_until(request.end_time + 40.0);
        if (slot_requests.size() == 0 || slot_requests[0].end_time != request.end_time) continue;
        void'(slot_requests.pop_front());
        run_slot(request);
      end
    endtask

    task run_slot(slot_request_t request);
      int newest_b;
      int alternate_b;
      bit was_open;
      evp_event closed;
      newest_b = -1;
      alternate_b = -1;
      for (int i = b_commit_time.size() - 1; i >= 0; i--)
        if (b_commit_time[i] < request.end_time) begin
          newest_b = i;
          break;
        end
      if (newest_b >= 0 && b_commit_time[newest_b] > request.end_time - 35.0) alternate_b = newest_b - 1;
      else if (newest_b + 1 < b_commit_time.size() && b_commit_time[newest_b + 1] < request.end_time + 35.0)
        alternate_b = newest_b + 1;
      was_open = model.window_open;
      closed = model.slot(request.index, newest_b, alternate_b);
      slot_of_frame[request.frame] = model.slot_count;
      if (!was_open && model.window_open) open_end_by_id[model.current.id] = request.end_time;
      if (closed != null) begin
        if (!was_open) open_end_by_id[closed.id] = request.end_time;
        window_closed(closed, request.end_time);
      end
    endtask

    // feature queue and engine, as bounds on when things happen

    function bit engine_maybe_busy(real t);
      foreach (accepted_items[i])
        if (accepted_items[i].start_lo <= t && accepted_items[i].done_hi >= t) return 1'b1;
      return 1'b0;
    endfunction

    function bit engine_surely_busy(real t);
      foreach (accepted_items[i])
        if (!accepted_items[i].optional && accepted_items[i].start_hi <= t &&
            accepted_items[i].done_lo - 20.0 * period >= t) return 1'b1;
      return 1'b0;
    endfunction

    task window_closed(evp_event closed, real close_end);
      decision_item item;
      int occupied_max;
      int occupied_min;
      bit isolated;
      if (closed.trigger_ambiguous) stimulus_error($sformatf("event %0d opens on an uncertain port B frame", closed.id));
      while (accepted_items.size() > 0 && accepted_items[0].done_hi < close_end - 20000.0)
        void'(accepted_items.pop_front());
      occupied_max = 0;
      occupied_min = 0;
      isolated = 1'b1;
      foreach (accepted_items[i]) begin
        if (accepted_items[i].done_hi > close_end) occupied_max++;
        if (!accepted_items[i].optional && accepted_items[i].start_lo > close_end + 60.0 * period) occupied_min++;
        if (accepted_items[i].done_hi + 200.0 * period > close_end) isolated = 1'b0;
      end
      if (occupied_min >= QUEUE_ENTRIES) begin
        model.count(CNT_FEATURE_QUEUE_DROPS);
        return;
      end
      item = new;
      item.event_data = closed;
      item.open_end = open_end_by_id[closed.id];
      item.close_end = close_end;
      item.optional = occupied_max >= QUEUE_ENTRIES;
      item.isolated = isolated;
      item.epoch = epoch;
      item.pipe_epoch = pipe_epoch;
      item.close_regs = model.regs;
      item.start_lo = max2(close_end, chain_lo + engine_ns - 2.0 * period);
      item.start_hi = max2(close_end + 60.0 * period, chain_hi + engine_ns + 2.0 * period + stall_extra);
      stall_extra = 0.0;
      item.done_lo = item.start_lo + engine_ns - 16.0 * period;
      item.done_hi = max2(item.start_hi + engine_ns + 40.0 * period, close_end + (108.0 + 2.0) * period + engine_ns);
      if (!item.optional) chain_lo = item.start_lo;
      chain_hi = item.start_hi;
      last_done_hi = item.done_hi;
      last_done_lo = item.done_lo;
      accepted_items.push_back(item);
      decisions.push_back(item);
      ->decision_wake;
    endtask

    function int latched_drop(real open_end, output bit uncertain);
      int count;
      count = 0;
      uncertain = 1'b0;
      foreach (drop_times[i]) begin
        if (drop_times[i] < open_end - 30.0) count++;
        else if (drop_times[i] <= open_end + 600.0) uncertain = 1'b1;
      end
      return count;
    endfunction

    task decision_loop();
      forever begin
        decision_item item;
        while (decisions.size() == 0) @(decision_wake);
        item = decisions[0];
        wait_until(item.done_hi);
        if (decisions.size() == 0 || decisions[0] != item) continue;
        void'(decisions.pop_front());
        make_decision(item, 1'b0);
      end
    endtask

    task make_decision(decision_item item, bit forced_optional);
      evp_event ev;
      evp_decision first;
      evp_decision other;
      expected_record record;
      record_t words;
      int banks[$];
      int drop_number;
      bit uncertain;
      int race;
      bit [15:0] shift;
      bit [15:0] value;
      feature_set_t sets[$];
      ev = item.event_data;
      drop_number = latched_drop(item.open_end, uncertain);
      if (uncertain) stimulus_error($sformatf("drop edge near the opening of event %0d", ev.id));

      if (swap_waiting) begin
        if (item.start_hi < swap_time) banks.push_back(model.active_bank);
        else if (item.start_lo > swap_time) begin
          model.swap_bank();
          swap_waiting = 1'b0;
          banks.push_back(model.active_bank);
        end else begin
          banks.push_back(model.active_bank);
          model.swap_bank();
          swap_waiting = 1'b0;
          banks.push_back(model.active_bank);
          either_bank++;
        end
      end else banks.push_back(model.active_bank);

      record = new;
      record.id = ev.id;
      record.optional = item.optional || forced_optional;
      record.forced = forced_optional;
      record.generation = reset_generation;
      record.isolated = item.isolated;
      record.epoch = item.epoch;
      record.pipe_epoch = item.pipe_epoch;
      record.timestamp = ev.timestamp;
      record.close_end = item.close_end;

      // a write that meets the event gives it the value before or the value after, for all 32 features or all
      // 24 abundances
      race = meeting_write(item);
      if (race >= 0) begin
        race_events++;
        record.race_address = write_notes[race].address;
        record.race_side = write_notes[race].side;
      end
      shift = model.regs[REG_SCALE_SHIFT];
      first = null;
      foreach (banks[b])
        for (int side = 0; side < (race >= 0 ? 2 : 1); side++) begin
          sets = ev.features;
          if (race >= 0) begin
            value = side == 0 ? write_notes[race].previous : write_notes[race].written;
            if (write_notes[race].address == REG_SCALE_SHIFT) model.regs[REG_SCALE_SHIFT] = value;
            else measure_with(ev, item.close_regs, write_notes[race].address, value, sets);
          end
          foreach (sets[f]) begin
            model.classify(sets[f], banks[b], other);
            if (first == null) first = other;
            else if (other.sorted != first.sorted || other.code != first.code || other.result != first.result)
              stimulus_error($sformatf("event %0d sorts differently with port B frame, bank or register choice",
                                       ev.id));
            model.build_record(other, ev.timestamp, 16'h0, words);
            record.candidates.push_back(words);
            record.sides.push_back(race >= 0 ? side : -1);
          end
          model.regs[REG_SCALE_SHIFT] = shift;
        end
      if (record.optional && first.sorted && !forced_optional)
        stimulus_error($sformatf("event %0d may be dropped but is sorted", ev.id));
      if (!forced_optional) model.decide(first, 16'(drop_number));
      if (record.optional && first.result[3] && !forced_optional)
        stimulus_error($sformatf("event %0d may be dropped but is late", ev.id));
      record.result = first.result;
      expected.push_back(record);
      ->record_wake;

      if (swap_waiting && item.start_hi < swap_time && decisions.size() == 0) begin
        model.swap_bank();
        swap_waiting = 1'b0;
      end
    endtask

    // registers that an event reads after its window has closed
    function bit read_after_close(int address);
      return address == REG_SCALE_SHIFT || address == REG_WIDTH_THRESHOLD ||
             (address >= REG_FEATURE_SELECT0 && address < REG_FEATURE_SELECT0 + 4);
    endfunction

    // the write that may have met the event, or -1. Features are dumped within 120 core cycles of the close, and the
    // scale shift is read until the result is done.
    function int meeting_write(decision_item item);
      int found;
      real limit;
      found = -1;
      foreach (write_notes[w]) begin
        limit = write_notes[w].address == REG_SCALE_SHIFT ? item.done_hi : item.close_end + 120.0 * period;
        if (write_notes[w].last > item.close_end && write_notes[w].first < limit) begin
          if (found >= 0) stimulus_error($sformatf("two register writes meet event %0d", item.event_data.id));
          found = w;
        end
      end
      return found;
    endfunction

    function void measure_with(evp_event ev, input bit [15:0] regs[256], input int address, input bit [15:0] value,
                               ref feature_set_t sets[$]);
      feature_set_t set;
      regs[address] = value;
      sets.delete();
      ev.measure(regs, -1, set);
      sets.push_back(set);
      for (int k = 0; k < ev.slots; k++)
        if (ev.differs[k]) begin
          ev.measure(regs, k, set);
          sets.push_back(set);
        end
    endfunction

    function int safe_frame(int earliest);
      int frame;
      bit clash;
      if (drop_mode != 1) return earliest;
      frame = earliest;
      forever begin
        clash = 1'b0;
        for (int k = 1; k <= 4; k++) if ((frame + k) % drop_period == drop_phase) clash = 1'b1;
        if (!clash) return frame;
        frame++;
      end
    endfunction

    task drop_edge();
      drop_expect_t pending;
      int index;
      bit uncertain;
      int drop_number;
      bit [15:0] reached;
      reached = model.drop_count + 16'd1;
      foreach (decisions[i])
        if (decisions[i].done_lo < $realtime + 30.0 * period) begin
          drop_number = latched_drop(decisions[i].open_end, uncertain);
          if (model.target(16'(drop_number)) == reached)
            stimulus_error($sformatf("decision of event %0d may fall either side of its target drop",
                                     decisions[i].event_data.id));
          if (model.queue_entries() >= QUEUE_ENTRIES && model.queue_target.size() > 0) begin
            foreach (model.queue_target[e])
              if (model.queue_target[e] == int'(reached))
                stimulus_error("drop edge frees the full drop queue while a decision is pending");
          end
        end
      drop_times.push_back($realtime);
      pending.edge_time = $realtime;
      pending.code = model.drop_edge();
      pending.number = int'(model.drop_count);
      cc_expect.push_back(pending);
      drops_seen++;
      index = drops_seen;
      fork
        begin
          automatic int waited = index;
          wait_until($realtime + 25.0 * period);
          if (!reset_low && strobes_seen < waited) fail($sformatf("no cc_strobe for drop %0d", waited));
        end
      join_none
    endtask

    task record_loop();
      forever begin
        received_record record;
        real arrived;
        while (received.size() == 0) @(record_wake);
        record = received[0];
        arrived = $realtime;
        forever begin
          while (expected.size() == 0 && $realtime < arrived + 30000.0) #100.0;
          if (expected.size() == 0) begin
            fail($sformatf("record with timestamp %0d and no event", record.words[0][63:32]));
            break;
          end
          if (expected[0].generation != record.generation ||
              (expected[0].optional && !timestamp_fits(expected[0], record))) begin
            if (expected[0].generation == record.generation && !expected[0].optional)
              fail($sformatf("record with timestamp %0d where event %0d was due", record.words[0][63:32],
                             expected[0].id));
            lose(expected.pop_front());
            continue;
          end
          compare_record(expected.pop_front(), record);
          break;
        end
        void'(received.pop_front());
      end
    endtask

    // an event that may have been dropped at the feature queue, or lost to a reset
    function void lose(expected_record want);
      if (want.generation != reset_generation || want.flushed) return;
      if (want.forced) forced_lost++;
      else begin
        optional_lost++;
        model.irq_status[IRQ_FEATURE_QUEUE_DROP] = 1'b1;
      end
    endfunction

    function bit timestamp_fits(expected_record want, received_record record);
      if (!ts_locked || want.epoch != ts_epoch) return 1'b1;
      return record.words[0][63:32] == 32'(longint'(want.timestamp) + ts_offset);
    endfunction

    task compare_record(expected_record want, received_record record);
      longint offset;
      bit [15:0] number;
      bit found;
      bit on_side[2];
      int taken;
      string side_name[2] = '{"before", "after"};
      real latency;
      records_checked++;
      if ($test$plusargs("trace"))
        $display("record %0d ts %0d gates %02h result %02h a0..3 %016h", want.id, record.words[0][63:32],
                 record.words[0][31:24], record.words[0][23:16], record.words[1]);
      if (want.optional) optional_seen++;

      offset = longint'(record.words[0][63:32]) - longint'(want.timestamp);
      last_timestamp = record.words[0][63:32];
      last_words = record.words;
      last_expected = want.candidates[0];
      last_expected_timestamp = longint'(want.timestamp) + (ts_locked && want.epoch == ts_epoch ? ts_offset : offset);
      if (!ts_locked || want.epoch != ts_epoch) begin
        if (ts_after_reset && ts_exact && offset != 0)
          fail($sformatf("event %0d: timestamp %0d, expected %0d after a release clear of the port A frame",
                         want.id, record.words[0][63:32], want.timestamp));
        else if (ts_after_reset && (offset < -2 || offset > 2))
          fail($sformatf("event %0d: timestamp %0d, model slot %0d", want.id, record.words[0][63:32], want.timestamp));
        else if (!ts_after_reset && ts_locked && (offset < ts_offset - 3 || offset > ts_offset + 3))
          fail($sformatf("event %0d: timestamp moved by %0d slots", want.id, offset - ts_offset));
        ts_offset = offset;
        ts_locked = 1'b1;
        ts_after_reset = 1'b0;
        ts_epoch = want.epoch;
      end else if (offset != ts_offset) begin
        fail($sformatf("event %0d: timestamp %0d, expected %0d", want.id, record.words[0][63:32],
                       longint'(want.timestamp) + ts_offset));
      end

      number = record.words[0][15:0];
      if (!seq_locked || want.pipe_epoch != seq_epoch) begin
        if (number > 1) fail($sformatf("event %0d: first sequence number %0d after reset", want.id, number));
        seq_locked = 1'b1;
        seq_epoch = want.pipe_epoch;
      end else if (number != seq_last + 16'd1) begin
        fail($sformatf("event %0d: sequence number %0d, expected %0d", want.id, number, seq_last + 16'd1));
      end
      seq_last = number;

      if (want.forced) begin
        model.count(CNT_RECORDS);
        if (record.words[0][18:16] != want.result[2:0])
          fail($sformatf("event %0d: sort result %02h, expected %02h", want.id, record.words[0][23:16], want.result));
      end else if (record.words[0][23:16] != want.result)
        fail($sformatf("event %0d: sort result %02h, expected %02h", want.id, record.words[0][23:16], want.result));

      found = 1'b0;
      on_side = '{1'b0, 1'b0};
      taken = -1;
      foreach (want.candidates[c]) begin
        bit same;
        same = record.words[0][31:24] == want.candidates[c][0][31:24];
        for (int w = 1; w < 7; w++) if (loaded_groups[w - 1] && record.words[w] != want.candidates[c][w]) same = 1'b0;
        if (same && !found && want.sides[c] >= 0) begin
          race_sides[want.sides[c]]++;
          taken = want.sides[c];
        end
        if (same && want.sides[c] >= 0) on_side[want.sides[c]] = 1'b1;
        if (same) found = 1'b1;
      end
      if (want.race_address >= 0) race_taken.push_back(taken);
      if (found && want.race_side >= 0 && !on_side[want.race_side])
        fail($sformatf("event %0d (ts %0d) took the value %s its write to %02h, expected the value %s", want.id,
                       record.words[0][63:32], side_name[1 - want.race_side], want.race_address,
                       side_name[want.race_side]));
      if (!found && want.race_address >= 0) begin
        int later;
        later = 0;
        while (want.sides[later] != 1) later++;
        fail($sformatf("event %0d (ts %0d) met a write to %02h, and its record matches neither value", want.id,
                       record.words[0][63:32], want.race_address));
        for (int w = 1; w < 7; w++)
          if (loaded_groups[w - 1])
            $display("  word %0d: %016h, before %016h, after %016h", w, record.words[w], want.candidates[0][w],
                     want.candidates[later][w]);
      end else if (!found) begin
        fail($sformatf("event %0d (ts %0d): record differs from the model, gates %02h, expected %02h", want.id,
                       record.words[0][63:32], record.words[0][31:24], want.candidates[0][0][31:24]));
        for (int w = 1; w < 7; w++)
          if (loaded_groups[w - 1] && record.words[w] != want.candidates[0][w])
            $display("  word %0d: %016h, expected %016h", w, record.words[w], want.candidates[0][w]);
      end

      if (want.isolated) begin
        latency = (record.valid_rise - want.close_end) / period;
        latency_count++;
        if (latency > latency_max) latency_max = latency;
      end
    endtask

    task apply_write(int address, bit [15:0] data);
      bit [15:0] earlier;
      write_note_t note;
      int side;
      earlier = model.regs[REG_CONTROL];
      side = write_side;
      write_side = -1;
      if (address == REG_COEF_ADDRESS) begin
        coefficient_commit(int'(data[8:0]));
        return;
      end
      note.previous = model.regs[address];
      model.write(address, data);
      if (read_after_close(address) && model.regs[address] != note.previous) begin
        note.address = address;
        note.written = model.regs[address];
        note.first = $realtime - 8.0 * period - 0.5;
        note.last = $realtime;
        note.side = side;
        while (write_notes.size() > 0 && write_notes[0].last < $realtime - 100000.0) void'(write_notes.pop_front());
        write_notes.push_back(note);
      end
      if (address == REG_COMMAND && data[COMMAND_SWAP_BANK]) request_swap();
      if (address == REG_COMMAND && data[COMMAND_CLEAR]) begin
        stall_min = 0;
        stall_max = 0;
      end
      if (address == REG_CONTROL) control_changed(earlier, model.regs[REG_CONTROL]);
    endtask

    task coefficient_commit(int address);
      bit accepted;
      accepted = model.coef_commit(address);
      if (accepted && engine_maybe_busy($realtime)) begin
        stall_max++;
        stall_extra += period;
        if (lanes == 4 && engine_surely_busy($realtime)) stall_min++;
      end
    endtask

    task request_swap();
      if (model.swap_pending || swap_waiting) return;
      if (decisions.size() == 0 && last_done_hi < $realtime) begin
        model.swap_bank();
      end else if (decisions.size() == 0 && last_done_lo < $realtime) begin
        model.swap_pending = 1'b1;
        swap_waiting = 1'b1;
        swap_time = $realtime;
        stimulus_error("bank swap requested while the last event may be finishing");
      end else begin
        model.swap_pending = 1'b1;
        swap_waiting = 1'b1;
        swap_time = $realtime;
      end
    endtask

    task control_changed(bit [15:0] earlier, bit [15:0] later);
      for (int port = 0; port < 2; port++) begin
        int bit_index;
        bit_index = port == 0 ? CONTROL_RX_A_RESET : CONTROL_RX_B_RESET;
        if (later[bit_index] && !earlier[bit_index]) begin
          port_held[port] = 1'b1;
          model.hold_port(port, 1'b1);
          if (port == 1) b_commit_time.delete();
          else epoch++;
        end
        if (!later[bit_index] && earlier[bit_index]) begin
          port_held[port] = 1'b0;
          accept_after[port] = $realtime + 30.0;
          model.hold_port(port, 1'b0);
        end
      end
      if (later[CONTROL_PIPE_RESET] && !earlier[CONTROL_PIPE_RESET]) pipe_reset_entered();
      if (!later[CONTROL_PIPE_RESET] && earlier[CONTROL_PIPE_RESET]) model.hold_pipe(1'b0);
    endtask

    // events in flight when the pipeline is reset may or may not have left as records
    task flush_pipeline(real reset_time);
      foreach (decisions[i])
        if (decisions[i].done_lo < reset_time + 20.0 * period) make_decision(decisions[i], 1'b1);
      foreach (expected[i])
        if (!expected[i].optional) begin
          expected[i].optional = 1'b1;
          expected[i].flushed = 1'b1;
        end
      decisions.delete();
      accepted_items.delete();
      chain_lo = 0.0;
      chain_hi = 0.0;
      last_done_hi = 0.0;
      last_done_lo = 0.0;
      swap_waiting = 1'b0;
      pipe_epoch++;
    endtask

    task pipe_reset_entered();
      truncation_allowed = 1'b1;
      flush_pipeline($realtime);
      model.hold_pipe(1'b1);
      fork
        begin
          #(40.0 * period);
          truncation_allowed = 1'b0;
        end
      join_none
    endtask

    task reset_entered();
      reset_low = 1'b1;
      reset_entry_time = $realtime;
      truncation_allowed = 1'b1;
      flush_pipeline($realtime);
      reset_generation++;
      model.swap_pending = 1'b0;
      model.reset();
      for (int port = 0; port < 2; port++) begin
        port_held[port] = 1'b0;
        timeout_active[port] = 1'b0;
        short_pending[port] = 1'b0;
      end
      b_commit_time.delete();
      slot_requests.delete();
      drop_times.delete();
      cc_expect.delete();
      strobes_seen = drops_seen;
      ts_after_reset = 1'b1;
      ts_locked = 1'b0;
      seq_locked = 1'b0;
      epoch++;
      stall_min = 0;
      stall_max = 0;
      for (int s = 0; s < 4; s++) stage_shadow[s] = 16'h0;
    endtask

    task reset_left();
      reset_low = 1'b0;
      reset_rise_time = $realtime;
      accept_after[0] = $realtime + 30.0;
      accept_after[1] = $realtime + 30.0;
      fork
        begin
          #(40.0 * period);
          truncation_allowed = 1'b0;
        end
      join_none
    endtask

    // one coefficient word per feature kind and group, so that a bank loads with few stage writes;
    // width counts are small, so their coefficients are large to keep them above the scale shift
    function bit [63:0] dense_word(int set, int g, int j);
      int c[4];
      case (feature_kind[j])
        0:       c = g == 0 ? '{1, -2, 3, 2} : '{-1, 2, 1, 3};
        1:       c = g == 0 ? '{3, 2, -3, 1} : '{2, -3, 2, -1};
        default: c = g == 0 ? '{400, -300, 200, 500} : '{-250, 350, 450, -150};
      endcase
      if (set == 1)
        for (int i = 0; i < 4; i++) c[i] += feature_kind[j] == 2 ? 60 * (i + 1) : i + 1;
      return {16'(c[3]), 16'(c[2]), 16'(c[1]), 16'(c[0])};
    endfunction

    function bit [63:0] coef_word(int set, int g, int j);
      bit [15:0] c[4];
      if (dense) return dense_word(set, g, j);
      if (g == 0) begin
        case (j)
          0:       c = '{16'd8, 16'd0, 16'd0, 16'd1};
          3:       c = '{16'd0, 16'd40, 16'd0, 16'd1};
          5:       c = '{16'd0, -16'sd6, 16'd0, 16'd1};
          16:      c = '{16'd0, -16'sd6, 16'd5, 16'd1};
          17:      c = '{16'd0, 16'd0, 16'd3, 16'd1};
          31:      c = '{16'd100, 16'd0, 16'd0, 16'd1};
          default: c = '{16'd0, 16'd0, 16'd0, 16'd0};
        endcase
      end else begin
        c = '{16'(3 * g - 7), -16'sd2, 16'd3, g == 5 ? 16'd0 : 16'd1};
      end
      if (set == 1) c[0] = -c[0];
      return {c[3], c[2], c[1], c[0]};
    endfunction

    function void plan_event(int frame, int kind, int amplitude = 2500);
      int length;
      int center;
      length = int'(model.regs[REG_WINDOW_LENGTH][6:0]);
      if (length < 1) length = 1;
      if (length > 64) length = 64;
      if (length >= 3) begin
        add_pulse(0, frame - delay_of(0), amplitude);
        add_pulse(0, frame + 1 - delay_of(0), amplitude * 3 / 4);
        add_pulse(0, frame + 2 - delay_of(0), amplitude / 3);
      end else begin
        add_pulse(0, frame - delay_of(0), amplitude);
      end
      center = length >= 5 ? 2 : (length == 4 ? 1 : 0);
      if ((length >= 4 || length == 1) && (kind == KIND_M0 || kind == KIND_M1))
        a_pulse(3, frame + center, '{600, 1000, 400}, length);
      if (length >= 5 || length == 1) begin
        if (kind == KIND_M1 || kind == KIND_M2) b_pulse(16, frame + center, kind == KIND_M1 ? 800 : 1100);
        if (31 inside {used}) b_pulse(31, frame + center, 900 + 10 * (frame % 7));
        if (17 inside {used}) b_pulse(17, frame + center, 700);
      end
    endfunction

    function int delay_of(int detector);
      return int'(model.regs[REG_DELAY0 + detector][8:0]);
    endfunction

    // a port A pulse read by the slots around `slot_frame`; one frame when the window is one slot long
    function void a_pulse(int detector, int slot_frame, int values[3], int length);
      if (length == 1) add_pulse(detector, slot_frame - delay_of(detector), values[1]);
      else for (int k = 0; k < 3; k++) add_pulse(detector, slot_frame - 1 + k - delay_of(detector), values[k]);
    endfunction

    // a port B pulse flat over three frames, so that a one-frame shift of port B changes nothing
    function void b_pulse(int detector, int slot_frame, int value);
      int b_frame;
      b_frame = b_frame_for(slot_frame) - delay_of(detector);
      for (int k = -1; k <= 1; k++) add_pulse(detector, b_frame + k, value);
    endfunction

    function int safe_group(int earliest, int offsets[$]);
      int frame;
      bit clash;
      frame = earliest;
      forever begin
        clash = 1'b0;
        foreach (offsets[i]) if (safe_frame(frame + offsets[i]) != frame + offsets[i]) clash = 1'b1;
        if (!clash) return frame;
        frame++;
      end
    endfunction

    function int window_slots();
      int length;
      length = int'(model.regs[REG_WINDOW_LENGTH][6:0]);
      if (length < 1) return 1;
      if (length > 64) return 64;
      return length;
    endfunction

    task drop_pulse();
      ->drop_pulse_start;
      @(drop_pulse_finish);
    endtask

    task spi_transfer(bit write, int address, bit [15:0] data, int edges, output bit [15:0] value,
                                input int reset_at_edge = 0, input int release_at_edge = 0);
      spi_write_request = write;
      spi_address_request = address;
      spi_data_request = data;
      spi_edges_request = edges;
      spi_reset_edge = reset_at_edge;
      spi_release_edge = release_at_edge;
      spi_apply = 1'b0;
      ->spi_start;
      @(spi_finish);
      value = spi_result;
    endtask

    task spi_write(int address, bit [15:0] data);
      if (address == REG_CONTROL && data[CONTROL_PIPE_RESET] && !model.regs[REG_CONTROL][CONTROL_PIPE_RESET])
        truncation_allowed = 1'b1;
      spi_write_request = 1'b1;
      spi_address_request = address;
      spi_data_request = data;
      spi_edges_request = 32;
      spi_reset_edge = 0;
      spi_release_edge = 0;
      spi_apply = 1'b1;
      ->spi_start;
      @(spi_finish);
    endtask

    task spi_read(int address, output bit [15:0] value);
      spi_transfer(1'b0, address, 16'h0, 40, value);
    endtask

    task check_register(int address, string name);
      bit [15:0] earlier;
      bit [15:0] later;
      bit [15:0] value;
      earlier = model.read(address, engine_maybe_busy($realtime), expected.size() == 0);
      spi_read(address, value);
      later = model.read(address, engine_maybe_busy($realtime), expected.size() == 0);
      if (value != earlier && value != later)
        fail($sformatf("%s (%02h) reads %04h, expected %04h", name, address, value, later));
    endtask

    task expect_register(int address, bit [15:0] want, string name);
      bit [15:0] value;
      spi_read(address, value);
      if (value != want) fail($sformatf("%s (%02h) reads %04h, expected %04h", name, address, value, want));
    endtask

    task stage_word(bit [63:0] word);
      for (int s = 0; s < 4; s++)
        if (stage_shadow[s] != word[16 * s +: 16]) begin
          spi_write(REG_COEF_STAGE0 + s, word[16 * s +: 16]);
          stage_shadow[s] = word[16 * s +: 16];
        end
    endtask

    // dense words are written grouped by feature kind, so that equal words share their stage writes
    task load_bank(int bank, int set, bit [5:0] groups = 6'b111111);
      for (int g = 0; g < 6; g++)
        if (groups[g] && loaded_groups[g])
          for (int kind = 0; kind < (dense ? 4 : 1); kind++)
            foreach (used[u])
              if (!dense || feature_kind[used[u]] == kind) begin
                stage_word(coef_word(set, g, used[u]));
                spi_write(REG_COEF_ADDRESS, 16'(256 * bank + 32 * g + used[u]));
              end
    endtask

    task select_features();
      bit [15:0] value;
      for (int n = 0; n < 4; n++) begin
        value = '0;
        for (int m = 0; m < 8; m++) value[2 * m +: 2] = 2'(feature_kind[8 * n + m]);
        if (value != model.regs[REG_FEATURE_SELECT0 + n]) spi_write(REG_FEATURE_SELECT0 + n, value);
      end
    endtask

    task configure_sort();
      spi_write(REG_GATE_SELECT0 + 0, 16'h1701);
      spi_write(REG_GATE_SELECT0 + 1, 16'd1);
      spi_write(REG_GATE_SELECT0 + 2, 16'd32767);
      spi_write(REG_GATE_SELECT0 + 8, 16'h1702);
      spi_write(REG_GATE_SELECT0 + 9, 16'd1);
      spi_write(REG_GATE_SELECT0 + 10, 16'd32767);
      spi_write(REG_GATE_SELECT0 + 16, 16'h1701);
      spi_write(REG_GATE_SELECT0 + 17, 16'h8000);
      spi_write(REG_GATE_SELECT0 + 18, 16'hFFFF);
      spi_write(REG_GATE_SELECT0 + 24, 16'h1718);
      spi_write(REG_MASK_GATES0 + 0, 16'h0201);
      spi_write(REG_MASK_GATES0 + 1, 16'h0051);
      spi_write(REG_MASK_GATES0 + 4, 16'h0003);
      spi_write(REG_MASK_GATES0 + 5, 16'h00A2);
      spi_write(REG_MASK_GATES0 + 8, 16'h0004);
      spi_write(REG_MASK_GATES0 + 9, 16'h000C);
    endtask

    // detectors outside the list keep flat inputs, so their features are 0 whatever their selection and
    // their coefficients, which are not loaded
    task use_detectors(int detectors[$], int kinds[$], int others = 0);
      for (int d = 0; d < DETECTORS; d++) feature_kind[d] = others;
      used = detectors;
      foreach (detectors[i]) feature_kind[detectors[i]] = kinds[i];
    endtask

    // standard set-up: detector 0 triggers, 3 on port A and 16 on port B carry features, 5 is selected as zero
    task configure(int window_length, int drop_delay);
      spi_write(REG_THRESHOLD_LOW, 16'd1500);
      spi_write(REG_TRIGGER_SELECT_A, 16'h0001);
      if (window_length != 16) spi_write(REG_WINDOW_LENGTH, 16'(window_length));
      if (drop_delay != 0) spi_write(REG_DROP_DELAY, 16'(drop_delay));
      spi_write(REG_SCALE_SHIFT, 16'd4);
      select_features();
      for (int d = 0; d < DETECTORS; d++)
        if (delay_plan[d] != 0) spi_write(REG_DELAY0 + d, 16'(delay_plan[d]));
      configure_sort();
      load_bank(1, 0);
      spi_write(REG_COMMAND, 16'h0001);
    endtask

    task standard_detectors();
      use_detectors('{0, 3, 16}, '{0, 1, 0});
      feature_kind[5] = 3;
      for (int d = 0; d < DETECTORS; d++) delay_plan[d] = 0;
      delay_plan[3] = 2;
      delay_plan[5] = 4;
      delay_plan[16] = 1;
    endtask

    task run_on();
      spi_write(REG_CONTROL, 16'h0001);
    endtask

    task wait_frame(int frame);
      while (next_frame[0] <= frame) #20.0;
    endtask

    task wait_ready();
      int frames;
      frames = 0;
      while (!(model.ready(0, model.commits[0] - 1) && model.ready(1, model.commits[1] - 1))) begin
        #10.0;
        frames++;
        if (frames > 16 * 2000) begin
          fail("ports never became ready");
          return;
        end
      end
      #(6.0 * FRAME_NS);
    endtask

    function bit records_due();
      foreach (expected[i]) if (!expected[i].optional) return 1'b1;
      return received.size() > 0 || record_busy;
    endfunction

    // wait until every event has left the pipeline and every due record has been checked
    task drain();
      real limit;
      limit = $realtime + 100000.0;
      while ((decisions.size() > 0 || slot_requests.size() > 0 || model.window_open) && $realtime < limit) #200.0;
      #(150.0 * period);
      while (records_due() && $realtime < limit) #200.0;
      foreach (expected[i]) begin
        if (expected[i].optional || expected[i].generation != reset_generation) lose(expected[i]);
        else fail($sformatf("no record for event %0d", expected[i].id));
      end
      expected.delete();
    endtask

    // counters that depend on optional events are corrected by what was seen
    task check_counters(int list[$]);
      bit [15:0] want;
      bit [15:0] value;
      foreach (list[i]) begin
        want = model.counters[list[i]];
        if (list[i] == CNT_RECORDS) want = want - 16'(optional_lost);
        if (list[i] == CNT_FEATURE_QUEUE_DROPS) want = want + 16'(optional_lost);
        spi_read(REG_COUNTER0 + list[i], value);
        if (list[i] == CNT_COEF_STALLS) begin
          if (value < stall_min || value > stall_max)
            fail($sformatf("COEF_STALLS %0d, expected %0d to %0d", value, stall_min, stall_max));
        end else if (list[i] == CNT_RECORDS) begin
          if (value < want || value > want + 16'(forced_lost))
            fail($sformatf("RECORDS reads %0d, expected %0d to %0d", value, want, want + 16'(forced_lost)));
        end else if (value != want) begin
          fail($sformatf("counter %02h reads %0d, expected %0d", REG_COUNTER0 + list[i], value, want));
        end
      end
    endtask

    task check_idle_status();
      bit [15:0] value;
      bit [15:0] want;
      spi_read(REG_STATUS, value);
      want = model.status(1'b0, 1'b1);
      if (value != want) fail($sformatf("STATUS reads %04h, expected %04h", value, want));
      spi_read(REG_IRQ_STATUS, value);
      if (value != {4'h0, model.irq_status})
        fail($sformatf("IRQ_STATUS reads %04h, expected %04h", value, model.irq_status));
      if (irq_level !== model.irq_line()) fail($sformatf("irq_level is %b, expected %b", irq_level, model.irq_line()));
      want = model.drop_count;
      spi_read(REG_DROP_COUNT, value);
      if (16'(value - want) > 16'(model.drop_count - want))
        fail($sformatf("DROP_COUNT reads %0d, expected %0d to %0d", value, want, model.drop_count));
    endtask

    // the value is taken between sclk edges 16 and 24, about four to six slots into the read
    task check_slot_count();
      bit [15:0] value;
      bit [15:0] low;
      low = 16'(longint'(model.slot_count) + ts_offset);
      spi_read(REG_SLOT_COUNT_LOW, value);
      if (value - low > 16'd8)
        fail($sformatf("SLOT_COUNT_LOW reads %0d, expected %0d to %0d", value, low, low + 16'd8));
    endtask

    task clear_irq();
      spi_write(REG_IRQ_STATUS, 16'h0FFF);
    endtask

    task read_lanes();
      bit [15:0] value;
      spi_read(REG_VERSION, value);
      lanes = int'(value[3:0]);
      if (value[15:8] != 8'h01 || value[7:4] != 4'h0 || !(lanes == 2 || lanes == 3 || lanes == 4)) begin
        fail($sformatf("VERSION reads %04h", value));
        lanes = 4;
      end
      model.mac_lanes = lanes;
      engine_ns = 768.0 / lanes * period;
    endtask

    // the write's 32nd sclk edge lands at `when`; side as in write_note_t
    task spi_write_at(int address, bit [15:0] data, real when, int side = -1);
      if (when - 1264.0 < $realtime) stimulus_error($sformatf("write to %02h planned too late", address));
      wait_until(when - 1264.0);
      write_side = side;
      spi_write(address, data);
    endtask

    task set_drops(int mode, int frames, int phase);
      while (drop_level) #20.0;
      drop_mode = mode;
      drop_period = frames;
      drop_phase = phase;
    endtask

    // isolated events, one per call, each in its own safe frame
    task isolated_events(int kinds[$], int amplitude);
      int frame;
      frame = next_frame[0] + 12;
      foreach (kinds[k]) begin
        frame = safe_frame(frame);
        plan_event(frame, kinds[k], amplitude + 211 * k);
        frame += 30 + window_slots();
      end
      wait_frame(frame);
      drain();
    endtask
  endclass
endpackage
