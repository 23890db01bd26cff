// Shift-add multiplier

module tynset_serial_mult #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int P_WIDTH = A_WIDTH + B_WIDTH;
  localparam int STEP_WIDTH = $clog2(B_WIDTH + 1);
  localparam logic [STEP_WIDTH-1:0] LAST_STEP = STEP_WIDTH'(B_WIDTH);

  logic [STEP_WIDTH-1:0] step;
  logic [A_WIDTH-1:0]    a_hold;
  logic [B_WIDTH-1:0]    b_shift;
  logic [P_WIDTH-1:0]    partial;
  logic [A_WIDTH:0]      upper_sum;

  assign upper_sum = {1'b0, partial[P_WIDTH-1:B_WIDTH]} + (b_shift[0] ? {1'b0, a_hold} : '0);

  // One round takes B_WIDTH + 1 cycles: load the operands and publish the
  // last product, then one bit of b per cycle, least significant first,
  // added to the upper part before it shifts down. A new operand shows in
  // the product within two rounds.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      a_hold <= '0;
      b_shift <= '0;
      partial <= '0;
      product <= '0;
    end else begin
      if (step == '0) begin
        a_hold <= a;
        b_shift <= b;
        partial <= '0;
        product <= partial;
      end else begin
        partial <= {upper_sum, partial[B_WIDTH-1:1]};
        b_shift <= b_shift >> 1;
      end
      step <= (step == LAST_STEP) ? '0 : step + 1'b1;
    end
  end

endmodule
