// Register ring serial port

module tynset_ring_shift (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_sync,
  input  logic        ring_din,
  output logic        ring_dout,
  output logic        address_done,
  output logic        early_write,
  output logic [6:0]  early_address,
  output logic        execute,
  output logic        command_write,
  output logic [6:0]  command_address,
  output logic [15:0] command_data,
  input  logic [15:0] response_data
);

  logic [4:0]  position;
  logic        in_frame;
  logic [4:0]  position_now;
  logic        in_frame_now;
  logic [23:0] command;
  logic [23:0] response;
  logic [31:0] frame_bits;
  logic [4:0]  bit_index;

  // frame position
  // The ring does not wrap, so a frame ends at position 31 unless a new sync arrives.
  always_comb begin
    if (ring_sync) begin
      position_now = 5'd0;
      in_frame_now = 1'b1;
    end else begin
      position_now = position + 5'd1;
      in_frame_now = in_frame && (position != 5'd31);
    end
  end

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      position <= 5'd0;
      in_frame <= 1'b0;
    end else begin
      position <= position_now;
      in_frame <= in_frame_now;
    end
  end

  // command bits
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      command <= 24'd0;
    end else if (in_frame_now && (position_now <= 5'd23)) begin
      command <= {command[22:0], ring_din};
    end
  end

  assign address_done = in_frame_now && (position_now == 5'd7);
  assign early_write = command[6];
  assign early_address = {command[5:0], ring_din};

  assign execute = in_frame_now && (position_now == 5'd31);
  assign command_write = command[23];
  assign command_address = command[22:16];
  assign command_data = command[15:0];

  // response to the last complete command
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      response <= 24'd0;
    end else if (execute) begin
      response <= {1'b1, command_address, response_data};
    end
  end

  assign frame_bits = {response, 8'd0};
  assign bit_index = 5'd31 - position_now;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_dout <= 1'b0;
    end else begin
      ring_dout <= in_frame_now && frame_bits[bit_index];
    end
  end

endmodule
