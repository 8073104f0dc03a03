module evp_mac_lane #(
  parameter int SUMS      = 1,
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic                 in_select,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [5:0]           in_shift,
  input  logic [15:0]          coefficient,
  input  logic [31:0]          feature,
  output logic                 out_valid,
  output logic                 out_select,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [15:0]          abundance
);

  // partial products, one per feature byte
  logic signed [24:0] partial [4];
  logic               partial_valid, partial_first, partial_last, partial_select;
  logic [TAG_WIDTH-1:0] partial_tag;
  logic [5:0]           partial_shift;

  always_ff @(posedge clk) begin
    partial[0] <= $signed(coefficient) * $signed({1'b0, feature[7:0]});
    partial[1] <= $signed(coefficient) * $signed({1'b0, feature[15:8]});
    partial[2] <= $signed(coefficient) * $signed({1'b0, feature[23:16]});
    partial[3] <= $signed(coefficient) * $signed(feature[31:24]);
    partial_first  <= in_first;
    partial_last   <= in_last;
    partial_select <= in_select;
    partial_tag    <= in_tag;
    partial_shift  <= in_shift;
  end

  // product
  logic signed [47:0] product;
  logic               product_valid, product_first, product_last, product_select;
  logic [TAG_WIDTH-1:0] product_tag;
  logic [5:0]           product_shift;

  always_ff @(posedge clk) begin
    product <= 48'(partial[0]) + (48'(partial[1]) <<< 8) + (48'(partial[2]) <<< 16)
             + (48'(partial[3]) <<< 24);
    product_first  <= partial_first;
    product_last   <= partial_last;
    product_select <= partial_select;
    product_tag    <= partial_tag;
    product_shift  <= partial_shift;
  end

  // accumulate
  logic signed [52:0] sum [SUMS];
  logic               sum_done, sum_select;
  logic [TAG_WIDTH-1:0] sum_tag;
  logic [5:0]           sum_shift;

  for (genvar index = 0; index < SUMS; index++) begin : gen_sum
    logic signed [52:0] total;

    always_ff @(posedge clk) begin
      if (product_valid && (SUMS == 1 || product_select == 1'(index))) begin
        if (product_first) total <= 53'(product);
        else               total <= total + 53'(product);
      end
    end

    assign sum[index] = total;
  end

  always_ff @(posedge clk) begin
    sum_select <= product_select;
    sum_tag    <= product_tag;
    sum_shift  <= product_shift;
  end

  // scale and saturate
  logic signed [52:0] scaled;
  logic               in_range;

  assign scaled     = sum[(SUMS > 1) ? sum_select : 1'b0] >>> sum_shift;
  assign in_range   = (&scaled[52:15]) | ~(|scaled[52:15]);
  assign abundance  = in_range ? scaled[15:0] : {scaled[52], {15{~scaled[52]}}};
  assign out_valid  = sum_done;
  assign out_select = sum_select;
  assign out_tag    = sum_tag;

  // valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_done      <= 1'b0;
    end else if (clear) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_done      <= 1'b0;
    end else begin
      partial_valid <= in_valid;
      product_valid <= partial_valid;
      sum_done      <= product_valid & product_last;
    end
  end

endmodule
