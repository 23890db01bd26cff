// Idle clock testbench

`timescale 1ns/1ps

module idle_clocks_tb;

  localparam logic [6:0] ADDR_CHIP_ID = 7'h42;
  localparam logic [15:0] CHIP_ID = 16'h7EC0;
  localparam logic [6:0] REG_CTRL = 7'h00;
  localparam logic [6:0] REG_MU_ECHO = 7'h01;
  localparam logic [6:0] REG_MU_FFE = 7'h02;
  localparam logic [6:0] REG_THRESH = 7'h03;
  localparam logic [6:0] REG_CLIP = 7'h04;
  localparam logic [6:0] REG_STATUS = 7'h05;
  localparam logic [6:0] REG_PASS_CYCLES = 7'h06;
  localparam int STATUS_READY = 3;

  // A deactivation lets the pass, its equalizer work and the DAC frame in
  // progress finish, which takes less than two symbols.
  localparam int SETTLE_SYMBOLS = 4;
  localparam int WINDOW_SYMBOLS = 50;
  localparam int WINDOWS = 5;
  localparam int READY_POLLS = 8;

  realtime core_period = 7.272;
  realtime afe_period = 60.38;
  realtime ring_period = 100.0;
  realtime symbol_period = 32 * 60.38;

  logic clk_core = 1'b0;
  logic clk_afe = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n = 1'b1;
  logic [1:0] adc_data = 2'b00;
  logic [1:0] adc_sync = 2'b00;
  wire [1:0] dac_data;
  wire [1:0] dac_sync;
  logic frm_sync = 1'b0;
  logic frm_tx_data = 1'b0;
  wire frm_rx_data;
  logic ring_sync = 1'b0;
  logic ring_din = 1'b0;
  wire ring_dout;
  wire [1:0] scan_out;

  string gate_names [4] = '{"core", "AFE", "core", "AFE"};
  realtime frame_end;
  realtime ctrl_written [2] = '{0.0, 0.0};
  bit [1:0] last_active = 2'b00;
  bit traffic = 1'b0;
  int failures = 0;
  int verdicts = 0;

  // edge counts since reset
  int gated_edges [4] = '{0, 0, 0, 0};
  int core_edges = 0;
  int afe_edges = 0;
  int dac_frames [2] = '{0, 0};
  realtime last_gated_edge [4] = '{0.0, 0.0, 0.0, 0.0};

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

  initial begin
    #(1.0e6);
    $display("idle_clocks: FAIL watchdog, the bench was still running at %0.1f ns", $realtime);
    $finish;
  end

  // Count the edges of the gate outputs, the free clocks and the DAC frames
  // The gate outputs are the GCLK pins of the clock gate cells, which keep
  // their RTL instance names in the netlist.
`ifdef NETLIST
  always @(posedge dut.\u_core.u_gate_core_a.u_cell .GCLK ) begin gated_edges[0]++; last_gated_edge[0] = $realtime; end
  always @(posedge dut.\u_core.u_gate_afe_a.u_cell .GCLK ) begin gated_edges[1]++; last_gated_edge[1] = $realtime; end
  always @(posedge dut.\u_core.u_gate_core_b.u_cell .GCLK ) begin gated_edges[2]++; last_gated_edge[2] = $realtime; end
  always @(posedge dut.\u_core.u_gate_afe_b.u_cell .GCLK ) begin gated_edges[3]++; last_gated_edge[3] = $realtime; end
`else
  always @(posedge dut.u_core.u_gate_core_a.u_cell.GCLK) begin gated_edges[0]++; last_gated_edge[0] = $realtime; end
  always @(posedge dut.u_core.u_gate_afe_a.u_cell.GCLK) begin gated_edges[1]++; last_gated_edge[1] = $realtime; end
  always @(posedge dut.u_core.u_gate_core_b.u_cell.GCLK) begin gated_edges[2]++; last_gated_edge[2] = $realtime; end
  always @(posedge dut.u_core.u_gate_afe_b.u_cell.GCLK) begin gated_edges[3]++; last_gated_edge[3] = $realtime; end
`endif

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_afe) afe_edges++;
  always @(posedge dac_sync[0]) dac_frames[0]++;
  always @(posedge dac_sync[1]) dac_frames[1]++;

  // Hold side A's core gate enable high for the planted fault
  initial begin
    if ($test$plusargs("hold_gate_open")) begin
      $display("idle_clocks: fault planted, the enable of side A's core clock gate is forced high");
`ifdef NETLIST
      force dut.\u_core.u_gate_core_a.u_cell .GATE = 1'b1;
`else
      force dut.u_core.u_gate_core_a.u_cell.GATE = 1'b1;
