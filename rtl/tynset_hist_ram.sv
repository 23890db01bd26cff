// History SRAM wrapper

module tynset_hist_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [15:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [15:0] write_data,
  input  logic        bist_select,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  output logic [15:0] bist_read_data
);

  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [7:0]  a_addr;
  logic [15:0] a_din;
  logic [15:0] a_dout;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [7:0]  b_addr;
  logic [15:0] b_din;
  logic [15:0] b_dout;
  logic        bist_capture;

  // test access multiplexer (port A reads, port B writes in normal use)
  assign a_men = bist_select ? bist_a_men : read_enable;
  assign a_wen = bist_select & bist_a_wen;
  assign a_ren = bist_select ? bist_a_ren : read_enable;
  assign a_addr = bist_select ? bist_address : read_address;
  assign a_din = {16{bist_select & bist_data}};
  assign b_men = bist_select ? bist_b_men : write_enable;
  assign b_wen = bist_select ? bist_b_wen : write_enable;
  assign b_ren = bist_select & bist_b_ren;
  assign b_addr = bist_select ? bist_address : write_address;
  assign b_din = bist_select ? {16{bist_data}} : write_data;

  RM_IHPSG13_2P_256x16_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

  // Capture DOUT in plain flops with nothing in front: after the macro's
  // clock-to-output delay only about 1.3 ns of the period is left.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= a_dout;
    end
  end

  // Port B is read only by the BIST, so its capture register loads only
  // in the cycle after one in which the BIST held the memory. That covers
  // every capture, which follows its read by one cycle, up to the second
  // drain cycle. Synthesis turns the enable into a clock gate, which keeps
  // the flops' data inputs free, and the enable's own flop keeps the gate
  // off the BIST's select net, which already drives the port multiplexers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_capture <= 1'b0;
    end else begin
      bist_capture <= bist_select;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_data <= '0;
    end else if (bist_capture) begin
      bist_read_data <= b_dout;
    end
  end

endmodule
