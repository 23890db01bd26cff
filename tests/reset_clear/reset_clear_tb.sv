// Every register cleared by rst_n alone
//
// The chip starts from all X with its clocks stopped. rst_n is asserted for
// the specified minimum of 200 ns while no clock runs, and every register of
// the flattened RTL must then hold a known value, since the specification
// clears every register while rst_n is low, without a clock edge. The checks
// come from reset_clear_checks.svh, which scripts/reset_clear.py writes.

`timescale 1ns/1ps

module reset_clear_tb;

  localparam realtime RESET_START = 20.0;
  localparam realtime RESET_LENGTH = 200.0;

  logic rst_n = 1'bx;
  int passed = 0;
  int failed = 0;
  int failed_bits = 0;

  wire [1:0] dac_data;
  wire [1:0] dac_sync;
  wire frm_rx_data;
  wire ring_dout;
  wire alarm_a;
  wire alarm_b;
  wire [1:0] scan_out;

  // every input but the reset is held low, the clocks included
  tynset_chip dut (
    .clk_core(1'b0),
    .clk_afe(1'b0),
    .clk_ring(1'b0),
    .rst_n(rst_n),
    .afe_a_adc_data(1'b0),
    .afe_a_adc_sync(1'b0),
    .afe_a_dac_data(dac_data[0]),
    .afe_a_dac_sync(dac_sync[0]),
    .afe_b_adc_data(1'b0),
    .afe_b_adc_sync(1'b0),
    .afe_b_dac_data(dac_data[1]),
    .afe_b_dac_sync(dac_sync[1]),
    .frm_sync(1'b0),
    .frm_tx_data(1'b0),
    .frm_rx_data(frm_rx_data),
    .ring_sync(1'b0),
    .ring_din(1'b0),
    .ring_dout(ring_dout),
    .alarm_a(alarm_a),
    .alarm_b(alarm_b),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  function automatic void judge(string name, int bits, bit unknown);
    if (unknown) begin
      $display("reset_clear: FAIL %s (%0d register bits) unknown after rst_n", name, bits);
      failed++;
      failed_bits += bits;
    end else begin
      passed++;
    end
  endfunction

  initial begin
    #(RESET_START);
    rst_n = 1'b0;
    $display("reset_clear: rst_n asserted at %0.1f ns with every clock stopped", $realtime);
    #(RESET_LENGTH - 1.0);
    $display("reset_clear: registers read at %0.1f ns, 1 ns before the end of the minimum reset", $realtime);
`include "reset_clear_checks.svh"
    $display("reset_clear: %0d register signals known, %0d unknown (%0d bits)", passed, failed, failed_bits);
    $display("reset_clear: bench done");
    $finish;
  end

endmodule
