module evp_delay_line (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rx_reset,
  input  logic         timeout,
  input  logic         stored_valid,
  input  logic [3:0]   stored_index,
  input  logic [15:0]  stored_value,
  input  logic         write_hold,
  input  logic         read_start,
  input  logic [143:0] delays,
  output logic         commit,
  output logic         ready,
  output logic         delayed_valid,
  output logic [3:0]   delayed_index,
  output logic [15:0]  delayed_value
);

  logic       fill_select;
  logic       commit_select;
  logic [1:0] full;
  logic [8:0] frame_count;
  logic [9:0] ready_count;

  logic       reading;
  logic [3:0] read_step;
  logic [3:0] next_step;
  logic [8:0] newest;
  logic [8:0] newest_now;
  logic [8:0] read_address;

  logic       tag_valid;
  logic [3:0] tag_index;
  logic       select_valid;
  logic [3:0] select_index;

  logic        write_valid;
  logic [3:0]  write_index;
  logic [15:0] write_value;

  logic [15:0] buffer [2][16];
  logic [63:0] read_data [4];
  logic [63:0] captured [4];

  // input stage
  // The baseline unit sits away from the macros, so its samples are taken into a register here
  // before they select one of the 32 buffer gates.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_index <= '0;
    end else begin
      write_valid <= stored_valid && !rx_reset;
      write_index <= stored_index;
    end
  end

  always_ff @(posedge clk) write_value <= stored_value;

  // write buffer, one gated bank per detector and entry
  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
    for (genvar detector = 0; detector < 16; detector++) begin : gen_word
      logic        buffer_clock;
      logic [15:0] buffer_value;

      evp_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (write_valid && fill_select == 1'(entry) && write_index == 4'(detector)),
        .test_enable (scan_en),
        .clk_gated   (buffer_clock)
      );

      always_ff @(posedge buffer_clock) buffer_value <= write_value;

      assign buffer[entry][detector] = buffer_value;
    end
  end

  // commit, frame count and readiness
  assign commit = full[commit_select] && !reading && !write_hold && !rx_reset;
  assign ready  = ready_count[9] && !timeout && !rx_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_select   <= 1'b0;
      commit_select <= 1'b0;
      full          <= 2'b00;
      frame_count   <= '0;
    end else if (rx_reset) begin
      fill_select   <= 1'b0;
      commit_select <= 1'b0;
      full          <= 2'b00;
      frame_count   <= '0;
    end else begin
      if (write_valid && write_index == 4'd15) begin
        full[fill_select] <= 1'b1;
        fill_select       <= !fill_select;
      end
      if (commit) begin
        full[commit_select] <= 1'b0;
        commit_select       <= !commit_select;
        frame_count         <= frame_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_count <= '0;
    end else if (rx_reset || timeout) begin
      ready_count <= '0;
    end else if (commit && !ready_count[9]) begin
      ready_count <= ready_count + 10'd1;
    end
  end

  // read sequencer
  // a commit in the start cycle is this line's own slot start, and the frame
  // being written then counts as the newest
  assign newest_now = commit ? frame_count : frame_count - 9'd1;
  assign next_step  = read_step + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading   <= 1'b0;
      read_step <= '0;
    end else if (read_start) begin
      reading   <= 1'b1;
      read_step <= '0;
    end else if (reading) begin
      read_step <= next_step;
      if (read_step == 4'd15) reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      newest       <= newest_now;
      read_address <= newest_now - delays[8:0];
    end else if (reading) begin
      read_address <= newest - delays[9 * next_step +: 9];
    end
  end

  // fifo macros, detectors 4k to 4k+3 in macro k
  for (genvar k = 0; k < 4; k++) begin : gen_fifo
    evp_sram_sp_512x64 u_fifo_ram (
      .clk        (clk),
      .enable     (commit || (reading && read_step[3:2] == 2'(k))),
      .write      (commit),
      .address    (commit ? frame_count : read_address),
      .write_data (commit_select ? {buffer[1][4*k+3], buffer[1][4*k+2], buffer[1][4*k+1], buffer[1][4*k]}
                                 : {buffer[0][4*k+3], buffer[0][4*k+2], buffer[0][4*k+1], buffer[0][4*k]}),
      .read_data  (read_data[k])
    );

    always_ff @(posedge clk) captured[k] <= read_data[k];
  end

  // read stream, three cycles behind the address
  // The detector's word is selected from the captured macro outputs and registered here, next
  // to the macros, because the selection and the wire to the pulse lane did not fit one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid     <= 1'b0;
      tag_index     <= '0;
      select_valid  <= 1'b0;
      select_index  <= '0;
      delayed_valid <= 1'b0;
      delayed_index <= '0;
    end else begin
      tag_valid     <= reading;
      tag_index     <= read_step;
      select_valid  <= tag_valid;
      select_index  <= tag_index;
      delayed_valid <= select_valid;
      delayed_index <= select_index;
    end
  end

  always_ff @(posedge clk) delayed_value <= captured[select_index[3:2]][16 * select_index[1:0] +: 16];

endmodule
