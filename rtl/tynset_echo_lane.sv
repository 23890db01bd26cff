// Echo canceller lane

module tynset_echo_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [31:0]        coef,
  input  logic signed [11:0] x_filter,
  input  logic signed [11:0] x_update,
  input  logic signed [15:0] step,
  input  logic               accumulate_first,
  output logic signed [37:0] accumulator,
  output logic [31:0]        coef_next
);

  logic signed [29:0] filter_product;
  logic signed [27:0] update_product;
  logic [31:0]        coef_delay1;
  logic [31:0]        coef_delay2;
  logic signed [32:0] coef_sum;
  logic signed [31:0] coef_sat;

  // filter product h[k] * x[n-k], h = coefficient >>> 14
  tynset_mult #(
    .A_WIDTH (18),
    .B_WIDTH (12)
  ) u_filter_mult (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       ($signed(coef[31:14])),
    .b       (x_filter),
    .product (filter_product)
  );

  // update product g * x[n-1-k]
  tynset_mult #(
    .A_WIDTH (16),
    .B_WIDTH (12)
  ) u_update_mult (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (step),
    .b       (x_update),
    .product (update_product)
  );

  // align the coefficient with its update product
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_delay1 <= '0;
      coef_delay2 <= '0;
    end else begin
      coef_delay1 <= coef;
      coef_delay2 <= coef_delay1;
    end
  end

  // saturate the updated coefficient to 32 bits
  assign coef_sum = 33'($signed(coef_delay2)) + 33'(update_product);
  assign coef_sat = (coef_sum[32] != coef_sum[31]) ? {coef_sum[32], {31{~coef_sum[32]}}} : coef_sum[31:0];

  // accumulate, starting from the rounding offset of the echo estimate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      coef_next <= '0;
    end else begin
      if (accumulate_first) begin
        accumulator <= 38'sd2048 + 38'(filter_product);
      end else begin
        accumulator <= accumulator + 38'(filter_product);
      end
      coef_next <= coef_sat;
    end
  end

endmodule
