// Gate-level memory BIST testbench

`timescale 1ns/1ps

module gate_bist_tb;

  localparam logic [6:0] ADDR_BIST_CTRL = 7'h40;
  localparam logic [6:0] ADDR_BIST_STATUS = 7'h41;
  localparam logic [6:0] ADDR_CHIP_ID = 7'h42;
  localparam logic [15:0] CHIP_ID = 16'h7EC0;
  localparam logic [6:0] REG_STATUS = 7'h05;
  localparam int STATUS_READY = 3;

  // March C- makes 10 operations on each of the 256 words, through port A and then port B.
  localparam int MARCH_CYCLES = 2 * 10 * 256;
  localparam int BIST_POLLS = 40;
  localparam int READY_POLLS = 4;

  // The held read bits, their forces and FAULT_CASES come from the script.
  `include "sram_faults.svh"

  realtime core_period = 7.272;
  realtime afe_period = 60.38;
  realtime ring_period = 100.0;
  realtime time_limit;

  logic clk_core = 1'b0;
  logic clk_afe = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n = 1'b1;
  logic ring_sync = 1'b0;
  logic ring_din = 1'b0;
  wire ring_dout;
  wire [1:0] scan_out;

  string sram_names [3] = '{"u_coef0", "u_coef1", "u_hist"};
  logic [15:0] last_status;
  realtime frame_position7;
  realtime frame_end;
  bit fault_runs;
  int runs = 0;
  int failures = 0;

  tynset_chip dut (
    .clk_core(clk_core),
    .clk_afe(clk_afe),
    .clk_ring(clk_ring),
    .rst_n(rst_n),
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
    .ring_sync(ring_sync),
    .ring_din(ring_din),
    .ring_dout(ring_dout),
    .alarm_a(),
    .alarm_b(),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  // clocks, with unrelated phases
  initial begin
    #0.5;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #2.0;
    forever #(afe_period / 2.0) clk_afe = ~clk_afe;
  end

  initial begin
    #3.0;
    forever #(ring_period / 2.0) clk_ring = ~clk_ring;
  end

  // Allow 60 us for each BIST run and its polls
  initial begin
    fault_runs = $test$plusargs("sram_faults");
    time_limit = fault_runs ? (4 + FAULT_CASES) * 60.0e3 + 10.0e3 : 1.0e6;
    #(time_limit);
    $display("gate_bist: FAIL watchdog, the bench was still running at %0.1f ns", $realtime);
    $finish;
  end

  // Send one command frame and take the response to the previous one
  // The command is driven on falling edges, and each response bit is read a
  // quarter period after the rising edge that drives it.
  task automatic ring_frame(bit write, logic [6:0] address, logic [15:0] data, output logic [31:0] response);
    logic [31:0] command;
    command = {write, address, data, 8'h00};
    for (int position = 0; position < 32; position++) begin
      @(negedge clk_ring);
      ring_sync = (position == 0);
      ring_din = command[31 - position];
      @(posedge clk_ring);
      if (position == 7) frame_position7 = $realtime;
      if (position == 31) frame_end = $realtime;
      #(ring_period / 4.0);
      response[31 - position] = ring_dout;
    end
  endtask

  function automatic bit answers(logic [31:0] response, logic [6:0] address);
    return response[31] && response[30:24] == address;
  endfunction

  function automatic string side_name(int side);
    return (side == 0) ? "A" : "B";
  endfunction

  // Name the SRAMs of a fail field
  function automatic string fail_names(logic [5:0] fail);
    string names;
    names = "";
    for (int index = 0; index < 6; index++) begin
      if (fail[index]) begin
        if (names != "") names = {names, " "};
        names = {names, side_name(index / 3), " ", sram_names[index % 3]};
      end
    end
    if (names == "") names = "none";
    return names;
  endfunction

  // Run the BIST of one side
  // Problem is left empty when done comes for all three SRAMs no sooner than
  // March C- can end, nothing outside the side's bits changes and READY
  // returns after the clear. The fail bits are for the caller to judge.
  task automatic run_bist(int side, output logic [15:0] status, output string problem);
    logic [31:0] response;
    logic [2:0] done;
    logic [15:0] own_bits;
    realtime started;
    realtime not_done_after;
    realtime done_before;
    realtime issued_position7;
    realtime issued_end;
    realtime sampled_from;
    realtime sampled_to;
    bit seen;
    bit ready;
    int polls;

    // start
    ring_frame(1'b1, ADDR_BIST_CTRL, 16'(1 << side), response);
    started = frame_end;
    not_done_after = started;
    $display("gate_bist: %0.1f ns side %s BIST started", started, side_name(side));

    // poll until the side reports done
    // A response carries the value sampled during the previous frame, so
    // done came after position 7 of the last frame that read it low and
    // before the end of the frame that read it high.
    status = 16'h0000;
    problem = "";
    seen = 1'b0;
    polls = 0;
    issued_position7 = frame_position7;
    issued_end = frame_end;
    while (!seen && polls < BIST_POLLS) begin
      sampled_from = issued_position7;
      sampled_to = issued_end;
      ring_frame(1'b0, ADDR_BIST_STATUS, 16'd0, response);
      issued_position7 = frame_position7;
      issued_end = frame_end;
      polls++;
      if (answers(response, ADDR_BIST_STATUS)) begin
        status = response[23:8];
        if (status[3 * side +: 3] != 3'b000) seen = 1'b1;
        else not_done_after = sampled_from;
      end
    end
    if (!seen) begin
      problem = $sformatf("never reports done within %0d polls (%0.1f us)", polls, ($realtime - started) / 1000.0);
      return;
    end
    done_before = sampled_to;
    done = status[3 * side +: 3];
    $display("gate_bist: %0.1f ns side %s BIST_STATUS 0x%04h, done between %0d and %0d core cycles after the start",
             $realtime, side_name(side), status, int'((not_done_after - started) / core_period),
             int'((done_before - started) / core_period));

    // judge the run
    own_bits = (16'h0007 << (3 * side)) | (16'h0700 << (3 * side));
    if (done != 3'b111) begin
      problem = $sformatf("sets done for only some SRAMs (done %03b)", done);
    end else if (done_before < started + MARCH_CYCLES * core_period) begin
      problem = $sformatf("reports done within %0.0f core cycles, before a March C- run of %0d could end",
                          (done_before - started) / core_period, MARCH_CYCLES);
    end else if ((status & ~own_bits) != (last_status & ~own_bits)) begin
      problem = $sformatf("changed bits outside its own, BIST_STATUS 0x%04h from 0x%04h", status, last_status);
    end
    last_status = status;

    // wait for the memory clear after the run
    ready = 1'b0;
    for (int poll = 0; poll < READY_POLLS && !ready && problem == ""; poll++) begin
      ring_frame(1'b0, 7'(side * 16) | REG_STATUS, 16'd0, response);
      if (answers(response, 7'(side * 16) | REG_STATUS)) ready = response[8 + STATUS_READY];
    end
    if (problem == "" && !ready) problem = $sformatf("is not READY within %0d frames after its run", READY_POLLS);
  endtask

  // Run the BIST of one side with every SRAM sound
  task automatic run_side(int side);
    logic [15:0] status;
    logic [2:0] fail;
    string problem;

    runs++;
    run_bist(side, status, problem);
    fail = status[8 + 3 * side +: 3];
    if (problem == "" && fail != 3'b000) begin
      problem = "reports a failing SRAM:";
      for (int sram = 0; sram < 3; sram++) begin
        if (fail[sram]) problem = {problem, " ", sram_names[sram]};
      end
    end

    if (problem == "") begin
      $display("gate_bist: PASS side %s, March C- passes on u_coef0, u_coef1 and u_hist through both ports, READY after the clear",
               side_name(side));
    end else begin
      $display("gate_bist: FAIL side %s %s (BIST_STATUS 0x%04h)", side_name(side), problem, status);
      failures++;
    end
  endtask

  // Run the BIST of one side with one read bit held
  task automatic run_fault(int index);
    logic [15:0] status;
    logic [5:0] fail;
    logic [5:0] expected;
    string name;
    string problem;

    runs++;
    name = $sformatf("case %0d side %s %s port %s bit %0d held at %0d", index, side_name(fault_side[index]),
                     sram_names[fault_sram[index]], fault_port[index] ? "B" : "A", fault_bit[index],
                     fault_value[index]);
    hold_bit(index, 1'b1);
    run_bist(fault_side[index], status, problem);
    hold_bit(index, 1'b0);

    // only the held SRAM may fail
    fail = {status[13:11], status[10:8]};
    expected = 6'(1 << (3 * fault_side[index] + fault_sram[index]));
    if (problem == "" && fail != expected) begin
      problem = $sformatf("gives fail bits %s, expected %s alone", fail_names(fail), fail_names(expected));
    end

    if (problem == "") begin
      $display("gate_bist: PASS %s, only its fail bit is set (BIST_STATUS 0x%04h)", name, status);
    end else begin
      $display("gate_bist: FAIL %s: side %s %s (BIST_STATUS 0x%04h)", name, side_name(fault_side[index]), problem,
               status);
      failures++;
    end
  endtask

  initial begin
    logic [31:0] response;

    // reset
    // The RTL's assertions are off until rst_n rises, because registers
    // whose reset input starts low take it only at their first clock edge.
    $assertoff(0, dut);
    #0.1;
    rst_n = 1'b0;
    $display("gate_bist: clocks at %0.3f, %0.2f and %0.1f ns, rst_n low", core_period, afe_period, ring_period);
    $display("gate_bist: plan %0d BIST runs", fault_runs ? 4 + FAULT_CASES : 2);
    #(500.0);
    rst_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    $asserton(0, dut);

    // check the ring and the reset status
    ring_frame(1'b0, ADDR_CHIP_ID, 16'd0, response);
    ring_frame(1'b0, ADDR_BIST_STATUS, 16'd0, response);
    if (!answers(response, ADDR_CHIP_ID) || response[23:8] != CHIP_ID) begin
      $display("gate_bist: FAIL ring, CHIP_ID read gives response 0x%08h", response);
      $finish;
    end
    ring_frame(1'b0, ADDR_CHIP_ID, 16'd0, response);
    if (!answers(response, ADDR_BIST_STATUS) || response[23:8] != 16'h0000) begin
      $display("gate_bist: FAIL ring, BIST_STATUS after reset gives response 0x%08h", response);
      $finish;
    end
    last_status = 16'h0000;
    $display("gate_bist: %0.1f ns ring answers, CHIP_ID 0x%04h, BIST_STATUS 0x0000 after reset", $realtime, CHIP_ID);

    // each side in turn
    run_side(0);
    run_side(1);

    // each held bit, with a clean run of the side after its cases so that
    // the other side's cases start from its clear fail bits
    if (fault_runs) begin
      for (int side = 0; side < 2; side++) begin
        for (int index = 0; index < FAULT_CASES; index++) begin
          if (fault_side[index] == side) run_fault(index);
        end
        run_side(side);
      end
    end

    $display("gate_bist: bench done at %0.1f ns, %0d of %0d BIST runs failed", $realtime, failures, runs);
    $finish;
  end

endmodule
