module evp_adc_rx (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic        adc_frame,
  input  logic [15:0] adc_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_reset,
  output logic        sample_valid,
  output logic [3:0]  sample_index,
  output logic [15:0] sample_data,
  output logic        frame_error,
  output logic        timeout,
  output logic        timeout_event,
  output logic        overflow
);

  logic [16:0] fifo_word [8];
  logic [3:0]  write_binary;
  logic [3:0]  write_gray;
  logic [3:0]  write_next;
  logic [3:0]  read_gray_sync;
  logic        fifo_full;
  logic        overflow_toggle;

  logic [3:0]  read_binary;
  logic [3:0]  read_gray;
  logic [3:0]  read_next;
  logic [3:0]  write_gray_sync;
  logic [16:0] head;
  logic        pop;
  logic        in_frame;
  logic [4:0]  frame_count;
  logic [5:0]  idle_count;
  logic        overflow_sync;
  logic        overflow_seen;

  // fifo write side
  // The FIFO words capture the pads directly. A separate capture stage would
  // hold a frame's last sample until the next ADC clock edge, so a frame that
  // ends just before the clock stops would be committed after the time-out.
  assign fifo_full  = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign write_next = write_binary + 4'd1;

  always_ff @(posedge adc_clk) begin
    if (!fifo_full) fifo_word[write_binary[2:0]] <= {adc_frame, adc_data};
  end

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      write_binary    <= '0;
      write_gray      <= '0;
      overflow_toggle <= 1'b0;
    end else if (fifo_full) begin
      overflow_toggle <= !overflow_toggle;
    end else begin
      write_binary <= write_next;
      write_gray   <= write_next ^ (write_next >> 1);
    end
  end

  evp_sync2 #(.WIDTH(4)) u_read_sync (
    .clk      (adc_clk),
    .rst_n    (adc_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  // fifo read side
  evp_sync2 #(.WIDTH(4)) u_write_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  evp_sync2 #(.WIDTH(1)) u_overflow_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (overflow_toggle),
    .sync_out (overflow_sync)
  );

  // one sample a cycle, also in a run of short frames, which the baseline
  // takes through its forwarding
  assign head      = fifo_word[read_binary[2:0]];
  assign pop       = read_gray != write_gray_sync;
  assign read_next = read_binary + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (pop) begin
      read_binary <= read_next;
      read_gray   <= read_next ^ (read_next >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) sample_data <= head[15:0];
  end

  // framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame     <= 1'b0;
      frame_count  <= '0;
      sample_valid <= 1'b0;
      sample_index <= '0;
      frame_error  <= 1'b0;
    end else begin
      sample_valid <= 1'b0;
      frame_error  <= 1'b0;
      if (rx_reset) begin
        in_frame <= 1'b0;
      end else if (pop && head[16]) begin
        frame_error  <= in_frame && frame_count != 5'd16;
        in_frame     <= 1'b1;
        frame_count  <= 5'd1;
        sample_valid <= 1'b1;
        sample_index <= '0;
      end else if (pop && in_frame) begin
        if (frame_count == 5'd16) begin
          frame_error <= 1'b1;
          in_frame    <= 1'b0;
        end else begin
          sample_valid <= 1'b1;
          sample_index <= frame_count[3:0];
          frame_count  <= frame_count + 5'd1;
        end
      end
    end
  end

  // time-out and overflow
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count    <= '0;
      timeout       <= 1'b0;
      timeout_event <= 1'b0;
      overflow_seen <= 1'b0;
      overflow      <= 1'b0;
    end else begin
      timeout_event <= 1'b0;
      if (pop) begin
        idle_count <= '0;
        timeout    <= 1'b0;
      end else if (idle_count == 6'd63) begin
        timeout       <= 1'b1;
        timeout_event <= !timeout;
      end else begin
        idle_count <= idle_count + 6'd1;
      end
      overflow_seen <= overflow_sync;
      overflow      <= overflow_sync != overflow_seen;
    end
  end

endmodule
