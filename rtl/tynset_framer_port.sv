// Framer serial port

module tynset_framer_port (
  input  logic        clk_afe,
  input  logic        rst_afe_n,
  input  logic        rst_afe_a_n,
  input  logic        rst_afe_b_n,
  input  logic        frm_sync,
  input  logic        frm_tx_data,
  output logic        frm_rx_data,
  output logic [11:0] tx_sample_a,
  output logic [11:0] tx_sample_b,
  output logic        frame_start,
  input  logic [12:0] decision_a,
  input  logic        decision_valid_a,
  input  logic [12:0] decision_b,
  input  logic        decision_valid_b
);

  logic [4:0]  position;
  logic        aligned;
  logic [4:0]  position_now;
  logic        aligned_now;
  logic [10:0] transmit_shift;
  logic [11:0] transmit_word;
  logic        slot_a_done;
  logic        slot_b_done;
  logic [11:0] slot_a;
  logic [11:0] slot_b;
  logic [13:0] receive_a;
  logic [13:0] receive_b;
  logic [13:0] receive_a_next;
  logic [13:0] receive_b_next;
  logic [31:0] frame_bits;
  logic [4:0]  bit_index;

  // frame position
  assign position_now = frm_sync ? 5'd0 : position + 5'd1;
  assign aligned_now = aligned || frm_sync;
  assign frame_start = aligned_now && (position_now == 5'd0);

  always_ff @(posedge clk_afe or negedge rst_afe_n) begin
    if (!rst_afe_n) begin
      position <= 5'd0;
      aligned <= 1'b0;
    end else begin
      position <= position_now;
      aligned <= aligned_now;
    end
  end

  // transmit slots
  assign transmit_word = {transmit_shift, frm_tx_data};
  assign slot_a_done = aligned_now && (position_now == 5'd11);
  assign slot_b_done = aligned_now && (position_now == 5'd23);

  always_ff @(posedge clk_afe or negedge rst_afe_n) begin
    if (!rst_afe_n) begin
      transmit_shift <= 11'd0;
    end else if (aligned_now) begin
      transmit_shift <= transmit_word[10:0];
    end
  end

  always_ff @(posedge clk_afe or negedge rst_afe_a_n) begin
    if (!rst_afe_a_n) begin
      slot_a <= 12'd0;
    end else if (slot_a_done) begin
      slot_a <= transmit_word;
    end
  end

  always_ff @(posedge clk_afe or negedge rst_afe_b_n) begin
    if (!rst_afe_b_n) begin
      slot_b <= 12'd0;
    end else if (slot_b_done) begin
      slot_b <= transmit_word;
    end
  end

  assign tx_sample_a = slot_a;
  assign tx_sample_b = slot_b;

  // receive slots: soft decision, valid, impulse
  assign receive_a_next = decision_valid_a ? {decision_a[11:0], 1'b1, decision_a[12]} : 14'd0;
  assign receive_b_next = decision_valid_b ? {decision_b[11:0], 1'b1, decision_b[12]} : 14'd0;

  always_ff @(posedge clk_afe or negedge rst_afe_a_n) begin
    if (!rst_afe_a_n) begin
      receive_a <= 14'd0;
    end else if (frame_start) begin
      receive_a <= receive_a_next;
    end
  end

  always_ff @(posedge clk_afe or negedge rst_afe_b_n) begin
    if (!rst_afe_b_n) begin
      receive_b <= 14'd0;
    end else if (frame_start) begin
      receive_b <= receive_b_next;
    end
  end

  // receive frame
  always_comb begin
    if (frame_start) begin
      frame_bits = {receive_a_next[13:2], receive_b_next[13:2], receive_a_next[1:0], receive_b_next[1:0], 4'd0};
    end else begin
      frame_bits = {receive_a[13:2], receive_b[13:2], receive_a[1:0], receive_b[1:0], 4'd0};
    end
  end

  assign bit_index = 5'd31 - position_now;

  always_ff @(posedge clk_afe or negedge rst_afe_n) begin
    if (!rst_afe_n) begin
      frm_rx_data <= 1'b0;
    end else begin
      frm_rx_data <= aligned_now && frame_bits[bit_index];
    end
  end

endmodule
