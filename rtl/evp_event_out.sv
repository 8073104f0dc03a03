module evp_event_out (
  input  logic         clk,
  input  logic         clk_half,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pipe_reset,
  input  logic         record_valid,
  input  logic [63:0]  record_header,
  input  logic [383:0] record_abundances,
  output logic         eo_valid,
  output logic [7:0]   eo_data,
  output logic         output_queue_drop,
  output logic         record_written,
  output logic         output_queue_empty
);

  // queue bookkeeping
  logic [8:0] reserved_words;
  logic [8:0] written_words;
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic       writing;
  logic [2:0] write_index;
  logic       accept, read_request, write_request;
  logic [2:0] current_index;
  logic       read_pending, buffer_full, load_word, sending;

  assign accept        = record_valid & ~writing & (reserved_words <= 9'd249);
  assign read_request  = ~buffer_full & ~read_pending & (written_words != 9'd0);
  assign write_request = (accept | writing) & ~read_request;
  assign current_index = writing ? write_index : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_words    <= '0;
      written_words     <= '0;
      write_pointer     <= '0;
      read_pointer      <= '0;
      writing           <= 1'b0;
      write_index       <= '0;
      read_pending      <= 1'b0;
      buffer_full       <= 1'b0;
      output_queue_drop <= 1'b0;
      record_written    <= 1'b0;
    end else if (pipe_reset) begin
      reserved_words    <= '0;
      written_words     <= '0;
      write_pointer     <= '0;
      read_pointer      <= '0;
      writing           <= 1'b0;
      write_index       <= '0;
      read_pending      <= 1'b0;
      buffer_full       <= 1'b0;
      output_queue_drop <= 1'b0;
      record_written    <= 1'b0;
    end else begin
      reserved_words <= reserved_words + (accept ? 9'd7 : 9'd0) - 9'(read_request);
      written_words  <= written_words + 9'(write_request) - 9'(read_request);
      if (write_request) write_pointer <= write_pointer + 8'd1;
      if (read_request)  read_pointer <= read_pointer + 8'd1;

      if (write_request) begin
        writing     <= current_index != 3'd6;
        write_index <= current_index + 3'd1;
      end else if (accept) begin
        writing     <= 1'b1;
        write_index <= '0;
      end

      read_pending <= read_request;
      if (read_pending)   buffer_full <= 1'b1;
      else if (load_word) buffer_full <= 1'b0;

      output_queue_drop <= record_valid & ~accept;
      record_written    <= write_request & (current_index == 3'd6);
    end
  end

  // record word to write
  logic [63:0] write_word;

  always_comb begin
    write_word = record_header;
    for (int word = 1; word < 7; word++) begin
      if (current_index == 3'(word)) begin
        for (int lane = 0; lane < 4; lane++)
          write_word[63 - 16*lane -: 16] = record_abundances[16*(4*(word - 1) + lane) +: 16];
      end
    end
  end

  // output queue
  logic [63:0] read_data;
  logic [63:0] read_q;
  logic        read_clk;

  evp_sram_sp_256x64 u_queue_ram (
    .clk        (clk),
    .enable     (read_request | write_request),
    .write      (write_request),
    .address    (write_request ? write_pointer : read_pointer),
    .write_data (write_word),
    .read_data  (read_data)
  );

  evp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .clk_gated   (read_clk)
  );

  always_ff @(posedge read_clk) read_q <= read_data;

  // serializer state changes only on core edges between clk_half edges, because a clk_half
  // register sees a core register after a shared edge in zero-delay simulation and before it
  // in silicon. step marks a core cycle that ends between clk_half edges.
  logic half_toggle, half_toggle_seen, step;

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) half_toggle <= 1'b0;
    else        half_toggle <= ~half_toggle;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) half_toggle_seen <= 1'b0;
    else        half_toggle_seen <= half_toggle;
  end

  assign step = half_toggle != half_toggle_seen;

  // byte serializer
  logic [63:0] out_word;
  logic [2:0]  byte_index;
  logic [2:0]  word_index;

  assign load_word = step & (sending ? ((&byte_index) & (word_index != 3'd6)) : buffer_full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending    <= 1'b0;
      byte_index <= '0;
      word_index <= '0;
    end else if (pipe_reset) begin
      sending    <= 1'b0;
      byte_index <= '0;
      word_index <= '0;
    end else if (step) begin
      if (!sending) begin
        if (buffer_full) begin
          sending    <= 1'b1;
          byte_index <= '0;
          word_index <= '0;
        end
      end else begin
        byte_index <= byte_index + 3'd1;
        if (&byte_index) begin
          if (word_index == 3'd6) sending <= 1'b0;
          else                    word_index <= word_index + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_word)            out_word <= read_q;
    else if (step && sending) out_word <= {out_word[55:0], 8'd0};
  end

  // port registers
  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      eo_valid <= 1'b0;
      eo_data  <= '0;
    end else begin
      eo_valid <= sending & ~pipe_reset;
      eo_data  <= (sending & ~pipe_reset) ? out_word[63:56] : 8'd0;
    end
  end

  assign output_queue_empty = (reserved_words == 9'd0) & ~buffer_full & ~sending;

endmodule
