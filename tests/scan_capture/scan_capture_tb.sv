// Scan capture testbench

`timescale 1ns/1ps

module scan_capture_tb;

  localparam int CHAINS = 2;
  localparam int DOMAINS = 3;
  localparam int MAX_PATTERNS = 1024;
  localparam int SHOWN = 40;

  localparam realtime PERIOD = 40.0;
  localparam realtime ENABLE_DELAY = 10.0;
  localparam realtime SAMPLE_LEAD = 1.0;

  `include "capture_points.svh"

  int length [CHAINS];
  int longest;
  int flop_at [CHAINS][LONGEST];
  int random_patterns = 64;
  int patterns;
  int seed = 1;
  string quiet_clock = "";
  string domain_name [DOMAINS] = '{"clk_afe", "clk_core", "clk_ring"};

  logic clk_core = 1'b0;
  logic clk_afe = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic afe_a_adc_data = 1'b0;
  logic afe_a_adc_sync = 1'b0;
  logic afe_b_adc_data = 1'b0;
  logic afe_b_adc_sync = 1'b0;
  logic frm_sync = 1'b0;
  logic frm_tx_data = 1'b0;
  logic ring_sync = 1'b0;
  logic ring_din = 1'b0;

  // Pattern state
  bit loaded [FLOPS];
  bit expected [FLOPS];
  bit seen_zero [FLOPS];
  bit seen_one [FLOPS];
  int changes [FLOPS];
  int clocked_count [FLOPS];
  int wrong [FLOPS];
  int gate_closed [GATES];
  int gate_held_changes [GATES];

  // Totals
  int compared_total = 0;
  int captured_total = 0;
  int held_total = 0;
  int changed_total = 0;
  int mismatch_total = 0;
  int failed_patterns = 0;
  int shown = 0;
  int unjudged = 0;
  int short_patterns = 0;
  int pattern_compared;
  int pattern_captured;
  int pattern_held;
  int pattern_changed;
  int pattern_mismatches;

  tynset_chip dut (
    .clk_core(clk_core),
    .clk_afe(clk_afe),
    .clk_ring(clk_ring),
    .rst_n(1'b1),
    .afe_a_adc_data(afe_a_adc_data),
    .afe_a_adc_sync(afe_a_adc_sync),
    .afe_a_dac_data(),
    .afe_a_dac_sync(),
    .afe_b_adc_data(afe_b_adc_data),
    .afe_b_adc_sync(afe_b_adc_sync),
    .afe_b_dac_data(),
    .afe_b_dac_sync(),
    .frm_sync(frm_sync),
    .frm_tx_data(frm_tx_data),
    .frm_rx_data(),
    .ring_sync(ring_sync),
    .ring_din(ring_din),
    .ring_dout(),
    .alarm_a(),
    .alarm_b(),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  function automatic string pattern_kind(int pattern);
    return pattern == 0 ? "all zeros" : pattern == 1 ? "all ones" : "random";
  endfunction

  // Drive every clock pin, or all but the quiet one in capture
  task automatic clocks(logic level, bit capture);
    if (!(capture && quiet_clock == "clk_core")) clk_core = level;
    if (!(capture && quiet_clock == "clk_afe")) clk_afe = level;
    if (!(capture && quiet_clock == "clk_ring")) clk_ring = level;
  endtask

  // Set the functional inputs of a pattern
  task automatic drive_inputs();
    {afe_a_adc_data, afe_a_adc_sync, afe_b_adc_data, afe_b_adc_sync} = 4'($urandom);
    {frm_sync, frm_tx_data, ring_sync, ring_din} = 4'($urandom);
  endtask

  // Work out each flop's value after the capture edge
  task automatic expect_capture(int pattern);
    sample_points();
    pattern_compared = 0;
    pattern_captured = 0;
    pattern_held = 0;
    pattern_changed = 0;
    pattern_mismatches = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      if (!gate_open[gate]) gate_closed[gate]++;
    end
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (flop_problem[flop] != "") continue;
      if ($isunknown(flop_d[flop]) || $isunknown(flop_clocked[flop])) begin
        $display("scan_capture: cannot judge %s, its D pin or gate enable is unknown in pattern %0d",
                 flop_name[flop], pattern);
        flop_problem[flop] = "unknown before the capture edge";
        unjudged++;
        continue;
      end
      if (flop_clocked[flop]) begin
        expected[flop] = flop_d[flop];
        pattern_captured++;
        clocked_count[flop]++;
        if (flop_d[flop] != loaded[flop]) begin
          pattern_changed++;
          changes[flop]++;
        end
      end else begin
        expected[flop] = loaded[flop];
        pattern_held++;
        if (flop_gate[flop] >= 0 && flop_d[flop] != loaded[flop]) gate_held_changes[flop_gate[flop]]++;
      end
    end
  endtask

  // Compare one unloaded bit
  task automatic judge(int pattern, int flop, bit value);
    if (flop_problem[flop] != "") return;
    pattern_compared++;
    if (value == expected[flop]) return;
    pattern_mismatches++;
    wrong[flop]++;
    if (shown < SHOWN) begin
      $display("scan_capture: MISMATCH pattern %0d chain %0d position %0d %s (%s): unloaded %0d, expected %0d %s",
               pattern, flop_chain[flop], flop_position[flop], flop_name[flop], domain_name[flop_domain[flop]],
               value, expected[flop], flop_clocked[flop] ? "from D" : "held");
      shown++;
    end
  endtask

  // Print one pattern's summary and add it up
  task automatic close_pattern(int pattern);
    $display("scan_capture: pattern %0d (%s), %0d compared, %0d captured (%0d changed), %0d held, %0d mismatches",
             pattern, pattern_kind(pattern), pattern_compared, pattern_captured, pattern_changed, pattern_held,
             pattern_mismatches);
    compared_total += pattern_compared;
    captured_total += pattern_captured;
    held_total += pattern_held;
    changed_total += pattern_changed;
    mismatch_total += pattern_mismatches;
    if (pattern_mismatches > 0) failed_patterns++;
    if (pattern_compared != pattern_captured + pattern_held) begin
      $display("scan_capture: FAIL pattern %0d unloaded %0d flops of the %0d expected",
               pattern, pattern_compared, pattern_captured + pattern_held);
      short_patterns++;
    end
  endtask

  // Write every flop's and gate's counts
  task automatic write_report(string path);
    int file;
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("scan_capture: FAIL cannot write %s", path);
      $finish;
    end
    $fdisplay(file, "# chain position flop domain clocked changed mismatches");
    for (int flop = 0; flop < FLOPS; flop++) begin
      $fdisplay(file, "%0d %0d %s %s %0d %0d %0d", flop_chain[flop], flop_position[flop], flop_name[flop],
                domain_name[flop_domain[flop]], clocked_count[flop], changes[flop], wrong[flop]);
    end
    $fdisplay(file, "# gate closed_patterns held_changes");
    for (int gate = 0; gate < GATES; gate++) begin
      $fdisplay(file, "%s %0d %0d", gate_name[gate], gate_closed[gate], gate_held_changes[gate]);
    end
    $fclose(file);
  endtask

  // Give the verdict
  task automatic verdict();
    int flops_wrong;
    int chain_wrong [CHAINS];
    int domain_wrong [DOMAINS];
    int common_gate;
    int both_values;
    int never_clocked;
    int never_changed;
    string report;
    string behind;
    string mismatches;
    string wrong_flops;

    flops_wrong = 0;
    common_gate = -2;
    both_values = 0;
    never_clocked = 0;
    never_changed = 0;
    chain_wrong = '{default: 0};
    domain_wrong = '{default: 0};
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (flop_problem[flop] != "") continue;
      if (seen_zero[flop] && seen_one[flop]) both_values++;
      if (clocked_count[flop] == 0) never_clocked++;
      if (changes[flop] == 0) never_changed++;
      if (wrong[flop] == 0) continue;
      flops_wrong++;
      chain_wrong[flop_chain[flop]]++;
      domain_wrong[flop_domain[flop]]++;
      if (common_gate == -2) common_gate = flop_gate[flop];
      else if (common_gate != flop_gate[flop]) common_gate = -1;
    end
    if (!$value$plusargs("report=%s", report)) report = "capture.rpt";
    write_report(report);

    $display("scan_capture: %0d patterns (%0d random, all zeros, all ones) of %0d shift cycles, seed %0d",
             patterns, random_patterns, longest, seed);
    $display("scan_capture: %0d flops compared %0d times, %0d captures (%0d changed the flop), %0d holds",
             FLOPS - unjudged, compared_total, captured_total, changed_total, held_total);
    $display("scan_capture: %0d flops loaded with both values by the random patterns, %0d never clocked in capture, %0d never changed by it",
             both_values, never_clocked, never_changed);

    if (unjudged > 0) begin
      $display("scan_capture: FAIL %s", unjudged == 1 ? "1 flop cannot be judged"
                                                     : $sformatf("%0d flops cannot be judged", unjudged));
    end
    if (UNLISTED > 0) begin
      $display("scan_capture: FAIL %s", UNLISTED == 1 ? "1 scan flop of the netlist is in no chain"
                                                      : $sformatf("%0d scan flops of the netlist are in no chain", UNLISTED));
    end
    if (both_values != FLOPS - unjudged) begin
      $display("scan_capture: FAIL %0d of %0d flops were not loaded with both values by the random patterns",
               FLOPS - unjudged - both_values, FLOPS - unjudged);
    end
    if (mismatch_total > 0) begin
      behind = "";
      if (common_gate >= 0) behind = {"; all behind gate ", gate_name[common_gate]};
      mismatches = mismatch_total == 1 ? "1 mismatch" : $sformatf("%0d mismatches", mismatch_total);
      wrong_flops = flops_wrong == 1 ? "1 flop" : $sformatf("%0d flops", flops_wrong);
      $display("scan_capture: FAIL %s on %s in %0d of %0d patterns; chain 0 %0d, chain 1 %0d; %s %0d, %s %0d, %s %0d%s",
               mismatches, wrong_flops, failed_patterns, patterns, chain_wrong[0], chain_wrong[1],
               domain_name[0], domain_wrong[0], domain_name[1], domain_wrong[1], domain_name[2], domain_wrong[2],
               behind);
    end
    if (unjudged == 0 && UNLISTED == 0 && both_values == FLOPS && mismatch_total == 0 && short_patterns == 0) begin
      $display("scan_capture: PASS %0d patterns, %0d flops compared in each, %0d captured and %0d held in all",
               patterns, FLOPS, captured_total, held_total);
    end
  endtask

  initial begin
    // Read the settings
    void'($value$plusargs("patterns=%d", random_patterns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("quiet_clock=%s", quiet_clock));
    patterns = random_patterns + 2;
    if (random_patterns < 1 || patterns > MAX_PATTERNS) begin
      $display("scan_capture: FAIL %0d random patterns asked for, 1 to %0d allowed", random_patterns, MAX_PATTERNS - 2);
      $finish;
    end
    if (quiet_clock != "" && quiet_clock != "clk_core" && quiet_clock != "clk_afe" && quiet_clock != "clk_ring") begin
      $display("scan_capture: FAIL no clock pin %s", quiet_clock);
      $finish;
    end
    if (quiet_clock != "") $display("scan_capture: %s gets no capture pulse", quiet_clock);

    // Map the chain positions to flops
    describe_points();
    length = '{LENGTH0, LENGTH1};
    longest = LONGEST;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < LONGEST; index++) flop_at[chain][index] = -1;
    end
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (flop_problem[flop] != "") begin
        $display("scan_capture: cannot judge %s: %s", flop_name[flop], flop_problem[flop]);
        unjudged++;
      end
      flop_at[flop_chain[flop]][flop_index[flop]] = flop;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < length[chain]; index++) begin
        if (flop_at[chain][index] < 0) begin
          $display("scan_capture: FAIL chain %0d has no flop at index %0d", chain, index);
          $finish;
        end
      end
    end
    $display("scan_capture: chains of %0d and %0d flops, %0d register-level gates, %0d patterns, seed %0d",
             LENGTH0, LENGTH1, GATES, patterns, seed);
    void'($urandom(seed));

    // Run the patterns
    // Each pattern is loaded while the one before it is unloaded, and the
    // last pattern is followed by an unload alone. The shorter chain takes
    // its padding first, so its flops hold the last bits of the load.
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      if (pattern < patterns) drive_inputs();
      for (int cycle = 0; cycle < longest; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          int index;
          bit value;
          if (pattern > 0 && cycle < length[chain]) begin
            judge(pattern - 1, flop_at[chain][length[chain] - 1 - cycle], scan_out[chain] === 1'b1);
          end
          value = pattern == 0 ? 1'b0 : pattern == 1 ? 1'b1 : 1'($urandom);
          index = longest - 1 - cycle;
          if (pattern < patterns && index < length[chain]) begin
            loaded[flop_at[chain][index]] = value;
            if (pattern >= 2 && value) seen_one[flop_at[chain][index]] = 1'b1;
            if (pattern >= 2 && !value) seen_zero[flop_at[chain][index]] = 1'b1;
          end
          scan_in[chain] = value;
        end
        #(PERIOD / 2) clocks(1'b1, 1'b0);
        if (cycle == longest - 1 && pattern < patterns) begin
          #(ENABLE_DELAY) scan_en = 1'b0;
          #(PERIOD / 2 - ENABLE_DELAY) clocks(1'b0, 1'b0);
        end else begin
          #(PERIOD / 2) clocks(1'b0, 1'b0);
        end
      end
      if (pattern > 0) close_pattern(pattern - 1);
      if (pattern == patterns) break;

      // Capture
      // The expectation is taken from the data pins and gate enables just
      // before the edge, with scan_en already low.
      #(PERIOD / 2 - SAMPLE_LEAD) expect_capture(pattern);
      #(SAMPLE_LEAD) clocks(1'b1, 1'b1);
      #(ENABLE_DELAY) scan_en = 1'b1;
      #(PERIOD / 2 - ENABLE_DELAY) clocks(1'b0, 1'b1);
    end
    verdict();
    $finish;
  end

endmodule