`endif
    end
  end

  // ADC frames of random samples, side B 11 clocks after side A
  task automatic drive_adc(int side, int offset);
    logic [13:0] sample0;
    logic [13:0] sample1;
    repeat (offset) @(negedge clk_afe);
    forever begin
      sample0 = 14'($urandom_range(0, 4095)) - 14'd2048;
      sample1 = 14'($urandom_range(0, 4095)) - 14'd2048;
      for (int position = 0; position < 32; position++) begin
        @(negedge clk_afe);
        adc_sync[side] = traffic && (position == 0);
        if (position <= 13) adc_data[side] = traffic && sample0[13 - position];
        else if (position >= 16 && position <= 29) adc_data[side] = traffic && sample1[29 - position];
        else adc_data[side] = 1'b0;
      end
    end
  endtask

  initial drive_adc(0, 0);
  initial drive_adc(1, 11);

  // framer frames of random transmit samples for both sides
  initial begin
    logic [23:0] slots;
    repeat (5) @(negedge clk_afe);
    forever begin
      slots = 24'($urandom);
      for (int position = 0; position < 32; position++) begin
        @(negedge clk_afe);
        frm_sync = traffic && (position == 0);
        frm_tx_data = traffic && (position < 24) && slots[23 - position];
      end
    end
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

  function automatic logic [6:0] side_register(int side, logic [6:0] offset);
    return 7'(side * 16) | offset;
  endfunction

  function automatic string state_name(bit active);
    if (active) return "active";
    return "inactive";
  endfunction

  function automatic string activity(bit [1:0] active);
    return $sformatf("A %s, B %s", state_name(active[0]), state_name(active[1]));
  endfunction

  // Write a register and check the value that the response carries
  task automatic write_register(logic [6:0] address, logic [15:0] data);
    logic [31:0] response;
    ring_frame(1'b1, address, data, response);
    ring_frame(1'b0, ADDR_CHIP_ID, 16'd0, response);
    if (!answers(response, address) || response[23:8] != data) begin
      $display("idle_clocks: FAIL ring, write of 0x%04h to 0x%02h gives response 0x%08h", data, address, response);
      $finish;
    end
  endtask

  // Set both sides' activity
  task automatic set_activity(bit [1:0] active);
    for (int side = 0; side < 2; side++) begin
      write_register(side_register(side, REG_CTRL), 16'(active[side]));
      ctrl_written[side] = frame_end - 32 * ring_period;
    end
    $display("idle_clocks: %0.1f ns %s", frame_end, activity(active));
  endtask

  // Count the gated edges over a window while the ring runs, and judge each side
  // The ring reads CHIP_ID and each side's PASS_CYCLES in turn, so that it
  // stays busy and shows whether the side completes passes.
  task automatic window(int number, bit [1:0] active);
    logic [31:0] response;
    logic [6:0] reads [3];
    logic [6:0] previous;
    int gated_from [4];
    int gated [4];
    int dac_from [2];
    int dac [2];
    int core_from;
    int afe_from;
    int core;
    int afe;
    int pass_reads [2];
    int passes [2];
    int ring_errors;
    int read_side;
    realtime stop;
    string problem;

    // let the work in progress end, then clear PASS_CYCLES
    #(SETTLE_SYMBOLS * symbol_period);
    for (int side = 0; side < 2; side++) begin
      if (last_active[side] && !active[side]) begin
        $display("idle_clocks: side %s gated core and AFE clocks last ticked at %0.1f and %0.1f ns, %0.1f and %0.1f ns after its CTRL write",
                 side_name(side), last_gated_edge[2 * side], last_gated_edge[2 * side + 1],
                 last_gated_edge[2 * side] - ctrl_written[side], last_gated_edge[2 * side + 1] - ctrl_written[side]);
      end
    end
    last_active = active;
    ring_frame(1'b0, side_register(0, REG_PASS_CYCLES), 16'd0, response);
    ring_frame(1'b0, side_register(1, REG_PASS_CYCLES), 16'd0, response);

    // count over the window
    gated_from = gated_edges;
    dac_from = dac_frames;
    core_from = core_edges;
    afe_from = afe_edges;
    pass_reads = '{0, 0};
    passes = '{0, 0};
    ring_errors = 0;
    reads[0] = ADDR_CHIP_ID;
    reads[1] = side_register(0, REG_PASS_CYCLES);
    reads[2] = side_register(1, REG_PASS_CYCLES);
    previous = side_register(1, REG_PASS_CYCLES);
    stop = $realtime + WINDOW_SYMBOLS * symbol_period;
    for (int frame = 0; $realtime < stop; frame++) begin
      ring_frame(1'b0, reads[frame % 3], 16'd0, response);
      if (frame == 0) begin
        // The first response belongs to the clearing read before the window.
      end else if (!answers(response, previous)) begin
        ring_errors++;
      end else if (previous == ADDR_CHIP_ID) begin
        if (response[23:8] != CHIP_ID) ring_errors++;
      end else begin
        read_side = (previous == side_register(1, REG_PASS_CYCLES)) ? 1 : 0;
        pass_reads[read_side]++;
        if (response[23:8] != 16'd0) passes[read_side]++;
      end
      previous = reads[frame % 3];
    end
    for (int gate = 0; gate < 4; gate++) gated[gate] = gated_edges[gate] - gated_from[gate];
    dac[0] = dac_frames[0] - dac_from[0];
    dac[1] = dac_frames[1] - dac_from[1];
    core = core_edges - core_from;
    afe = afe_edges - afe_from;
    $display("idle_clocks: %0.1f ns window %0d (%s) of %0d core and %0d AFE clocks: gated edges %0d, %0d, %0d and %0d, DAC frames %0d and %0d",
             $realtime, number, activity(active), core, afe, gated[0], gated[1], gated[2], gated[3], dac[0], dac[1]);

    // the ring
    verdicts++;
    if (ring_errors == 0) begin
      $display("idle_clocks: PASS ring in window %0d, every response answers its command", number);
    end else begin
      $display("idle_clocks: FAIL ring in window %0d, %0d responses wrong", number, ring_errors);
      failures++;
    end

    // each side
    for (int side = 0; side < 2; side++) begin
      verdicts++;
      problem = "";
      if (active[side]) begin
        // an open gate passes every edge, give or take the one at each end of the window
        for (int gate = 2 * side; gate < 2 * side + 2; gate++) begin
          if (gated[gate] < ((gate % 2) ? afe : core) - 2) begin
            problem = {problem, $sformatf(", gated %s clock gives %0d of %0d edges", gate_names[gate], gated[gate],
                                          (gate % 2) ? afe : core)};
          end
        end
        if (dac[side] < afe / 32 - 2) problem = {problem, $sformatf(", %0d DAC frames in %0d symbols", dac[side], afe / 32)};
        if (passes[side] != pass_reads[side] || pass_reads[side] == 0) begin
          problem = {problem, $sformatf(", %0d of %0d PASS_CYCLES reads show a pass", passes[side], pass_reads[side])};
        end
        if (problem == "") begin
          $display("idle_clocks: PASS side %s active in window %0d, both gated clocks run, %0d DAC frames, a pass between every two PASS_CYCLES reads",
                   side_name(side), number, dac[side]);
        end
      end else begin
        for (int gate = 2 * side; gate < 2 * side + 2; gate++) begin
          if (gated[gate] != 0) problem = {problem, $sformatf(", gated %s clock gives %0d edges", gate_names[gate], gated[gate])};
        end
        if (dac[side] != 0 || dac_sync[side] !== 1'b0) problem = {problem, $sformatf(", %0d DAC frames", dac[side])};
        if (passes[side] != 0) problem = {problem, $sformatf(", %0d PASS_CYCLES reads show a pass", passes[side])};
        if (problem == "") begin
          $display("idle_clocks: PASS side %s inactive in window %0d, no edge of its gated core and AFE clocks in %0d symbols, no DAC frame, no pass",
                   side_name(side), number, afe / 32);
        end
      end
      if (problem != "") begin
        $display("idle_clocks: FAIL side %s %s in window %0d%s", side_name(side), state_name(active[side]), number, problem);
        failures++;
      end
    end
  endtask

  initial begin
    logic [31:0] response;
    bit [1:0] ready;

    // reset
    // The RTL's assertions are off until rst_n rises, because registers
    // whose reset input starts low take it only at their first clock edge.
    $assertoff(0, dut);
    #0.1;
    rst_n = 1'b0;
    $display("idle_clocks: clocks at %0.3f, %0.2f and %0.1f ns, rst_n low", core_period, afe_period, ring_period);
    $display("idle_clocks: plan %0d verdicts", 3 * WINDOWS);
    #(500.0);
    rst_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    $asserton(0, dut);
    traffic = 1'b1;

    // check the ring and wait for both memory clears
    ring_frame(1'b0, ADDR_CHIP_ID, 16'd0, response);
    ready = 2'b00;
    for (int poll = 0; poll < READY_POLLS && ready != 2'b11; poll++) begin
      ring_frame(1'b0, side_register(poll % 2, REG_STATUS), 16'd0, response);
      if (poll == 0 && (!answers(response, ADDR_CHIP_ID) || response[23:8] != CHIP_ID)) begin
        $display("idle_clocks: FAIL ring, CHIP_ID read gives response 0x%08h", response);
        $finish;
      end
      if (answers(response, side_register(1 - poll % 2, REG_STATUS))) ready[1 - poll % 2] = response[8 + STATUS_READY];
    end
    if (ready != 2'b11) begin
      $display("idle_clocks: FAIL READY %02b after %0d polls, the memory clears do not end", ready, READY_POLLS);
      $finish;
    end
    $display("idle_clocks: %0.1f ns ring answers, both sides READY", $realtime);

    // settings of both sides
    for (int side = 0; side < 2; side++) begin
      write_register(side_register(side, REG_MU_ECHO), 16'h0800);
      write_register(side_register(side, REG_MU_FFE), 16'h0080);
      write_register(side_register(side, REG_THRESH), 16'h0030);
      write_register(side_register(side, REG_CLIP), 16'h0020);
    end
    $display("idle_clocks: %0.1f ns settings written", $realtime);

    // both idle, both active, each side alone, both idle
    window(0, 2'b00);
    set_activity(2'b11);
    window(1, 2'b11);
    set_activity(2'b10);
    window(2, 2'b10);
    set_activity(2'b01);
    window(3, 2'b01);
    set_activity(2'b00);
    window(4, 2'b00);

    $display("idle_clocks: bench done at %0.1f ns, %0d of %0d verdicts failed", $realtime, failures, verdicts);
    $finish;
  end

endmodule
