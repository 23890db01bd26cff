// Side settings register, core clock

module tynset_settings
  import tynset_pkg::*;
(
  input  logic           clk_core,
  input  logic           rst_core_n,
  input  side_settings_t held,
  input  logic           toggle,
  output side_settings_t settings
);

  logic toggle_synced;
  logic toggle_seen;

  tynset_sync u_toggle_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(toggle),
    .q(toggle_synced)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      toggle_seen <= 1'b0;
      settings <= SETTINGS_RESET;
    end else if (toggle_synced != toggle_seen) begin
      toggle_seen <= toggle_synced;
      settings <= held;
    end
  end

endmodule
