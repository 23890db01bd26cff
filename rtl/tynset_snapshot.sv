// Core register snapshot for ring reads

module tynset_snapshot
  import tynset_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        read_toggle,
  input  logic [6:0]  read_address,
  input  logic        read_clear,
  input  logic [15:0] status_a,
  input  logic [15:0] pass_cycles_a,
  input  logic [15:0] level_a,
  input  logic [15:0] status_b,
  input  logic [15:0] pass_cycles_b,
  input  logic [15:0] level_b,
  input  logic [15:0] bist_status,
  output logic        clear_status_a,
  output logic        clear_pass_a,
  output logic        clear_status_b,
  output logic        clear_pass_b,
  output logic [15:0] read_data,
  output logic        read_done_toggle
);

  logic        toggle_synced;
  logic        toggle_seen;
  logic        capture;
  logic        read_side_a;
  logic        read_side_b;
  logic [15:0] value;

  tynset_sync u_toggle_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(read_toggle),
    .q(toggle_synced)
  );

  assign capture = toggle_synced != toggle_seen;

  // register select
  assign read_side_a = read_address[6:3] == SIDE_A_BASE[6:3];
  assign read_side_b = read_address[6:3] == SIDE_B_BASE[6:3];

  always_comb begin
    value = 16'd0;
    if (read_address == REG_BIST_STATUS) begin
      value = bist_status;
    end else if (read_side_a || read_side_b) begin
      case (read_address[2:0])
        REG_STATUS: value = read_side_b ? status_b : status_a;
        REG_PASS_CYCLES: value = read_side_b ? pass_cycles_b : pass_cycles_a;
        REG_LEVEL: value = read_side_b ? level_b : level_a;
        default: value = 16'd0;
      endcase
    end
  end

  // clear on the capture cycle
  assign clear_status_a = capture && read_clear && read_side_a && (read_address[2:0] == REG_STATUS);
  assign clear_pass_a = capture && read_clear && read_side_a && (read_address[2:0] == REG_PASS_CYCLES);
  assign clear_status_b = capture && read_clear && read_side_b && (read_address[2:0] == REG_STATUS);
  assign clear_pass_b = capture && read_clear && read_side_b && (read_address[2:0] == REG_PASS_CYCLES);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      toggle_seen <= 1'b0;
      read_data <= 16'd0;
      read_done_toggle <= 1'b0;
    end else if (capture) begin
      toggle_seen <= toggle_synced;
      read_data <= value;
      read_done_toggle <= !read_done_toggle;
    end
  end

endmodule
