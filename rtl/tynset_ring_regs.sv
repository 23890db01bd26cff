// Register ring register file

module tynset_ring_regs
  import tynset_pkg::*;
(
  input  logic           clk_ring,
  input  logic           rst_ring_n,
  input  logic           address_done,
  input  logic           early_write,
  input  logic [6:0]     early_address,
  input  logic           execute,
  input  logic           command_write,
  input  logic [6:0]     command_address,
  input  logic [15:0]    command_data,
  output logic [15:0]    response_data,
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

  logic                 read_done_synced;
  logic                 read_done_seen;
  logic [15:0]          core_value;
  logic                 side_index;
  logic                 side_register;
  logic                 setting_written;
  logic                 bist_written;
  side_settings_t [1:0] settings;
  side_settings_t [1:0] settings_next;
  side_settings_t       selected;
  logic [15:0]          local_value;

  function automatic logic in_core(input logic [6:0] address);
    logic side_status;
    side_status = (address[6:5] == 2'b00) && !address[3] && (address[2:0] >= REG_STATUS);
    in_core = side_status || (address == REG_BIST_STATUS);
  endfunction

  // request a core snapshot once the address is complete
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      read_address <= 7'd0;
      read_clear <= 1'b0;
      read_toggle <= 1'b0;
    end else if (address_done && in_core(early_address)) begin
      read_address <= early_address;
      read_clear <= !early_write;
      read_toggle <= !read_toggle;
    end
  end

  // take the snapshot when the core acknowledges
  tynset_sync u_read_done_sync (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .d(read_done_toggle),
    .q(read_done_synced)
  );

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      read_done_seen <= 1'b0;
      core_value <= 16'd0;
    end else if (read_done_synced != read_done_seen) begin
      read_done_seen <= read_done_synced;
      core_value <= read_data;
    end
  end

  // command decode
  assign side_index = command_address[4];
  assign side_register = (command_address[6:5] == 2'b00) && !command_address[3];
  assign setting_written = execute && command_write && side_register && (command_address[2:0] <= REG_CLIP);
  assign bist_written = execute && command_write && (command_address == REG_BIST_CTRL);

  // settings after this command
  always_comb begin
    settings_next = settings;
    if (setting_written) begin
      case (command_address[2:0])
        REG_CTRL: begin
          settings_next[side_index].active = command_data[0];
          settings_next[side_index].soft_reset = command_data[1];
          settings_next[side_index].train = command_data[2];
        end
        REG_MU_ECHO: settings_next[side_index].mu_echo = command_data;
        REG_MU_FFE: settings_next[side_index].mu_ffe = command_data;
        REG_THRESH: settings_next[side_index].thresh = command_data[7:0];
        default: settings_next[side_index].clip = command_data[7:0];
      endcase
    end
  end

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      settings <= {SETTINGS_RESET, SETTINGS_RESET};
      settings_toggle <= 2'b00;
    end else begin
      settings <= settings_next;
      if (setting_written) begin
        settings_toggle[side_index] <= !settings_toggle[side_index];
      end
    end
  end

  assign settings_a = settings[0];
  assign settings_b = settings[1];

  // BIST start, one toggle per side
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      bist_toggle <= 2'b00;
    end else if (bist_written) begin
      bist_toggle <= bist_toggle ^ command_data[1:0];
    end
  end

  // response value, after a write
  assign selected = settings_next[side_index];

  always_comb begin
    local_value = 16'd0;
    if (side_register) begin
      case (command_address[2:0])
        REG_CTRL: local_value = {13'd0, selected.train, selected.soft_reset, selected.active};
        REG_MU_ECHO: local_value = selected.mu_echo;
        REG_MU_FFE: local_value = selected.mu_ffe;
        REG_THRESH: local_value = {8'd0, selected.thresh};
        REG_CLIP: local_value = {8'd0, selected.clip};
        default: local_value = 16'd0;
      endcase
    end else if (command_address == REG_CHIP_ID) begin
      local_value = CHIP_ID;
    end
  end

  assign response_data = in_core(command_address) ? core_value : local_value;

endmodule
