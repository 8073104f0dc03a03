module evp_spi_slave (
  input  logic        clk_spi,
  input  logic        spi_reset_n,
  input  logic        rst_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        request_toggle,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [15:0] request_data,
  input  logic        answer_toggle,
  input  logic [15:0] answer_data
);

  logic [5:0]  bit_count;
  logic [14:0] shift;
  logic [15:0] miso_shift;
  logic        answer_sync;

  // shift register and edge count, cleared while spi_cs_n is high
  always_ff @(posedge clk_spi or negedge spi_reset_n) begin
    if (!spi_reset_n) begin
      bit_count <= '0;
      shift     <= '0;
    end else begin
      if (!bit_count[5]) bit_count <= bit_count + 6'd1;
      shift <= {shift[13:0], spi_mosi};
    end
  end

  // held request, kept across transfers
  // these flops see only rst_n, because spi_cs_n rises right after edge 32 and would otherwise
  // clear the request before the core has taken it
  always_ff @(posedge clk_spi or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle  <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else begin
      if (bit_count == 6'd15) begin
        request_write   <= shift[14];
        request_address <= {shift[6:0], spi_mosi};
        if (!shift[14]) request_toggle <= ~request_toggle;
      end
      if (bit_count == 6'd31 && request_write) begin
        request_data   <= {shift, spi_mosi};
        request_toggle <= ~request_toggle;
      end
    end
  end

  // read answer
  evp_sync2 u_answer_sync (
    .clk      (clk_spi),
    .rst_n    (rst_n),
    .async_in (answer_toggle),
    .sync_out (answer_sync)
  );

  // bit 15 leaves on edge 24 so that the host samples it on edge 25
  // the answer is loaded only once its toggle has come back, so a late answer reads as 0 rather
  // than as a value caught while it changes
  always_ff @(posedge clk_spi or negedge spi_reset_n) begin
    if (!spi_reset_n) begin
      miso_shift <= '0;
    end else if (bit_count == 6'd23 && !request_write && answer_sync == request_toggle) begin
      miso_shift <= answer_data;
    end else begin
      miso_shift <= {miso_shift[14:0], 1'b0};
    end
  end

  assign spi_miso = miso_shift[15];

endmodule
