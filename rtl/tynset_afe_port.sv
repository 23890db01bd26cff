// AFE serial port

module tynset_afe_port (
  input  logic        clk_afe_g,
  input  logic        rst_afe_n,
  input  logic        active_afe,
  input  logic        adc_data,
  input  logic        adc_sync,
  output logic        dac_data,
  output logic        dac_sync,
  input  logic [11:0] tx_sample,
  output logic [13:0] sym_r0,
  output logic [13:0] sym_r1,
  output logic [11:0] sym_x,
  output logic        sym_toggle,
  output logic        afe_busy
);

  logic [4:0]  position;
  logic        in_frame;
  logic        boundary;
  logic [4:0]  position_now;
  logic        in_frame_now;
  logic [12:0] adc_shift;
  logic [13:0] adc_word;
  logic [13:0] phase0;
  logic        symbol_edge;
  logic [11:0] dac_word;
  logic [11:0] transmit_word;
  logic [15:0] slot_bits;
  logic [3:0]  bit_index;

  // frame position
  assign boundary = adc_sync || (in_frame && (position == 5'd31));
  assign position_now = boundary ? 5'd0 : position + 5'd1;

  // A deactivated port stops at the next frame boundary, so the DAC frame in progress ends whole.
  assign in_frame_now = boundary ? active_afe : in_frame;

  always_ff @(posedge clk_afe_g or negedge rst_afe_n) begin
    if (!rst_afe_n) begin
      position <= 5'd0;
      in_frame <= 1'b0;
    end else begin
      position <= position_now;
      in_frame <= in_frame_now;
    end
  end

  assign afe_busy = in_frame;

  // ADC samples
  assign adc_word = {adc_shift, adc_data};
  assign symbol_edge = in_frame_now && (position_now == 5'd29);

  always_ff @(posedge clk_afe_g or negedge rst_afe_n) begin
    if (!rst_afe_n) begin
      adc_shift <= 13'd0;
      phase0 <= 14'd0;
    end else begin
      if (in_frame_now) begin
        adc_shift <= adc_word[12:0];
      end
      if (in_frame_now && (position_now == 5'd13)) begin
        phase0 <= adc_word;
      end
    end
  end

  // symbol hand-over
  always_ff @(posedge clk_afe_g or negedge rst_afe_n) begin
    if (!rst_afe_n) begin
      sym_r0 <= 14'd0;
      sym_r1 <= 14'd0;
      sym_x <= 12'd0;
      sym_toggle <= 1'b0;
    end else if (symbol_edge) begin
      sym_r0 <= phase0;
      sym_r1 <= adc_word;
      sym_x <= dac_word;
      sym_toggle <= !sym_toggle;
    end
  end

  // The core samples the symbol words on the synchronized toggle alone, so
  // they must hold between toggles.
  assert property (@(posedge clk_afe_g) disable iff (!rst_afe_n)
      (sym_r0 != $past(sym_r0) || sym_r1 != $past(sym_r1) || sym_x != $past(sym_x)) |-> sym_toggle != $past(sym_toggle))
    else $error("symbol words changed without their toggle");

  // DAC frame
  // Both 16-bit slots carry the same sample.
  assign transmit_word = boundary ? tx_sample : dac_word;
  assign slot_bits = {transmit_word, 4'd0};
  assign bit_index = 4'd15 - position_now[3:0];

  always_ff @(posedge clk_afe_g or negedge rst_afe_n) begin
    if (!rst_afe_n) begin
      dac_word <= 12'd0;
      dac_data <= 1'b0;
      dac_sync <= 1'b0;
    end else begin
      if (boundary && active_afe) begin
        dac_word <= tx_sample;
      end
      dac_data <= in_frame_now && slot_bits[bit_index];
      dac_sync <= in_frame_now && (position_now == 5'd0);
    end
  end

endmodule
