// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CORE_PERIOD = 7.272;
  localparam realtime AFE_PERIOD = 60.38;
  localparam realtime RING_PERIOD = 100.0;
  localparam realtime RESET_START = 50.0;
  localparam realtime RESET_LENGTH = 200.0;
  localparam int RING_CYCLES = 300;
  localparam int OUTPUTS = 10;

  logic clk_core = 1'b0;
  logic clk_afe = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n = 1'bx;
  logic [1:0] adc_data = 2'b00;
  logic [1:0] adc_sync = 2'b00;
  logic frm_sync = 1'b0;
  logic frm_tx_data = 1'b0;
  logic ring_sync = 1'b0;
  logic ring_din = 1'b0;

  wire [1:0] dac_data;
  wire [1:0] dac_sync;
  wire frm_rx_data;
  wire ring_dout;
  wire alarm_a;
  wire alarm_b;
  wire [1:0] scan_out;

  bit no_reset;
  int dac_frames [2] = '{0, 0};
  int valid_slots [2] = '{0, 0};
  int passed = 0;
  int failed = 0;
  logic [31:0] response;
  bit checking = 1'b0;
  bit running = 1'b1;
  string output_names [OUTPUTS] = '{
    "afe_a_dac_data", "afe_a_dac_sync", "afe_b_dac_data", "afe_b_dac_sync", "frm_rx_data",
    "ring_dout", "alarm_a", "alarm_b", "scan_out[0]", "scan_out[1]"
  };

  tynset_chip dut (
    .clk_core(clk_core),
    .clk_afe(clk_afe),
    .clk_ring(clk_ring),
    .rst_n(rst_n),
    .afe_a_adc_data(adc_data[0]),
    .afe_a_adc_sync(adc_sync[0]),
    .afe_a_dac_data(dac_data[0]),
    .afe_a_dac_sync(dac_sync[0]),
    .afe_b_adc_data(adc_data[1]),
    .afe_b_adc_sync(adc_sync[1]),
    .afe_b_dac_data(dac_data[1]),
    .afe_b_dac_sync(dac_sync[1]),
    .frm_sync(frm_sync),
    .frm_tx_data(frm_tx_data),
    .frm_rx_data(frm_rx_data),
    .ring_sync(ring_sync),
    .ring_din(ring_din),
    .ring_dout(ring_dout),
    .alarm_a(alarm_a),
    .alarm_b(alarm_b),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  // Clock gate pins
  // On a netlist the generated file lists the GATE and SCE pins of every
  // clock gate cell, with GATE_PINS, gate_pins, gate_names and CLOCK_GATES.
`ifdef NETLIST
  `include "clock_gates.svh"
`else
  localparam int GATE_PINS = 4;
  string gate_names [GATE_PINS] = '{
    "u_gate_core_a.enable", "u_gate_afe_a.enable", "u_gate_core_b.enable", "u_gate_afe_b.enable"
  };
  wire [GATE_PINS-1:0] gate_pins = {
    dut.u_core.u_gate_afe_b.enable, dut.u_core.u_gate_core_b.enable,
    dut.u_core.u_gate_afe_a.enable, dut.u_core.u_gate_core_a.enable
  };
`endif

  localparam int SIGNALS = OUTPUTS + GATE_PINS;
  int unknown_count [SIGNALS];
  realtime first_unknown [SIGNALS];
  string names [SIGNALS];

  wire [SIGNALS-1:0] watched = {
    gate_pins,
    scan_out[1], scan_out[0], alarm_b, alarm_a, ring_dout, frm_rx_data,
    dac_sync[1], dac_data[1], dac_sync[0], dac_data[0]
  };

  // Clocks
  // The phases differ, so that no two clocks share an edge.
  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #2.9;
    forever #(AFE_PERIOD / 2) clk_afe = ~clk_afe;
  end

  initial begin
    #4.1;
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  // Count the unknown signals
  function automatic void look();
    if (!checking) return;
    for (int k = 0; k < SIGNALS; k++) begin
      if ($isunknown(watched[k])) begin
        if (unknown_count[k] == 0) first_unknown[k] = $realtime;
        unknown_count[k]++;
      end
    end
  endfunction

  // Look at every change and every clock edge
  always @(watched or checking) look();
  always @(posedge clk_core or posedge clk_afe or posedge clk_ring) look();

  // Send one ring command and take the response frame beside it
  // Output bit q follows the edge that samples input position q, so it is
  // read at the falling edge after that.
  task automatic ring_command(input bit write, input logic [6:0] address, input logic [15:0] data,
                              output logic [31:0] response);
    logic [31:0] frame;
    frame = {write, address, data, 8'h00};
    for (int position = 0; position < 32; position++) begin
      @(negedge clk_ring);
      if (position > 0) response[32 - position] = ring_dout;
      ring_sync = (position == 0);
      ring_din = frame[31 - position];
    end
    @(negedge clk_ring);
    response[0] = ring_dout;
    ring_sync = 1'b0;
    ring_din = 1'b0;
  endtask

  // Count the DAC frames
  always @(posedge dac_sync[0]) if (checking) dac_frames[0]++;
  always @(posedge dac_sync[1]) if (checking) dac_frames[1]++;

  // Drive the AFE and framer frames and count the valid decisions
  initial begin
    int position;
    position = 0;
    wait (checking);
    repeat (8) @(negedge clk_afe);
    while (running) begin
      @(negedge clk_afe);
      if (position == 25 && frm_rx_data === 1'b1) valid_slots[0]++;
      if (position == 27 && frm_rx_data === 1'b1) valid_slots[1]++;
      adc_sync = {2{position == 0}};
      adc_data = 2'($urandom);
      frm_sync = (position == 0);
      frm_tx_data = 1'($urandom);
      position = (position + 1) % 32;
    end
  end

  initial begin
    no_reset = $test$plusargs("no_reset");
    for (int k = 0; k < SIGNALS; k++) begin
      unknown_count[k] = 0;
      names[k] = k < OUTPUTS ? output_names[k] : gate_names[k - OUTPUTS];
    end
    $display("four_state: reset %s, then %0d ring clocks", no_reset ? "left out" : "of 200 ns", RING_CYCLES);

    // Reset
    #(RESET_START);
    if (!no_reset) begin
      rst_n = 1'b0;
      #(RESET_LENGTH);
    end
    rst_n = 1'b1;
    checking = 1'b1;
    $display("four_state: reset released at %0.1f ns", $realtime);

    // Activate both sides and read the chip identifier
    repeat (4) @(negedge clk_ring);
    ring_command(1'b1, 7'h00, 16'h0001, response);
    ring_command(1'b1, 7'h10, 16'h0001, response);
    $display("four_state: both sides activated at %0.1f ns", $realtime);
    ring_command(1'b0, 7'h42, 16'h0000, response);
    ring_command(1'b0, 7'h05, 16'h0000, response);

    // Run
    repeat (RING_CYCLES - 4 * 33 - 4) @(posedge clk_ring);
    running = 1'b0;
    checking = 1'b0;
    $display("four_state: stopped at %0.1f ns", $realtime);

    // Report each signal
    // A netlist has too many gate pins for a line each, so only the
    // unknown ones are named, and one line covers the known ones.
    for (int k = 0; k < SIGNALS; k++) begin
      if (unknown_count[k] == 0) begin
`ifdef NETLIST
        if (k >= OUTPUTS) continue;
`endif
        $display("four_state: PASS %s known after reset", names[k]);
        passed++;
      end else begin
        $display("four_state: FAIL %s unknown %0d times, first at %0.1f ns", names[k], unknown_count[k], first_unknown[k]);
        failed++;
      end
    end
`ifdef NETLIST
    begin
      int known;
      known = 0;
      for (int k = OUTPUTS; k < SIGNALS; k++) known += unknown_count[k] == 0;
      if (known == GATE_PINS) begin
        $display("four_state: PASS GATE and SCE of all %0d clock gates known after reset", CLOCK_GATES);
        passed++;
      end
    end
`endif

    // Show that the chip ran
    // Known outputs prove little unless the sides worked meanwhile.
    if (response[31:24] == 8'hc2 && response[23:8] == 16'h7ec0) begin
      $display("four_state: PASS CHIP_ID reads 0x7ec0");
      passed++;
    end else begin
      $display("four_state: FAIL the CHIP_ID response is 0x%08h", response);
      failed++;
    end
    if (dac_frames[0] > 0 && dac_frames[1] > 0 && valid_slots[0] > 0 && valid_slots[1] > 0) begin
      $display("four_state: PASS %0d and %0d DAC frames, %0d and %0d valid decisions", dac_frames[0], dac_frames[1],
               valid_slots[0], valid_slots[1]);
      passed++;
    end else begin
      $display("four_state: FAIL %0d and %0d DAC frames, %0d and %0d valid decisions", dac_frames[0], dac_frames[1],
               valid_slots[0], valid_slots[1]);
      failed++;
    end
    $display("four_state: bench done, %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
