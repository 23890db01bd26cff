// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 2;
  localparam int MAX_CYCLES = 65536;
  localparam int TAIL = 64;

  realtime period = 40.0;
  int length [CHAINS];
  int cycles;
  int seed = 1;
  int failures = 0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  bit pattern [CHAINS][MAX_CYCLES];
  bit observed [CHAINS][MAX_CYCLES];

  // All three clock pins run in phase, as the tester drives them in shift.
  tynset_chip dut (
    .clk_core(clk),
    .clk_afe(clk),
    .clk_ring(clk),
    .rst_n(1'b1),
    .afe_a_adc_data(1'b0),
    .afe_a_adc_sync(1'b0),
    .afe_a_dac_data(),
    .afe_a_dac_sync(),
    .afe_b_adc_data(1'b0),
    .afe_b_adc_sync(1'b0),
    .afe_b_dac_data(),
    .afe_b_dac_sync(),
    .frm_sync(1'b0),
    .frm_tx_data(1'b0),
    .frm_rx_data(),
    .ring_sync(1'b0),
    .ring_din(1'b0),
    .ring_dout(),
    .alarm_a(),
    .alarm_b(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Find the delay at which the output stream repeats the input
  function automatic int arrival(int chain);
    for (int delay = 1; delay + TAIL <= cycles; delay++) begin
      bit same = 1'b1;
      for (int k = delay; k < cycles && same; k++) begin
        if (observed[chain][k] != pattern[chain][k - delay]) same = 1'b0;
      end
      if (same) return delay;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    longest = 0;

    // Read the chain lengths
    if (!$value$plusargs("chain0=%d", length[0])) length[0] = 0;
    if (!$value$plusargs("chain1=%d", length[1])) length[1] = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $display("scan: FAIL no length given for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    void'($value$plusargs("seed=%d", seed));
    cycles = 2 * longest + TAIL;
    if (cycles > MAX_CYCLES) begin
      $display("scan: FAIL chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
    $display("scan: chains of %0d and %0d flops, %0d shift cycles at %0.1f ns, seed %0d",
             length[0], length[1], cycles, period, seed);

    // Draw the patterns
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int k = 0; k < cycles; k++) pattern[chain][k] = 1'($urandom);
    end

    // Shift
    // The output is read before each rising edge, so the bit driven before
    // edge k shows at the output before edge k + length.
    for (int k = 0; k < cycles; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][k] = (scan_out[chain] === 1'b1);
        scan_in[chain] = pattern[chain][k];
      end
      #(period / 2) clk = 1'b1;
      #(period / 2) clk = 1'b0;
      if (k % 1000 == 999) $display("scan: %0d of %0d cycles", k + 1, cycles);
    end

    // Compare each chain after exactly its length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first_wrong;
      wrong = 0;
      first_wrong = -1;
      for (int k = length[chain]; k < cycles; k++) begin
        if (observed[chain][k] != pattern[chain][k - length[chain]]) begin
          if (first_wrong < 0) first_wrong = k;
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("scan: PASS chain %0d, %0d bits arrive after exactly %0d shifts",
                 chain, cycles - length[chain], length[chain]);
      end else begin
        int delay;
        delay = arrival(chain);
        failures++;
        $display("scan: FAIL chain %0d, %0d of %0d bits wrong after %0d shifts, first at cycle %0d; %s",
                 chain, wrong, cycles - length[chain], length[chain], first_wrong,
                 delay > 0 ? $sformatf("the pattern arrives after %0d shifts", delay)
                           : "the pattern never arrives whole");
      end
    end
    $display("scan: done, %0d of %0d chains failed", failures, CHAINS);
    $finish;
  end

endmodule
