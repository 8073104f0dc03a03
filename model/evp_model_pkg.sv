package evp_model_pkg;

  localparam int DETECTORS     = 32;
  localparam int ABUNDANCES    = 24;
  localparam int READY_FRAMES  = 512;
  localparam int RING_FRAMES   = 1024;
  localparam int QUEUE_ENTRIES = 16;
  localparam int MAX_WINDOW    = 64;

  // register map
  localparam int REG_ID               = 'h00;
  localparam int REG_VERSION          = 'h01;
  localparam int REG_CONTROL          = 'h02;
  localparam int REG_COMMAND          = 'h03;
  localparam int REG_STATUS           = 'h04;
  localparam int REG_IRQ_STATUS       = 'h05;
  localparam int REG_IRQ_ENABLE       = 'h06;
  localparam int REG_THRESHOLD_LOW    = 'h08;
  localparam int REG_THRESHOLD_HIGH   = 'h09;
  localparam int REG_TRIGGER_SELECT_A = 'h0A;
  localparam int REG_TRIGGER_SELECT_B = 'h0B;
  localparam int REG_WINDOW_LENGTH    = 'h0C;
  localparam int REG_WIDTH_THRESHOLD  = 'h0D;
  localparam int REG_BASELINE_CONTROL = 'h0E;
  localparam int REG_BASELINE_GATE    = 'h0F;
  localparam int REG_DROP_DELAY       = 'h10;
  localparam int REG_SCALE_SHIFT      = 'h11;
  localparam int REG_COEF_ADDRESS     = 'h12;
  localparam int REG_COEF_STAGE0      = 'h14;
  localparam int REG_FEATURE_SELECT0  = 'h18;
  localparam int REG_DELAY0           = 'h20;
  localparam int REG_GATE_SELECT0     = 'h40;
  localparam int REG_MASK_GATES0      = 'h80;
  localparam int REG_COUNTER0         = 'h90;
  localparam int REG_DROP_COUNT       = 'hA0;
  localparam int REG_SLOT_COUNT_LOW   = 'hA1;

  localparam bit [15:0] ID_VALUE = 16'h4576;

  // CONTROL and COMMAND bits
  localparam int CONTROL_RUN        = 0;
  localparam int CONTROL_RX_A_RESET = 1;
  localparam int CONTROL_RX_B_RESET = 2;
  localparam int CONTROL_PIPE_RESET = 3;
  localparam int COMMAND_SWAP_BANK  = 0;
  localparam int COMMAND_CLEAR      = 1;

  // counters, as offsets from REG_COUNTER0
  localparam int CNT_FRAME_ERRORS_A      = 0;
  localparam int CNT_FRAME_ERRORS_B      = 1;
  localparam int CNT_TIMEOUTS_A          = 2;
  localparam int CNT_TIMEOUTS_B          = 3;
  localparam int CNT_OVERFLOWS_A         = 4;
  localparam int CNT_OVERFLOWS_B         = 5;
  localparam int CNT_WINDOWS             = 6;
  localparam int CNT_WINDOWS_DISCARDED   = 7;
  localparam int CNT_FEATURE_QUEUE_DROPS = 8;
  localparam int CNT_COEF_REFUSED        = 9;
  localparam int CNT_DROP_QUEUE_FULL     = 10;
  localparam int CNT_LATE_DECISIONS      = 11;
  localparam int CNT_COINCIDENCE_ABORTS  = 12;
  localparam int CNT_OUTPUT_QUEUE_DROPS  = 13;
  localparam int CNT_RECORDS             = 14;
  localparam int CNT_COEF_STALLS         = 15;

  // interrupt causes
  localparam int IRQ_FRAME_ERROR        = 0;
  localparam int IRQ_TIMEOUT            = 1;
  localparam int IRQ_WINDOW_DISCARDED   = 2;
  localparam int IRQ_FEATURE_QUEUE_DROP = 3;
  localparam int IRQ_COEF_REFUSED       = 4;
  localparam int IRQ_DROP_QUEUE_FULL    = 5;
  localparam int IRQ_LATE_DECISION      = 6;
  localparam int IRQ_COINCIDENCE_ABORT  = 7;
  localparam int IRQ_OUTPUT_QUEUE_DROP  = 8;
  localparam int IRQ_BANK_SWAPPED       = 9;
  localparam int IRQ_FIFO_OVERFLOW      = 10;
  localparam int IRQ_RECORD_WRITTEN     = 11;

  // STATUS bits
  localparam int STATUS_ARMED         = 0;
  localparam int STATUS_READY_A       = 1;
  localparam int STATUS_READY_B       = 2;
  localparam int STATUS_TIMEOUT_A     = 3;
  localparam int STATUS_TIMEOUT_B     = 4;
  localparam int STATUS_WINDOW_OPEN   = 5;
  localparam int STATUS_ACTIVE_BANK   = 6;
  localparam int STATUS_SWAP_PENDING  = 7;
  localparam int STATUS_ENGINE_BUSY   = 8;
  localparam int STATUS_OUTPUT_EMPTY  = 9;

  typedef int feature_set_t[DETECTORS];
  typedef int abundance_set_t[ABUNDANCES];
  typedef bit [63:0] record_t[7];

  function automatic int counter_irq(int counter);
    case (counter)
      CNT_FRAME_ERRORS_A, CNT_FRAME_ERRORS_B: return IRQ_FRAME_ERROR;
      CNT_TIMEOUTS_A, CNT_TIMEOUTS_B:         return IRQ_TIMEOUT;
      CNT_OVERFLOWS_A, CNT_OVERFLOWS_B:       return IRQ_FIFO_OVERFLOW;
      CNT_WINDOWS_DISCARDED:                  return IRQ_WINDOW_DISCARDED;
      CNT_FEATURE_QUEUE_DROPS:                return IRQ_FEATURE_QUEUE_DROP;
      CNT_COEF_REFUSED:                       return IRQ_COEF_REFUSED;
      CNT_DROP_QUEUE_FULL:                    return IRQ_DROP_QUEUE_FULL;
      CNT_LATE_DECISIONS:                     return IRQ_LATE_DECISION;
      CNT_COINCIDENCE_ABORTS:                 return IRQ_COINCIDENCE_ABORT;
      CNT_OUTPUT_QUEUE_DROPS:                 return IRQ_OUTPUT_QUEUE_DROP;
      CNT_RECORDS:                            return IRQ_RECORD_WRITTEN;
      default:                                return -1;
    endcase
  endfunction

  // bits a host write keeps, 0 for read-only and unlisted addresses
  function automatic bit [15:0] register_mask(int address);
    if (address >= REG_DELAY0 && address < REG_DELAY0 + 32) return 16'h01FF;
    if (address >= REG_COEF_STAGE0 && address < REG_COEF_STAGE0 + 4) return 16'hFFFF;
    if (address >= REG_FEATURE_SELECT0 && address < REG_FEATURE_SELECT0 + 4) return 16'hFFFF;
    if (address >= REG_GATE_SELECT0 && address < REG_MASK_GATES0) begin
      case (address % 8)
        0:          return 16'h1F1F;
        1, 2, 3, 4: return 16'hFFFF;
        default:    return 16'h0000;
      endcase
    end
    if (address >= REG_MASK_GATES0 && address < REG_MASK_GATES0 + 16) begin
      case (address % 4)
        0:       return 16'hFFFF;
        1:       return 16'h00FF;
        default: return 16'h0000;
      endcase
    end
    case (address)
      REG_CONTROL:          return 16'h000F;
      REG_IRQ_ENABLE:       return 16'h0FFF;
      REG_THRESHOLD_LOW:    return 16'hFFFF;
      REG_THRESHOLD_HIGH:   return 16'h00FF;
      REG_TRIGGER_SELECT_A: return 16'hFFFF;
      REG_TRIGGER_SELECT_B: return 16'hFFFF;
      REG_WINDOW_LENGTH:    return 16'h007F;
      REG_WIDTH_THRESHOLD:  return 16'hFFFF;
      REG_BASELINE_CONTROL: return 16'h000F;
      REG_BASELINE_GATE:    return 16'hFFFF;
      REG_DROP_DELAY:       return 16'h7FFF;
      REG_SCALE_SHIFT:      return 16'h003F;
      default:              return 16'h0000;
    endcase
  endfunction

  function automatic bit [15:0] register_reset(int address);
    case (address)
      REG_WINDOW_LENGTH:    return 16'h0010;
      REG_BASELINE_CONTROL: return 16'h0004;
      REG_BASELINE_GATE:    return 16'h0100;
      default:              return 16'h0000;
    endcase
  endfunction

  function automatic int saturate16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  // baseline restoration of one sample; returns s
  function automatic int restore_sample(ref int base_fixed, ref bit started, input int x,
                                        input int gate, input int shift);
    int restored;
    int stored;
    if (!started) begin
      base_fixed = x << 8;
      started = 1'b1;
      restored = 0;
    end else begin
      restored = x - (base_fixed >>> 8);
      if (restored < gate) base_fixed = base_fixed + (((x << 8) - base_fixed) >>> shift);
    end
    stored = restored + 1024;
    if (stored < 0) stored = 0;
    if (stored > 65535) stored = 65535;
    return stored - 1024;
  endfunction

  class evp_event;
    int id;
    bit [31:0] timestamp;
    int length;
    int slots;
    // per-slot samples kept for port B alternatives
    int nominal[MAX_WINDOW][DETECTORS];
    int alternate[MAX_WINDOW][DETECTORS];
    bit differs[MAX_WINDOW];
    feature_set_t features[$];
    bit trigger_ambiguous;

    function new(int id_value);
      id = id_value;
      slots = 0;
      trigger_ambiguous = 1'b0;
    endfunction

    function void add_slot(input int values[DETECTORS], input int others[DETECTORS], input bit alternative);
      for (int d = 0; d < DETECTORS; d++) begin
        nominal[slots][d] = values[d];
        alternate[slots][d] = others[d];
      end
      differs[slots] = alternative;
      slots++;
    endfunction

    function void measure(input bit [15:0] regs[256], input int choose_slot, output feature_set_t result);
      int value;
      int height;
      int area;
      int width;
      int threshold;
      threshold = int'(signed'(regs[REG_WIDTH_THRESHOLD]));
      for (int d = 0; d < DETECTORS; d++) begin
        height = -131072;
        area = 0;
        width = 0;
        for (int k = 0; k < slots; k++) begin
          value = (k == choose_slot) ? alternate[k][d] : nominal[k][d];
          if (value > height) height = value;
          area += value;
          if (value > threshold) width++;
        end
        case ((regs[REG_FEATURE_SELECT0 + d / 8] >> (2 * (d % 8))) & 3)
          0:       result[d] = area;
          1:       result[d] = height;
          2:       result[d] = width;
          default: result[d] = 0;
        endcase
      end
    endfunction

    // nominal features first, then one set per slot whose port B frame was uncertain
    function void close(input bit [15:0] regs[256]);
      feature_set_t set;
      measure(regs, -1, set);
      features.push_back(set);
      for (int k = 0; k < slots; k++)
        if (differs[k]) begin
          measure(regs, k, set);
          features.push_back(set);
        end
    endfunction
  endclass

  class evp_decision;
    bit [7:0] gates;
    bit [7:0] result;
    bit [7:0] code;
    bit sorted;
    abundance_set_t abundance;
  endclass

  class evp_model;
    int mac_lanes;
    bit [15:0] regs[256];
    bit [63:0] coef[512];
    bit [15:0] counters[16];
    bit [11:0] irq_status;
    int active_bank;
    bit swap_pending;
    bit [15:0] drop_count;
    bit [31:0] slot_count;
    bit [15:0] sequence_number;

    // receive side, per port
    int base_fixed[DETECTORS];
    bit base_started[DETECTORS];
    int ring[2][RING_FRAMES][16];
    int commits[2];
    int ready_base[2];
    bit port_held[2];
    bit port_timeout[2];
    bit pipe_held;

    // trigger and window
    bit window_open;
    int window_left;
    int since_close;
    int next_id;
    evp_event current;
    string warning;

    // drop queue
    int queue_target[$];
    int queue_code[$];
    bit poisoned[int];

    function new(int lanes);
      mac_lanes = lanes;
      for (int w = 0; w < 512; w++) coef[w] = 64'h0;
      reset();
    endfunction

    function void reset();
      for (int a = 0; a < 256; a++) regs[a] = register_reset(a);
      for (int c = 0; c < 16; c++) counters[c] = 16'h0;
      irq_status = '0;
      active_bank = 0;
      swap_pending = 1'b0;
      drop_count = 16'h0;
      slot_count = 32'h0;
      pipe_held = 1'b0;
      for (int p = 0; p < 2; p++) begin
        port_held[p] = 1'b0;
        port_timeout[p] = 1'b0;
        restart_port(p);
      end
      reset_pipe();
      next_id = 0;
    endfunction

    function void restart_port(int port);
      commits[port] = 0;
      ready_base[port] = 0;
      for (int d = 0; d < 16; d++) base_started[16 * port + d] = 1'b0;
    endfunction

    function void reset_pipe();
      window_open = 1'b0;
      window_left = 0;
      since_close = 1000;
      current = null;
      sequence_number = 16'h0;
      queue_target.delete();
      queue_code.delete();
      poisoned.delete();
    endfunction

    function void count(int counter);
      int cause;
      if (counters[counter] != 16'hFFFF) counters[counter]++;
      cause = counter_irq(counter);
      if (cause >= 0) irq_status[cause] = 1'b1;
    endfunction

    function bit irq_line();
      return |(irq_status & regs[REG_IRQ_ENABLE][11:0]);
    endfunction

    // host write, apart from COEF_ADDRESS and swap_bank, which the bench times
    function void write(int address, bit [15:0] data);
      if (address == REG_IRQ_STATUS) begin
        irq_status &= ~data[11:0];
        return;
      end
      if (address == REG_COMMAND) begin
        if (data[COMMAND_CLEAR])
          for (int c = 0; c < 16; c++) counters[c] = 16'h0;
        return;
      end
      if (address >= REG_COEF_STAGE0 && address < REG_COEF_STAGE0 + 4) begin
        regs[address] = data;
        return;
      end
      regs[address] = data & register_mask(address);
    endfunction

    // bank of a coefficient word address, -1 outside both banks
    function int coef_bank(int address);
      if (address < 192) return 0;
      if (address >= 256 && address < 448) return 1;
      return -1;
    endfunction

    function bit coef_commit(int address);
      int bank;
      bank = coef_bank(address);
      if (bank < 0 || bank == active_bank || swap_pending) begin
        count(CNT_COEF_REFUSED);
        return 1'b0;
      end
      coef[address] = {regs[REG_COEF_STAGE0 + 3], regs[REG_COEF_STAGE0 + 2], regs[REG_COEF_STAGE0 + 1],
                       regs[REG_COEF_STAGE0]};
      return 1'b1;
    endfunction

    function void swap_bank();
      active_bank = 1 - active_bank;
      swap_pending = 1'b0;
      irq_status[IRQ_BANK_SWAPPED] = 1'b1;
    endfunction

    function bit [15:0] status(bit engine_busy, bit output_empty);
      bit [15:0] value;
      value = '0;
      value[STATUS_ARMED] = armed(ready(0, commits[0] - 1), ready(1, commits[1] - 1));
      value[STATUS_READY_A] = ready(0, commits[0] - 1);
      value[STATUS_READY_B] = ready(1, commits[1] - 1);
      value[STATUS_TIMEOUT_A] = port_timeout[0];
      value[STATUS_TIMEOUT_B] = port_timeout[1];
      value[STATUS_WINDOW_OPEN] = window_open;
      value[STATUS_ACTIVE_BANK] = active_bank[0];
      value[STATUS_SWAP_PENDING] = swap_pending;
      value[STATUS_ENGINE_BUSY] = engine_busy;
      value[STATUS_OUTPUT_EMPTY] = output_empty;
      return value;
    endfunction

    // receive side
    function void hold_port(int port, bit held);
      if (held && !port_held[port]) begin
        discard_window();
        restart_port(port);
      end
      port_held[port] = held;
    endfunction

    function void enter_timeout(int port);
      if (port_timeout[port]) return;
      port_timeout[port] = 1'b1;
      count(port == 0 ? CNT_TIMEOUTS_A : CNT_TIMEOUTS_B);
      discard_window();
      ready_base[port] = commits[port];
    endfunction

    function void leave_timeout(int port);
      port_timeout[port] = 1'b0;
    endfunction

    function void hold_pipe(bit held);
      if (held) reset_pipe();
      pipe_held = held;
    endfunction

    function void discard_window();
      if (!window_open) return;
      window_open = 1'b0;
      current = null;
      since_close = 0;
      count(CNT_WINDOWS_DISCARDED);
    endfunction

    function void frame_error(int port);
      count(port == 0 ? CNT_FRAME_ERRORS_A : CNT_FRAME_ERRORS_B);
    endfunction

    // a complete frame of 16 samples reaches the delay line; returns its index since the port's reset
    function int commit(int port, input int samples[16]);
      int index;
      int d;
      index = commits[port];
      for (int k = 0; k < 16; k++) begin
        d = 16 * port + k;
        ring[port][index % RING_FRAMES][k] =
          restore_sample(base_fixed[d], base_started[d], samples[k], int'(regs[REG_BASELINE_GATE]),
                         int'(regs[REG_BASELINE_CONTROL][3:0]));
      end
      commits[port]++;
      return index;
    endfunction

    // samples of a frame cut short by the next strobe are not stored, but have updated their baselines
    function void discard(int port, input int samples[16], input int count);
      int d;
      for (int k = 0; k < count; k++) begin
        d = 16 * port + k;
        void'(restore_sample(base_fixed[d], base_started[d], samples[k], int'(regs[REG_BASELINE_GATE]),
                             int'(regs[REG_BASELINE_CONTROL][3:0])));
      end
    endfunction

    function bit ready(int port, int newest);
      return (newest + 1 - ready_base[port]) >= READY_FRAMES;
    endfunction

    function bit armed(bit ready_a, bit ready_b);
      return regs[REG_CONTROL][CONTROL_RUN] && !regs[REG_CONTROL][CONTROL_PIPE_RESET] && !pipe_held &&
             ready_a && ready_b && !port_timeout[0] && !port_timeout[1] &&
             !port_held[0] && !port_held[1] && !window_open && since_close >= 3;
    endfunction

    function int delayed(int port, int newest, int detector);
      int frame;
      frame = newest - int'(regs[REG_DELAY0 + detector][8:0]);
      if (frame < 0) return 0;
      return ring[port][frame % RING_FRAMES][detector % 16];
    endfunction

    // one frame slot, started by port A's commit newest_a; newest_b is port B's newest commit index
    // and alternate_b the other one it may be, or -1
    function evp_event slot(int newest_a, int newest_b, int alternate_b);
      int values[DETECTORS];
      int others[DETECTORS];
      bit differ;
      longint sum;
      longint sum_other;
      longint threshold;
      int length;
      evp_event closed;

      closed = null;
      slot_count++;
      differ = 1'b0;
      for (int d = 0; d < DETECTORS; d++) begin
        if (d < 16) values[d] = delayed(0, newest_a, d);
        else values[d] = delayed(1, newest_b, d);
        others[d] = values[d];
        if (d >= 16 && alternate_b >= 0) begin
          others[d] = delayed(1, alternate_b, d);
          if (others[d] != values[d]) differ = 1'b1;
        end
      end

      if (window_open) begin
        current.add_slot(values, others, differ);
        window_left--;
      end else begin
        if (since_close < 1000) since_close++;
        sum = 0;
        sum_other = 0;
        for (int d = 0; d < DETECTORS; d++) begin
          if ((d < 16 && regs[REG_TRIGGER_SELECT_A][d]) || (d >= 16 && regs[REG_TRIGGER_SELECT_B][d - 16])) begin
            sum += values[d];
            sum_other += others[d];
          end
        end
        threshold = longint'(signed'({regs[REG_THRESHOLD_HIGH][7:0], regs[REG_THRESHOLD_LOW]}));
        if (armed(ready(0, newest_a), ready(1, newest_b)) && (sum > threshold || sum_other > threshold)) begin
          current = new(next_id++);
          current.trigger_ambiguous = (sum > threshold) != (sum_other > threshold) ||
                                      (alternate_b >= 0 && ready(1, newest_b) != ready(1, alternate_b));
          current.timestamp = slot_count;
          length = int'(regs[REG_WINDOW_LENGTH][6:0]);
          if (length < 1) length = 1;
          if (length > MAX_WINDOW) length = MAX_WINDOW;
          current.length = length;
          current.add_slot(values, others, differ);
          window_open = 1'b1;
          window_left = length - 1;
          count(CNT_WINDOWS);
        end
      end

      if (window_open && window_left == 0) begin
        current.close(regs);
        closed = current;
        current = null;
        window_open = 1'b0;
        since_close = 0;
      end
      return closed;
    endfunction

    // unmixing and sort of one feature set with one bank
    function void classify(input feature_set_t features, input int bank, output evp_decision decision);
      longint sum;
      int shift;
      int x_select;
      int y_select;
      int x_value;
      int y_value;
      bit [15:0] word;
      bit [7:0] required;
      bit [7:0] excluded;

      decision = new;
      shift = int'(regs[REG_SCALE_SHIFT][5:0]);
      if (shift > 47) shift = 47;
      for (int i = 0; i < ABUNDANCES; i++) begin
        sum = 0;
        for (int j = 0; j < DETECTORS; j++) begin
          word = coef[256 * bank + 32 * (i / 4) + j][16 * (i % 4) +: 16];
          sum += longint'(signed'(word)) * longint'(features[j]);
        end
        decision.abundance[i] = saturate16(sum >>> shift);
      end

      decision.gates = '0;
      for (int g = 0; g < 8; g++) begin
        x_select = int'(regs[REG_GATE_SELECT0 + 8 * g][4:0]);
        y_select = int'(regs[REG_GATE_SELECT0 + 8 * g][12:8]);
        if (x_select < ABUNDANCES && y_select < ABUNDANCES) begin
          x_value = decision.abundance[x_select];
          y_value = decision.abundance[y_select];
          decision.gates[g] = x_value >= int'(signed'(regs[REG_GATE_SELECT0 + 8 * g + 1])) &&
                              x_value <= int'(signed'(regs[REG_GATE_SELECT0 + 8 * g + 2])) &&
                              y_value >= int'(signed'(regs[REG_GATE_SELECT0 + 8 * g + 3])) &&
                              y_value <= int'(signed'(regs[REG_GATE_SELECT0 + 8 * g + 4]));
        end
      end

      decision.result = '0;
      decision.code = '0;
      decision.sorted = 1'b0;
      for (int k = 3; k >= 0; k--) begin
        required = regs[REG_MASK_GATES0 + 4 * k][7:0];
        excluded = regs[REG_MASK_GATES0 + 4 * k][15:8];
        if (regs[REG_MASK_GATES0 + 4 * k + 1][7:0] != 0 && (decision.gates & required) == required &&
            (decision.gates & excluded) == 0) begin
          decision.sorted = 1'b1;
          decision.code = regs[REG_MASK_GATES0 + 4 * k + 1][7:0];
          decision.result[1:0] = 2'(k);
          decision.result[2] = 1'b1;
        end
      end
    endfunction

    function bit [15:0] target(bit [15:0] drop_number);
      return drop_number + regs[REG_DROP_DELAY][14:0];
    endfunction

    function bit is_late(bit [15:0] target_drop);
      bit [15:0] distance;
      distance = target_drop - drop_count;
      return signed'(distance) <= 0;
    endfunction

    // sort decision against the current drop count; the decision's result gets the late and refused bits
    function void decide(evp_decision decision, bit [15:0] drop_number);
      bit [15:0] target_drop;
      target_drop = target(drop_number);
      if (is_late(target_drop)) begin
        decision.result[3] = 1'b1;
        count(CNT_LATE_DECISIONS);
      end else if (decision.sorted && queue_target.size() < QUEUE_ENTRIES) begin
        queue_target.push_back(int'(target_drop));
        queue_code.push_back(int'(decision.code));
      end else begin
        if (decision.sorted) begin
          decision.result[4] = 1'b1;
          count(CNT_DROP_QUEUE_FULL);
        end
        poisoned[int'(target_drop)] = 1'b1;
      end
      sequence_number++;
      count(CNT_RECORDS);
    endfunction

    function void build_record(evp_decision decision, bit [31:0] timestamp, bit [15:0] number, output record_t words);
      words[0] = {timestamp, decision.gates, decision.result, number};
      for (int w = 1; w < 7; w++)
        for (int i = 0; i < 4; i++)
          words[w][63 - 16 * i -: 16] = 16'(decision.abundance[4 * (w - 1) + i]);
    endfunction

    // drop edge: the count moves on and the drop it reaches is resolved; returns its charge code
    function bit [7:0] drop_edge();
      int present;
      int code;
      bit mixed;
      drop_count++;
      present = 0;
      code = 0;
      mixed = 1'b0;
      for (int e = queue_target.size() - 1; e >= 0; e--) begin
        if (queue_target[e] == int'(drop_count)) begin
          if (present > 0 && queue_code[e] != code) mixed = 1'b1;
          code = queue_code[e];
          present++;
          queue_target.delete(e);
          queue_code.delete(e);
        end
      end
      if (present > 0 && (mixed || poisoned.exists(int'(drop_count)))) begin
        count(CNT_COINCIDENCE_ABORTS);
        code = 0;
      end
      poisoned.delete(int'(drop_count));
      return 8'(code);
    endfunction

    function int queue_entries();
      return queue_target.size();
    endfunction

    function bit [15:0] read(int address, bit engine_busy, bit output_empty);
      if (address == REG_ID) return ID_VALUE;
      if (address == REG_VERSION) return 16'h0100 + 16'(mac_lanes);
      if (address == REG_STATUS) return status(engine_busy, output_empty);
      if (address == REG_IRQ_STATUS) return {4'h0, irq_status};
      if (address >= REG_COUNTER0 && address < REG_COUNTER0 + 16) return counters[address - REG_COUNTER0];
      if (address == REG_DROP_COUNT) return drop_count;
      if (address == REG_SLOT_COUNT_LOW) return slot_count[15:0];
      return regs[address] & register_mask(address);
    endfunction
  endclass

endpackage
