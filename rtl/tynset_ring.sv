// Register ring

module tynset_ring
  import tynset_pkg::*;
(
  input  logic           clk_ring,
  input  logic           rst_ring_n,
  input  logic           ring_sync,
  input  logic           ring_din,
  output logic           ring_dout,
  output side_settings_t settings_a,
  output side_settings_t settings_b,
  output logic [1:0]     settings_toggle,
  output logic [1:0]     bist_toggle,
  output logic [6:0]     read_address,
  output logic           read_clear,
  output logic           read_toggle,
  input  logic [15:0]    read_data,
  input  logic           read_done_toggle
);

  logic        address_done;
  logic        early_write;
  logic [6:0]  early_address;
  logic        execute;
  logic        command_write;
  logic [6:0]  command_address;
  logic [15:0] command_data;
  logic [15:0] response_data;

  // serial port, beside the pads
  tynset_ring_shift u_shift (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_sync(ring_sync),
    .ring_din(ring_din),
    .ring_dout(ring_dout),
    .address_done(address_done),
    .early_write(early_write),
    .early_address(early_address),
    .execute(execute),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .response_data(response_data)
  );

  // register file, beside the core settings
  tynset_ring_regs u_regs (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .address_done(address_done),
    .early_write(early_write),
    .early_address(early_address),
    .execute(execute),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .response_data(response_data),
    .settings_a(settings_a),
    .settings_b(settings_b),
    .settings_toggle(settings_toggle),
    .bist_toggle(bist_toggle),
    .read_address(read_address),
    .read_clear(read_clear),
    .read_toggle(read_toggle),
    .read_data(read_data),
    .read_done_toggle(read_done_toggle)
  );

endmodule
