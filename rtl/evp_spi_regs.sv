module evp_spi_regs #(
  parameter int MAC_LANES = 4
) (
  input  logic         clk,
  input  logic         clk_half,
  input  logic         rst_n,
  input  logic         pad_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  // spi and interrupt pins
  input  logic         clk_spi,
  input  logic         spi_cs_n,
  input  logic         spi_mosi,
  output logic         spi_miso,
  output logic         irq,

  // control
  output logic         run,
  output logic         rx_a_reset,
  output logic         rx_b_reset,
  output logic         pipe_reset,

  // front end settings
  output logic [23:0]  threshold,
  output logic [15:0]  trigger_select_a,
  output logic [15:0]  trigger_select_b,
  output logic [6:0]   window_length,
  output logic [15:0]  width_threshold,
  output logic [3:0]   baseline_shift,
  output logic [15:0]  baseline_gate,
  output logic [63:0]  feature_select,
  output logic [287:0] delays,

  // unmixing settings
  output logic         coef_commit,
  output logic [8:0]   coef_address,
  output logic [63:0]  coef_data,
  output logic         swap_request,
  output logic [5:0]   scale_shift,

  // sort settings
  output logic [127:0] gate_select,
  output logic [127:0] gate_x_min,
  output logic [127:0] gate_x_max,
  output logic [127:0] gate_y_min,
  output logic [127:0] gate_y_max,
  output logic [63:0]  mask_gates,
  output logic [31:0]  mask_code,
  output logic [14:0]  drop_delay,

  // front end status and events
  input  logic         armed,
  input  logic         ready_a,
  input  logic         ready_b,
  input  logic         timeout_a,
  input  logic         timeout_b,
  input  logic         window_open,
  // only the low half is readable
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  slot_count,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         frame_error_a,
  input  logic         frame_error_b,
  input  logic         timeout_event_a,
  input  logic         timeout_event_b,
  input  logic         overflow_a,
  input  logic         overflow_b,
  input  logic         window_opened,
  input  logic         window_discarded,
  input  logic         feature_queue_drop,

  // unmixing status and events
  input  logic         coef_refused,
  input  logic         coef_stall,
  input  logic         bank_swapped,
  input  logic         active_bank,
  input  logic         swap_pending,
  input  logic         engine_busy,

  // sort status and events
  input  logic [15:0]  drop_count,
  input  logic         late_decision,
  input  logic         drop_queue_full,
  input  logic         coincidence_abort,

  // event output status and events
  input  logic         output_queue_drop,
  input  logic         record_written,
  input  logic         output_queue_empty
);

  localparam logic [15:0] ChipId  = 16'h4576;
  localparam logic [15:0] Version = 16'h0100 + 16'(MAC_LANES);

  // readable bits of the read-write registers, zero elsewhere
  function automatic logic [15:0] field_mask(int address);
    if (address >= 'h20 && address <= 'h3F) return 16'h01FF;
    if (address >= 'h40 && address <= 'h7F) begin
      case (address % 8)
        0:          return 16'h1F1F;
        1, 2, 3, 4: return 16'hFFFF;
        default:    return 16'h0000;
      endcase
    end
    if (address >= 'h80 && address <= 'h8F) begin
      case (address % 4)
        0:       return 16'hFFFF;
        1:       return 16'h00FF;
        default: return 16'h0000;
      endcase
    end
    case (address)
      'h02:                     return 16'h000F;
      'h06:                     return 16'h0FFF;
      'h08, 'h0A, 'h0B, 'h0D:   return 16'hFFFF;
      'h09:                     return 16'h00FF;
      'h0C:                     return 16'h007F;
      'h0E:                     return 16'h000F;
      'h0F:                     return 16'hFFFF;
      'h10:                     return 16'h7FFF;
      'h11:                     return 16'h003F;
      'h14, 'h15, 'h16, 'h17:   return 16'hFFFF;
      'h18, 'h19, 'h1A, 'h1B:   return 16'hFFFF;
      default:                  return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] field_reset(int address);
    case (address)
      'h0C:    return 16'h0010;
      'h0E:    return 16'h0004;
      'h0F:    return 16'h0100;
      default: return 16'h0000;
    endcase
  endfunction

  // every clock gate here also opens while rst_n is low, so that the reset values are loaded
  // through a clock edge when a simulation starts with rst_n already low and sees no falling edge
  logic in_reset;

  assign in_reset = ~rst_n;

  // spi side reset
  // the slave stays in reset after rst_n until the core has seen spi_cs_n high, so a transfer that
  // began during reset is ignored up to the next rise of spi_cs_n
  logic cs_high_sync;
  logic spi_enable;
  logic spi_reset_n;

  evp_sync2 u_cs_sync (
    .clk      (clk),
    .rst_n    (pad_rst_n),
    .async_in (spi_cs_n),
    .sync_out (cs_high_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)            spi_enable <= 1'b0;
    else if (cs_high_sync) spi_enable <= 1'b1;
  end

  // in test mode the pad reset alone drives this net so that scan controls it
  assign spi_reset_n = test_mode ? pad_rst_n : (rst_n & spi_enable & ~spi_cs_n);

  // spi slave
  logic        request_toggle;
  logic        request_write;
  logic [7:0]  request_address;
  logic [15:0] request_data;
  logic        answer_toggle;
  logic [15:0] answer_data;

  evp_spi_slave u_slave (
    .clk_spi         (clk_spi),
    .spi_reset_n     (spi_reset_n),
    .rst_n           (rst_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .answer_toggle   (answer_toggle),
    .answer_data     (answer_data)
  );

  // request handshake
  logic        request_sync;
  logic        request_seen;
  logic        request_new;
  logic        clk_access;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [15:0] access_data;
  logic        write_enable;
  logic        read_enable;

  evp_sync2 u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  assign request_new = request_sync ^ request_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      request_seen <= request_sync;
      access_valid <= request_new;
    end
  end

  evp_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (request_new | in_reset),
    .test_enable (scan_en),
    .clk_gated   (clk_access)
  );

  always_ff @(posedge clk_access or negedge rst_n) begin
    if (!rst_n) begin
      access_write   <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
    end else begin
      access_write   <= request_write;
      access_address <= request_address;
      access_data    <= request_data;
    end
  end

  assign write_enable = access_valid & access_write;
  assign read_enable  = access_valid & ~access_write;

  // read-write registers
  logic [255:0][15:0] register_value;

  for (genvar address = 0; address < 256; address++) begin : gen_register
    localparam logic [15:0] Mask = field_mask(address);

    if (Mask != 16'h0000) begin : gen_stored
      logic        clk_register;
      logic [15:0] value;

      evp_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      ((write_enable && access_address == 8'(address)) || in_reset),
        .test_enable (scan_en),
        .clk_gated   (clk_register)
      );

      always_ff @(posedge clk_register or negedge rst_n) begin
        if (!rst_n) value <= field_reset(address);
        else        value <= access_data & Mask;
      end

      assign register_value[address] = value;
    end else begin : gen_empty
      assign register_value[address] = '0;
    end
  end

  // settings out
  assign run        = register_value['h02][0];
  assign rx_a_reset = register_value['h02][1];
  assign rx_b_reset = register_value['h02][2];
  assign pipe_reset = register_value['h02][3];

  assign threshold        = {register_value['h09][7:0], register_value['h08]};
  assign trigger_select_a = register_value['h0A];
  assign trigger_select_b = register_value['h0B];
  assign window_length    = register_value['h0C][6:0];
  assign width_threshold  = register_value['h0D];
  assign baseline_shift   = register_value['h0E][3:0];
  assign baseline_gate    = register_value['h0F];
  assign drop_delay       = register_value['h10][14:0];
  assign scale_shift      = register_value['h11][5:0];

  for (genvar index = 0; index < 4; index++) begin : gen_stage
    assign coef_data[16*index +: 16]      = register_value['h14 + index];
    assign feature_select[16*index +: 16] = register_value['h18 + index];
    assign mask_gates[16*index +: 16]     = register_value['h80 + 4*index];
    assign mask_code[8*index +: 8]        = register_value['h81 + 4*index][7:0];
  end

  for (genvar detector = 0; detector < 32; detector++) begin : gen_delay
    assign delays[9*detector +: 9] = register_value['h20 + detector][8:0];
  end

  for (genvar gate = 0; gate < 8; gate++) begin : gen_gate
    assign gate_select[16*gate +: 16] = register_value['h40 + 8*gate];
    assign gate_x_min[16*gate +: 16]  = register_value['h41 + 8*gate];
    assign gate_x_max[16*gate +: 16]  = register_value['h42 + 8*gate];
    assign gate_y_min[16*gate +: 16]  = register_value['h43 + 8*gate];
    assign gate_y_max[16*gate +: 16]  = register_value['h44 + 8*gate];
  end

  // commands
  logic clear_counters;
  logic clk_coef;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_request   <= 1'b0;
      clear_counters <= 1'b0;
      coef_commit    <= 1'b0;
    end else begin
      swap_request   <= write_enable && access_address == 8'h03 && access_data[0];
      clear_counters <= write_enable && access_address == 8'h03 && access_data[1];
      coef_commit    <= write_enable && access_address == 8'h12;
    end
  end

  evp_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      ((write_enable && access_address == 8'h12) || in_reset),
    .test_enable (scan_en),
    .clk_gated   (clk_coef)
  );

  always_ff @(posedge clk_coef or negedge rst_n) begin
    if (!rst_n) coef_address <= '0;
    else        coef_address <= access_data[8:0];
  end

  // event pulses
  logic [15:0] counted;
  logic        bank_swapped_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted        <= '0;
      bank_swapped_q <= 1'b0;
    end else begin
      counted <= {coef_stall, record_written, output_queue_drop, coincidence_abort,
                  late_decision, drop_queue_full, coef_refused, feature_queue_drop,
                  window_discarded, window_opened, overflow_b, overflow_a,
                  timeout_event_b, timeout_event_a, frame_error_b, frame_error_a};
      bank_swapped_q <= bank_swapped;
    end
  end

  // counters 0x90 to 0x9f
  logic [15:0][15:0] counter_value;

  for (genvar index = 0; index < 16; index++) begin : gen_counter
    evp_counter u_counter (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .clear     (clear_counters),
      .increment (counted[index]),
      .count     (counter_value[index])
    );
  end

  // interrupt
  logic [11:0] irq_set;
  logic [11:0] irq_clear;
  logic [11:0] irq_status;
  logic        clk_irq;

  assign irq_set = {counted[14], counted[4] | counted[5], bank_swapped_q, counted[13],
                    counted[12], counted[11], counted[10], counted[9],
                    counted[8], counted[7], counted[2] | counted[3], counted[0] | counted[1]};

  assign irq_clear = (write_enable && access_address == 8'h05) ? access_data[11:0] : '0;

  evp_clock_gate u_irq_gate (
    .clk         (clk),
    .enable      ((|irq_set) | (|irq_clear) | in_reset),
    .test_enable (scan_en),
    .clk_gated   (clk_irq)
  );

  // a cause that arrives with its own clear stays set
  always_ff @(posedge clk_irq or negedge rst_n) begin
    if (!rst_n) irq_status <= '0;
    else        irq_status <= (irq_status & ~irq_clear) | irq_set;
  end

  // irq leaves on clk_half, because its pad and load take about 4.9 ns at the slow corner and,
  // after the clock tree, left no room within one core period
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) irq <= 1'b0;
    else        irq <= |(irq_status & register_value['h06][11:0]);
  end

  // read mux
  // The read is taken in two register stages, first within each group of 16
  // addresses and then across groups, because a single 256-way mux on the
  // access address missed the core period after placement.
  logic [15:0]       status;
  logic [10:0][15:0] group_value;
  logic              answer_load;
  logic              answer_valid;
  logic              clk_group;
  logic              clk_answer;

  assign status = {6'd0, output_queue_empty, engine_busy, swap_pending, active_bank,
                   window_open, timeout_b, timeout_a, ready_b, ready_a, armed};

  function automatic logic [15:0] value_at(input logic [7:0] address);
    case (address) inside
      8'h00:          value_at = ChipId;
      8'h01:          value_at = Version;
      8'h04:          value_at = status;
      8'h05:          value_at = {4'd0, irq_status};
      [8'h90:8'h9F]:  value_at = counter_value[address[3:0]];
      8'hA0:          value_at = drop_count;
      8'hA1:          value_at = slot_count[15:0];
      default:        value_at = register_value[address];
    endcase
  endfunction

  evp_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (read_enable | in_reset),
    .test_enable (scan_en),
    .clk_gated   (clk_group)
  );

  for (genvar group = 0; group < 11; group++) begin : gen_read_group
    always_ff @(posedge clk_group or negedge rst_n) begin
      if (!rst_n) group_value[group] <= '0;
      else        group_value[group] <= value_at({4'(group), access_address[3:0]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_load  <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      answer_load  <= read_enable;
      answer_valid <= access_valid;
    end
  end

  evp_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_load | in_reset),
    .test_enable (scan_en),
    .clk_gated   (clk_answer)
  );

  always_ff @(posedge clk_answer or negedge rst_n) begin
    if (!rst_n)                         answer_data <= '0;
    else if (access_address[7:4] < 4'd11) answer_data <= group_value[access_address[7:4]];
    else                                answer_data <= '0;
  end

  // every request is answered, writes included, so the toggles stay paired
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)            answer_toggle <= 1'b0;
    else if (answer_valid) answer_toggle <= ~answer_toggle;
  end

endmodule
