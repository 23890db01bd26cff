// Two-stage multiplier

module tynset_mult #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int PRODUCT_WIDTH = A_WIDTH + B_WIDTH,
  parameter int ROUND = 0
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic signed [A_WIDTH-1:0]        a,
  input  logic signed [B_WIDTH-1:0]        b,
  output logic signed [PRODUCT_WIDTH-1:0]  product
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int FULL_WIDTH = A_WIDTH + B_WIDTH;

  logic signed [A_WIDTH+LOW_WIDTH:0]    low_part;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_part;
  logic signed [FULL_WIDTH-1:0]         low_wide;
  logic signed [FULL_WIDTH-1:0]         high_wide;
  logic signed [FULL_WIDTH-1:0]         sum;

  // partial products of the low (unsigned) and high (signed) halves of b
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_part <= '0;
      high_part <= '0;
    end else begin
      low_part <= a * $signed({1'b0, b[LOW_WIDTH-1:0]});
      high_part <= a * $signed(b[B_WIDTH-1:LOW_WIDTH]);
    end
  end

  // sum the halves with the rounding constant
  assign low_wide = FULL_WIDTH'(low_part);
  assign high_wide = FULL_WIDTH'(high_part) <<< LOW_WIDTH;
  assign sum = high_wide + low_wide + FULL_WIDTH'(ROUND);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= sum[PRODUCT_WIDTH-1:0];
    end
  end

endmodule
