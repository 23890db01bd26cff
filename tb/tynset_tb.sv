// Tynset-EC top-level testbench

`timescale 1ns/1ps

module tynset_tb;

  // sizes
  localparam int MAX_FRAMES = 2048;
  localparam int MAX_SYMBOLS = 512;
  localparam int VARIANTS = 5;
  localparam int MAX_SETTINGS = 8;
  localparam realtime NEVER = 1.0e12;
  localparam int NO_EDGE = 32'h3fff_ffff;

  // vector cases
  localparam int CASE_ECHO = 0;
  localparam int CASE_IMPULSE = 1;
  localparam int CASE_TRAIN = 2;
  localparam int CASE_VIRUS_A = 3;
  localparam int CASE_VIRUS_B = 4;
  localparam int CASE_SETTINGS_INACTIVE = 5;
  localparam int CASE_SETTINGS_RESET = 6;
  localparam int CASE_SETTINGS_PASS = 7;
  localparam int CASES = 8;

  // frame plan
  localparam int NONE = -1;
  localparam int FREE = -2;
  localparam int DAC_OFF = 0;
  localparam int DAC_ON = 1;
  localparam int DAC_FREE = 2;

  // reset state of a side's AFE domain
  localparam int RUNNING = 0;
  localparam int SETTLING = 1;
  localparam int HELD = 2;

  // registers
  localparam int REG_CTRL = 0;
  localparam int REG_MU_ECHO = 1;
  localparam int REG_MU_FFE = 2;
  localparam int REG_THRESH = 3;
  localparam int REG_CLIP = 4;
  localparam int REG_STATUS = 5;
  localparam int REG_PASS_CYCLES = 6;
  localparam int REG_LEVEL = 7;
  localparam logic [6:0] ADDR_BIST_CTRL = 7'h40;
  localparam logic [6:0] ADDR_BIST_STATUS = 7'h41;
  localparam logic [6:0] ADDR_CHIP_ID = 7'h42;
  localparam logic [15:0] CHIP_ID = 16'h7EC0;
  localparam logic [15:0] CTRL_ACTIVE = 16'h0001;
  localparam logic [15:0] CTRL_SOFT_RESET = 16'h0002;
  localparam logic [15:0] CTRL_TRAIN = 16'h0004;

  // expected response kinds
  localparam int KIND_EXACT = 0;
  localparam int KIND_STATUS = 1;
  localparam int KIND_PASS = 2;
  localparam int KIND_LEVEL = 3;
  localparam int KIND_BIST = 4;
  localparam int KIND_SKIP = 5;

  // reset sweep kinds and transfers
  localparam int SWEEP_RST = 0;
  localparam int SWEEP_SOFT_A = 1;
  localparam int SWEEP_SOFT_B = 2;
  localparam int SWEEP_SOFT_BOTH = 3;
  localparam int SWEEP_RST_SOFT = 4;
  localparam int SWEEP_KINDS = 5;
  localparam int XFER_SETTINGS = 0;
  localparam int XFER_READ = 1;
  localparam int XFER_ACK = 2;
  localparam int XFER_SYMBOL = 3;
  localparam int XFER_QUEUE_WRITE = 4;
  localparam int XFER_QUEUE_READ = 5;
  localparam int XFERS = 6;
  localparam int SWEEP_BINS = 14;
  localparam int EVENTS = 128;
  localparam int CURRENT = 32;

  // The 16-tap equalizer writes a symbol's decision into the queue on the 289th core edge after the
  // first edge that samples the symbol toggle. The documents only bound this (80 cycles after S + 263),
  // so the sweep takes the schedule's value to place resets on the queue's write pointer.
  localparam int QUEUE_WRITE_CYCLES = 289;

  typedef struct {
    logic [11:0] y;
    bit impulse;
    realtime t29;
    int symbol;
  } decision_t;

  typedef struct {
    realtime from_time;
    realtime to_time;
    int state;
  } window_t;

  typedef struct {
    realtime done_lo;
    realtime done_hi;
    int detections;
    logic [15:0] level;
    bit aborted;
  } pass_t;

  typedef struct {
    realtime at_lo;
    realtime at_hi;
    int overrun;
    int lost;
    bit overflow;
  } event_t;

  typedef struct {
    realtime from_time;
    realtime to_time;
  } clear_t;

  typedef struct {
    realtime change_lo;
    realtime change_hi;
    bit value;
  } step_t;

  typedef struct {
    int xfer;
    int edge_index;
  } transfer_t;

  typedef struct {
    bit write;
    logic [6:0] addr;
    logic [15:0] data;
    int cut;
    realtime at;
    int id;
    bit filler;
    int gap;
  } command_t;

  typedef struct {
    bit present;
    bit write;
    logic [6:0] addr;
    int kind;
    int side;
    int id;
    logic [15:0] value;
    int ready;
    int overrun;
    int overflow;
    int lost_lo;
    int lost_hi;
    int impulses_lo;
    int impulses_hi;
    bit impulses_skip;
    int pass_mode;
    logic [7:0][15:0] levels;
    int level_count;
    int done_a;
    int done_b;
    realtime t7;
    realtime t31;
  } response_t;

  // chip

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
  wire [1:0] alarm;
  logic test_mode = 1'b0;
  wire [1:0] scan_out;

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
    .alarm_a(alarm[0]),
    .alarm_b(alarm[1]),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  // run state

  string test = "";
  int seed = 1;
  int mismatches = 0;
  int max_mismatches = 10;
  bit verbose = 1'b0;
  bit stopping = 1'b0;
  bit finished = 1'b0;
  bit checking = 1'b0;
  bit clocks_running = 1'b0;
  realtime core_period = 7.272;
  realtime afe_period = 60.38;
  realtime ring_period = 100.0;
  realtime core_phase = 1.0;
  realtime afe_phase = 1.0;
  realtime ring_phase = 1.0;
  realtime symbol_time = 1932.16;
  realtime watchdog_us = 3000.0;
  real latency_min = 1.75;
  real latency_max = 3.75;
  int afe_edges = 0;
  int ring_edges = 0;
  logic [31:0] plan_state = 32'h1234_5678;
  logic [31:0] data_state = 32'h8765_4321;

  // vectors
  logic [75:0] case_symbols [CASES][MAX_SYMBOLS];
  logic [71:0] case_settings [CASES][MAX_SETTINGS];
  int case_length [CASES];
  int case_setting_count [CASES];
  logic [75:0] load_symbols [MAX_SYMBOLS];
  logic [71:0] load_settings [MAX_SETTINGS];

  // ADC ports and their plan
  int adc_frame [2];
  int adc_pos [2];
  int adc_next_edge [2];
  int adc_length [2][MAX_FRAMES];
  int adc_start [2][MAX_FRAMES];
  logic [13:0] adc_sample0 [2];
  logic [13:0] adc_sample1 [2];
  int plan_dac [2][MAX_FRAMES];
  int plan_case [2][MAX_FRAMES];
  int plan_index [2][MAX_FRAMES];

  // DAC expectation
  int dac_mode [2];
  logic [11:0] dac_candidate [2][4];
  bit dac_alive [2][4];
  int dac_candidates [2];
  logic [11:0] latest [2][4];
  int latest_count [2];
  realtime latest_time [2];

  // framer port
  int frm_frame = -1;
  int frm_pos = -1;
  int frm_next_edge = NO_EDGE;
  int frm_length = 32;
  int frm_frame_start = 0;
  logic [11:0] frm_slot [2];
  logic [31:0] rx_bits = 32'd0;
  int rx_count = 0;
  realtime rx_start = 0.0;
  bit rx_settling [2];
  int rx_held [2];
  int valid_count [2];
  int valid_at [2][MAX_FRAMES];

  // register ring
  command_t ring_queue [$];
  command_t ring_current;
  int ring_pos = -1;
  int ring_length = 32;
  int ring_next_edge = NO_EDGE;
  int ring_next_id = 1;
  int ring_done_id = 0;
  int filler_index = 0;
  realtime ring_t7 = 0.0;
  realtime ring_done_t7 [int];
  realtime ring_done_t31 [int];
  logic [15:0] ring_seen [int];
  response_t response_last;
  response_t response_shown;
  logic [31:0] response_bits = 32'd0;

  // register model
  logic [15:0] setting [2][5];
  bit bist_running [2];

  // side knowledge
  decision_t expected [2][$];
  realtime expected_clear_at [2];
  window_t resets [2][$];
  clear_t chip_resets [$];
  bit chip_bypass [$];
  pass_t passes [2][$];
  event_t events [2][$];
  clear_t status_clears [2][$];
  clear_t pass_clears [2][$];
  step_t ready_steps [2][$];
  step_t done_steps [2][$];
  bit side_free [2];
  int variant_start [2][VARIANTS];
  bit variant_held [2][VARIANTS];
  int accepted [2];
  realtime first_t29 [2];
  realtime last_t29 [2];
  int active_from [2];
  int pass_figure = 0;

  // reset sweep
  int sweep_hits [SWEEP_KINDS][XFERS][2][SWEEP_BINS];
  realtime restarted_at [2];
  realtime decided_at [2];
  realtime decision_due [2];
  int option_cut [2];
  int option_base [2];
  int option_first [2][CURRENT + 1];
  realtime option_decided [2][CURRENT + 1];
  transfer_t option_events [2][CURRENT + 1][EVENTS];
  int option_count [2][CURRENT + 1];

  // helpers

  function automatic logic [31:0] shuffle(logic [31:0] value);
    logic [31:0] v = value;
    v ^= v << 13;
    v ^= v >> 17;
    v ^= v << 5;
    return v;
  endfunction

  function automatic logic [31:0] plan_random();
    plan_state = shuffle(plan_state);
    return plan_state;
  endfunction

  function automatic logic [31:0] data_random();
    data_state = shuffle(data_state);
    return data_state;
  endfunction

  function automatic int pick(int lo, int hi);
    return lo + int'(plan_random() % 32'(hi - lo + 1));
  endfunction

  function automatic string side_name(int s);
    return (s == 0) ? "A" : "B";
  endfunction

  function automatic void mismatch(string what);
    mismatches++;
    $error("run %s: %s", test, what);
    if (mismatches >= max_mismatches) stopping = 1'b1;
  endfunction

  function automatic void plan_fault(string what);
    mismatch({"bench plan: ", what});
  endfunction

  function automatic realtime core_time(int k);
    return core_phase + (k - 1) * core_period;
  endfunction

  function automatic realtime afe_time(int k);
    return afe_phase + (k - 1) * afe_period;
  endfunction

  function automatic realtime ring_time(int k);
    return ring_phase + (k - 1) * ring_period;
  endfunction

  function automatic int afe_edge_after(realtime t);
    return $rtoi($floor((t - afe_phase) / afe_period + 1.0e-6)) + 2;
  endfunction

  function automatic int ring_edge_after(realtime t);
    return $rtoi($floor((t - ring_phase) / ring_period + 1.0e-6)) + 2;
  endfunction

  function automatic int core_edge_after(realtime t);
    return $rtoi($floor((t - core_phase) / core_period + 1.0e-6)) + 2;
  endfunction

  function automatic logic [6:0] side_addr(int s, int index);
    return 7'(s * 16 + index);
  endfunction

  // move a time away from every clock edge
  function automatic realtime clear_of_edges(realtime t);
    realtime u = t;
    for (int tries = 0; tries < 200; tries++) begin
      realtime dc = u - core_time(core_edge_after(u) - 1);
      realtime da = u - afe_time(afe_edge_after(u) - 1);
      realtime dr = u - ring_time(ring_edge_after(u) - 1);
      if (dc > 0.6 && dc < core_period - 0.6 && da > 0.6 && da < afe_period - 0.6 && dr > 0.6 && dr < ring_period - 0.6) return u;
      u += 0.45;
    end
    return u;
  endfunction

  // vectors

  function automatic logic [13:0] case_r0(int c, int i);
    return case_symbols[c][i][73:60];
  endfunction

  function automatic logic [13:0] case_r1(int c, int i);
    return case_symbols[c][i][57:44];
  endfunction

  function automatic logic [11:0] case_x(int c, int i);
    return case_symbols[c][i][43:32];
  endfunction

  function automatic logic [11:0] case_y(int c, int i);
    return case_symbols[c][i][31:20];
  endfunction

  function automatic logic [3:0] case_flags(int c, int i);
    return case_symbols[c][i][19:16];
  endfunction

  function automatic logic [15:0] case_level(int c, int i);
    return case_symbols[c][i][15:0];
  endfunction

  task automatic load_case(int c, string name);
    for (int i = 0; i < MAX_SYMBOLS; i++) load_symbols[i] = '1;
    for (int i = 0; i < MAX_SETTINGS; i++) load_settings[i] = '1;
    $readmemh({"tests/cases/", name, ".hex"}, load_symbols);
    $readmemh({"tests/cases/", name, ".set"}, load_settings);
    case_length[c] = 0;
    for (int i = 0; i < MAX_SYMBOLS; i++) begin
      case_symbols[c][i] = load_symbols[i];
      if (load_symbols[i] !== '1 && case_length[c] == i) case_length[c] = i + 1;
    end
    case_setting_count[c] = 0;
    for (int i = 0; i < MAX_SETTINGS; i++) begin
      case_settings[c][i] = load_settings[i];
      if (load_settings[i] !== '1 && case_setting_count[c] == i) case_setting_count[c] = i + 1;
    end
    if (case_length[c] == 0 || case_setting_count[c] == 0) mismatch($sformatf("vectors of case %s are missing", name));
  endtask

  // settings line k of case c: MU_ECHO, MU_FFE, THRESH, CLIP, TRAIN
  function automatic logic [15:0] case_setting(int c, int k, int index);
    logic [71:0] line = case_settings[c][k];
    case (index)
      REG_MU_ECHO: return line[55:40];
      REG_MU_FFE: return line[39:24];
      REG_THRESH: return {8'd0, line[23:16]};
      REG_CLIP: return {8'd0, line[15:8]};
      default: return (line[7:4] != 0) ? CTRL_TRAIN : 16'd0;
    endcase
  endfunction

  function automatic int case_setting_index(int c, int k);
    return int'(case_settings[c][k][71:56]);
  endfunction

  // clocks

  task automatic drive_clock_core();
    #(core_phase);
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  endtask

  task automatic drive_clock_afe();
    #(afe_phase);
    forever begin
      clk_afe = 1'b1;
      #(afe_period / 2.0);
      clk_afe = 1'b0;
      #(afe_period / 2.0);
    end
  endtask

  task automatic drive_clock_ring();
    #(ring_phase);
    forever begin
      clk_ring = 1'b1;
      #(ring_period / 2.0);
      clk_ring = 1'b0;
      #(ring_period / 2.0);
    end
  endtask


  // reset windows

  function automatic int chip_state(realtime t, int domain);
    int state = RUNNING;
    foreach (chip_resets[k]) begin
      realtime held_to;
      if (chip_resets[k].to_time >= NEVER) held_to = NEVER;
      else if (chip_bypass[k]) held_to = chip_resets[k].to_time;
      else if (domain == 0) held_to = afe_time(afe_edge_after(chip_resets[k].to_time) + 1) + 0.001;
      else held_to = ring_time(ring_edge_after(chip_resets[k].to_time) + 1) + 0.001;
      if (t >= chip_resets[k].from_time && t < held_to) state = HELD;
    end
    return state;
  endfunction

  function automatic int reset_state(int s, realtime t);
    int state = chip_state(t, 0);
    foreach (resets[s][k])
      if (t >= resets[s][k].from_time && t < resets[s][k].to_time && resets[s][k].state > state) state = resets[s][k].state;
    return state;
  endfunction

  function automatic bit reset_overlaps(int s, realtime a, realtime b);
    foreach (resets[s][k])
      if (resets[s][k].from_time < b && resets[s][k].to_time > a) return 1'b1;
    foreach (chip_resets[k])
      if (chip_resets[k].from_time < b && chip_resets[k].to_time + 2 * ring_period > a) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit reset_covers(int s, realtime a, realtime b);
    foreach (resets[s][k])
      if (resets[s][k].state == HELD && resets[s][k].from_time <= a && resets[s][k].to_time >= b) return 1'b1;
    return 1'b0;
  endfunction

  // value of READY (done low) or BIST done (done high) over a window, or -1 where it may change inside
  function automatic int step_eval(bit done, int s, realtime a, realtime b);
    int value = 0;
    int count = done ? done_steps[s].size() : ready_steps[s].size();
    for (int k = 0; k < count; k++) begin
      step_t st = done ? done_steps[s][k] : ready_steps[s][k];
      if (st.change_hi < a) value = st.value;
      else if (st.change_lo > b) break;
      else return -1;
    end
    return value;
  endfunction

  // a read that saw the new value bounds the change
  function automatic void step_seen(bit done, int s, realtime b, bit value);
    if (done) begin
      if (done_steps[s].size() > 0 && done_steps[s][$].value == value && done_steps[s][$].change_hi >= NEVER) done_steps[s][$].change_hi = b;
    end else begin
      if (ready_steps[s].size() > 0 && ready_steps[s][$].value == value && ready_steps[s][$].change_hi >= NEVER) ready_steps[s][$].change_hi = b;
    end
  endfunction

  // side events

  function automatic void forget_passes_after(int s, realtime t);
    while (passes[s].size() > 1 && passes[s][$].done_hi > t) void'(passes[s].pop_back());
  endfunction

  function automatic void base_pass(int s, realtime t);
    pass_t p;
    p.done_lo = t;
    p.done_hi = t;
    p.detections = 0;
    p.level = 16'd512;
    p.aborted = 1'b0;
    passes[s].push_back(p);
  endfunction

  // the memory clear after a BIST run returns the datapath to its reset state
  function automatic void bist_level_reset(int s, realtime done_lo, realtime done_hi);
    pass_t p;
    p.done_lo = done_lo;
    p.done_hi = done_hi + 300 * core_period;
    p.detections = 0;
    p.level = 16'd512;
    p.aborted = 1'b0;
    passes[s].push_back(p);
    restart_variants(s);
  endfunction

  function automatic void restart_variants(int s);
    for (int v = 0; v < VARIANTS; v++) begin
      variant_start[s][v] = -100000;
      variant_held[s][v] = 1'b0;
    end
  endfunction

  function automatic void clear_status_at(int s, realtime a, realtime b, bit pass_too);
    clear_t c;
    c.from_time = a;
    c.to_time = b;
    status_clears[s].push_back(c);
    if (pass_too) pass_clears[s].push_back(c);
  endfunction

  function automatic void push_step(bit done, int s, realtime lo, realtime hi, bit value);
    step_t st;
    st.change_lo = lo;
    st.change_hi = hi;
    st.value = value;
    if (done) done_steps[s].push_back(st);
    else ready_steps[s].push_back(st);
  endfunction

  function automatic void push_window(int s, realtime a, realtime b, int state);
    window_t w;
    w.from_time = a;
    w.to_time = b;
    w.state = state;
    resets[s].push_back(w);
  endfunction

  function automatic void soft_reset_asserted(int s, realtime t);
    realtime settle = t + 6 * core_period;
    $display("bench: %0.1f ns side %s soft reset asserted", $realtime, side_name(s));
    push_window(s, t, settle, SETTLING);
    push_window(s, settle, NEVER, HELD);
    push_step(1'b0, s, t, settle, 1'b0);
    push_step(1'b1, s, t, settle, 1'b0);
    clear_status_at(s, t, settle, 1'b1);
    expected_clear_at[s] = settle;
    forget_passes_after(s, t);
    restart_variants(s);
    bist_running[s] = 1'b0;
    side_free[s] = 1'b0;
  endfunction

  function automatic void soft_reset_released(int s, realtime t);
    int port_edge = afe_edge_after(t + 4 * core_period) + 2;
    $display("bench: %0.1f ns side %s soft reset released", $realtime, side_name(s));
    foreach (resets[s][k]) if (resets[s][k].to_time >= NEVER) resets[s][k].to_time = t;
    push_window(s, t, afe_time(port_edge) - 0.001, SETTLING);
    push_step(1'b0, s, t + 256 * core_period, t + 300 * core_period, 1'b1);
    clear_status_at(s, t, t + 6 * core_period, 1'b1);
    base_pass(s, t + 6 * core_period);
  endfunction

  function automatic void bist_started(int s, realtime t);
    if (bist_running[s] && done_steps[s][$].change_hi > t) return;
    $display("bench: %0.1f ns side %s BIST started", $realtime, side_name(s));
    bist_running[s] = 1'b1;
    push_step(1'b1, s, t, t + 10 * core_period, 1'b0);
    push_step(1'b1, s, t + 5120 * core_period, t + 5200 * core_period, 1'b1);
    push_step(1'b0, s, t, t + 10 * core_period, 1'b0);
    push_step(1'b0, s, t + 5376 * core_period, t + 5480 * core_period, 1'b1);
  endfunction

  // plan

  function automatic int start_pred(int s, int m);
    int e;
    if (m <= adc_frame[s]) return adc_start[s][m];
    e = adc_next_edge[s];
    for (int k = adc_frame[s] + 1; k < m; k++) e += adc_length[s][k];
    return e;
  endfunction

  function automatic void clear_plan(int s, int from_frame);
    for (int m = (from_frame < 0) ? 0 : from_frame; m < MAX_FRAMES; m++) begin
      plan_dac[s][m] = DAC_OFF;
      plan_case[s][m] = NONE;
      plan_index[s][m] = 0;
    end
  endfunction

  // frames from first on carry case c from index i0, one symbol per frame of 30 clocks or more
  function automatic void plan_symbols(int s, int first, int c, int i0);
    int index = i0;
    for (int m = first; m < MAX_FRAMES; m++) begin
      plan_dac[s][m] = DAC_ON;
      if (c == FREE) begin
        plan_case[s][m] = (adc_length[s][m] >= 30) ? FREE : NONE;
      end else if (adc_length[s][m] >= 30 && index < case_length[c]) begin
        plan_case[s][m] = c;
        plan_index[s][m] = index;
        index++;
      end else begin
        plan_case[s][m] = NONE;
      end
    end
  endfunction

  // the frame after count symbols of side s from frame first
  function automatic int frame_after_symbols(int s, int first, int count);
    int seen = 0;
    int m = first;
    while (seen < count && m < MAX_FRAMES - 1) begin
      if (plan_case[s][m] != NONE) seen++;
      m++;
    end
    return m;
  endfunction

  function automatic logic [11:0] x_for(int s, int m);
    if (m >= 0 && m < MAX_FRAMES && plan_case[s][m] >= 0) return case_x(plan_case[s][m], plan_index[s][m]);
    return data_random() & 12'hfff;
  endfunction

  // value of the transmit slot of side s that completes on edge e
  function automatic logic [11:0] slot_plan(int s, int e);
    int m = adc_frame[s] + 1;
    int start = adc_next_edge[s];
    if (start >= NO_EDGE) return data_random() & 12'hfff;
    while (start < e && m < MAX_FRAMES - 1) begin
      start += adc_length[s][m];
      m++;
    end
    return x_for(s, m);
  endfunction

  // last slot edge of side s before edge e, with the framer running at its present length
  function automatic int slot_edge_before(int s, int e);
    int first_slot = frm_frame_start + 11 + 12 * s;
    int steps;
    if (frm_frame < 0) return NO_EDGE;
    steps = (e - 1 - first_slot >= 0) ? (e - 1 - first_slot) / frm_length : -((first_slot - e + frm_length) / frm_length);
    return first_slot + steps * frm_length;
  endfunction

  // frames of side s whose symbol completes after time t are not taken
  function automatic void drop_symbols_after(int s, realtime t);
    for (int m = (adc_frame[s] < 0) ? 0 : adc_frame[s]; m < MAX_FRAMES; m++)
      if (afe_time(start_pred(s, m) + 29) > t - 0.001) plan_case[s][m] = NONE;
  endfunction

  // first frame whose symbol side s takes after a soft reset released between t_lo and t_hi, -1 where that is uncertain
  function automatic int taken_after_release(int s, realtime t_lo, realtime t_hi);
    int may_sync = afe_edge_after(t_lo) + 2;
    int will_sync = afe_edge_after(t_hi + 4 * core_period) + 2;
    for (int m = (adc_frame[s] < 0) ? 0 : adc_frame[s]; m < MAX_FRAMES; m++) begin
      int e0 = start_pred(s, m);
      realtime t29 = afe_time(e0 + 29);
      if (e0 < may_sync || adc_length[s][m] < 30 || t29 < t_lo + 250 * core_period) continue;
      if (e0 < will_sync || t29 < t_hi + 300 * core_period) return -1;
      if (slot_edge_before(s, e0) < will_sync) return -1;
      return m;
    end
    return -1;
  endfunction

  // AFE ports

  function automatic void drive_adc(int s, int next_edge);
    int p;
    if (next_edge == adc_next_edge[s]) begin
      int m = adc_frame[s] + 1;
      if (m >= MAX_FRAMES) begin
        plan_fault("too many ADC frames");
        m = MAX_FRAMES - 1;
      end
      adc_frame[s] = m;
      adc_start[s][m] = next_edge;
      valid_at[s][m] = valid_count[s];
      adc_next_edge[s] = next_edge + adc_length[s][m];
      adc_pos[s] = 0;
      if (plan_case[s][m] >= 0) begin
        adc_sample0[s] = case_r0(plan_case[s][m], plan_index[s][m]);
        adc_sample1[s] = case_r1(plan_case[s][m], plan_index[s][m]);
      end else begin
        adc_sample0[s] = data_random() & 14'h3fff;
        adc_sample1[s] = data_random() & 14'h3fff;
      end
    end else if (adc_pos[s] >= 0) begin
      adc_pos[s]++;
      if (adc_pos[s] > 31) begin
        plan_fault("ADC frame longer than 32 clocks");
        adc_pos[s] = -1;
      end
    end
    p = adc_pos[s];
    adc_sync[s] = (p == 0);
    if (p >= 0 && p <= 13) adc_data[s] = adc_sample0[s][13 - p];
    else if (p >= 16 && p <= 29) adc_data[s] = adc_sample1[s][29 - p];
    else adc_data[s] = data_random() & 1;
  endfunction

  function automatic void drive_framer(int next_edge);
    int p;
    if (next_edge == frm_next_edge) begin
      frm_frame++;
      frm_pos = 0;
      frm_frame_start = next_edge;
      frm_next_edge = next_edge + frm_length;
      frm_slot[0] = slot_plan(0, next_edge + 11);
      frm_slot[1] = slot_plan(1, next_edge + 23);
    end else if (frm_pos >= 0) begin
      frm_pos++;
      if (frm_pos > 31) begin
        plan_fault("framer frame longer than 32 clocks");
        frm_pos = -1;
      end
    end
    p = frm_pos;
    frm_sync = (p == 0);
    if (p >= 0 && p <= 11) frm_tx_data = frm_slot[0][11 - p];
    else if (p >= 12 && p <= 23) frm_tx_data = frm_slot[1][23 - p];
    else frm_tx_data = data_random() & 1;
  endfunction

  function automatic void latest_refresh(int s, realtime t);
    foreach (resets[s][k])
      if (resets[s][k].state == HELD && resets[s][k].to_time > latest_time[s] && resets[s][k].from_time <= t) begin
        latest[s][0] = 12'd0;
        latest_count[s] = 1;
      end
    foreach (chip_resets[k])
      if (chip_resets[k].to_time > latest_time[s] && chip_resets[k].from_time <= t) begin
        latest[s][0] = 12'd0;
        latest_count[s] = 1;
      end
    latest_time[s] = t;
  endfunction

  function automatic void latest_take(int s, logic [11:0] value, realtime t);
    int state = reset_state(s, t);
    latest_refresh(s, t);
    if (state == HELD) return;
    if (state == SETTLING) begin
      for (int k = 0; k < latest_count[s]; k++) if (latest[s][k] == value) return;
      if (latest_count[s] < 4) begin
        latest[s][latest_count[s]] = value;
        latest_count[s]++;
      end
      return;
    end
    latest[s][0] = value;
    latest_count[s] = 1;
  endfunction

  function automatic void dac_frame_start(int s, realtime t, bit slot_done, logic [11:0] slot_value);
    int m = adc_frame[s];
    int state = reset_state(s, t);
    latest_refresh(s, t);
    dac_mode[s] = plan_dac[s][m];
    if (state == HELD) dac_mode[s] = DAC_OFF;
    else if (state == SETTLING && dac_mode[s] == DAC_ON) dac_mode[s] = DAC_FREE;
    dac_candidates[s] = 0;
    for (int k = 0; k < latest_count[s]; k++) begin
      dac_candidate[s][dac_candidates[s]] = latest[s][k];
      dac_alive[s][dac_candidates[s]] = 1'b1;
      dac_candidates[s]++;
    end
    if (slot_done && state != HELD && dac_candidates[s] < 4) begin
      dac_candidate[s][dac_candidates[s]] = slot_value;
      dac_alive[s][dac_candidates[s]] = 1'b1;
      dac_candidates[s]++;
    end
    if (plan_case[s][m] >= 0 && dac_mode[s] == DAC_ON) begin
      logic [11:0] x = case_x(plan_case[s][m], plan_index[s][m]);
      for (int k = 0; k < dac_candidates[s]; k++)
        if (dac_candidate[s][k] != x)
          plan_fault($sformatf("side %s frame %0d may carry transmit sample 0x%03h instead of 0x%03h", side_name(s), m, dac_candidate[s][k], x));
    end
  endfunction

  // a reset asserted between the edge and the sample clears the outputs at once
  function automatic int worst_state(int s, realtime t);
    int state = reset_state(s, t);
    if (reset_state(s, $realtime) > state) state = reset_state(s, $realtime);
    return state;
  endfunction

  function automatic void check_dac(int s, realtime t);
    int p = adc_pos[s];
    int state = worst_state(s, t);
    bit sync_seen = dac_sync[s];
    bit data_seen = dac_data[s];
    bit any = 1'b0;
    if (state == HELD) dac_mode[s] = DAC_OFF;
    if (state == SETTLING) begin
      if (dac_mode[s] == DAC_ON) dac_mode[s] = DAC_FREE;
      return;
    end
    if (!checking) return;
    if (p < 0 || dac_mode[s] == DAC_OFF) begin
      if (sync_seen || data_seen)
        mismatch($sformatf("side %s DAC lines not low at %0.1f ns (dac_sync %0d, dac_data %0d) while no DAC frame is due", side_name(s), $realtime, sync_seen, data_seen));
      return;
    end
    if (dac_mode[s] == DAC_FREE) return;
    if (sync_seen != (p == 0))
      mismatch($sformatf("side %s dac_sync is %0d at DAC frame position %0d (%0.1f ns)", side_name(s), sync_seen, p, $realtime));
    for (int k = 0; k < dac_candidates[s]; k++) begin
      bit want;
      logic [11:0] x = dac_candidate[s][k];
      if (!dac_alive[s][k]) continue;
      if (p <= 11) want = x[11 - p];
      else if (p >= 16 && p <= 27) want = x[27 - p];
      else want = 1'b0;
      if (want != data_seen) dac_alive[s][k] = 1'b0;
      else any = 1'b1;
    end
    if (!any && dac_candidates[s] > 0) begin
      mismatch($sformatf("side %s dac_data is %0d at DAC frame position %0d (%0.1f ns), frame of frame %0d should carry 0x%03h", side_name(s), data_seen, p, $realtime, adc_frame[s], dac_candidate[s][0]));
      dac_mode[s] = DAC_FREE;
    end
  endfunction

  // symbols and passes

  function automatic void symbol_complete(int s, realtime t29);
    int m = adc_frame[s];
    int arrival = core_edge_after(t29);
    int start [VARIANTS];
    int over = 0;
    int lost = 0;
    int start_lo = NO_EDGE;
    int start_hi = 0;
    int c = plan_case[s][m];
    if (c == NONE) return;
    if (reset_state(s, t29) != RUNNING) begin
      plan_fault($sformatf("side %s frame %0d completes during a reset", side_name(s), m));
      return;
    end

    // pass start under each synchronizer delay
    for (int v = 0; v < VARIANTS; v++) begin
      int a = arrival + v;
      start[v] = -1;
      if (variant_held[s][v] && variant_start[s][v] + 264 <= a) begin
        variant_start[s][v] += 264;
        variant_held[s][v] = 1'b0;
      end
      if (variant_held[s][v]) begin
        lost |= 1 << v;
      end else if (a < variant_start[s][v] + 264) begin
        variant_held[s][v] = 1'b1;
        over |= 1 << v;
        start[v] = variant_start[s][v] + 264;
      end else begin
        variant_start[s][v] = a;
        start[v] = a;
      end
      if (start[v] >= 0 && start[v] < start_lo) start_lo = start[v];
      if (start[v] > start_hi) start_hi = start[v];
    end
    if (over != 0 || lost != 0) begin
      event_t ev;
      if (verbose) $display("bench: %0.1f ns side %s frame %0d held under delays %b, lost under %b", t29, side_name(s), m, over[VARIANTS-1:0], lost[VARIANTS-1:0]);
      ev.at_lo = t29;
      ev.at_hi = t29 + (VARIANTS + 2) * core_period;
      ev.overrun = over;
      ev.lost = lost;
      ev.overflow = 1'b0;
      events[s].push_back(ev);
    end

    if (accepted[s] == 0) first_t29[s] = t29;
    last_t29[s] = t29;
    accepted[s]++;
    if (c == FREE) begin
      side_free[s] = 1'b1;
      return;
    end

    begin
      decision_t d;
      pass_t p;
      int i = plan_index[s][m];
      logic [3:0] flags = case_flags(c, i);
      d.y = case_y(c, i);
      d.impulse = flags[0];
      d.t29 = t29;
      d.symbol = i;
      if (lost == 0) expected[s].push_back(d);
      p.done_lo = core_time(start_lo) + 255 * core_period;
      p.done_hi = core_time(start_hi) + 275 * core_period;
      p.detections = int'(flags[1]) + int'(flags[2]);
      p.level = case_level(c, i);
      p.aborted = (lost != 0);
      passes[s].push_back(p);
    end
  endfunction

  // receive frames

  function automatic void rx_begin(realtime t);
    rx_bits = 32'd0;
    rx_count = 0;
    rx_start = t;
    for (int s = 0; s < 2; s++) begin
      rx_settling[s] = 1'b0;
      rx_held[s] = 0;
    end
  endfunction

  function automatic void rx_judge_side(int s);
    logic [11:0] slot;
    bit valid = rx_bits[24 + 2 * s];
    bit impulse = rx_bits[25 + 2 * s];
    for (int j = 0; j < 12; j++) slot[11 - j] = rx_bits[12 * s + j];
    if (expected_clear_at[s] < rx_start) begin
      expected[s].delete();
      expected_clear_at[s] = NEVER;
    end
    if (valid) valid_count[s]++;

    // frames that meet a reset
    if (rx_settling[s] || (rx_held[s] > 0 && rx_held[s] < rx_count)) begin
      if (valid && expected[s].size() > 0 && expected[s][0].y == slot && expected[s][0].impulse == impulse) void'(expected[s].pop_front());
      return;
    end
    if (rx_held[s] > 0 || !valid) begin
      if (valid || impulse || slot != 0)
        mismatch($sformatf("side %s receive slot at %0.1f ns is 0x%03h with valid %0d and impulse %0d, not a zero slot", side_name(s), rx_start, slot, valid, impulse));
      if (expected[s].size() > 0 && (rx_start - expected[s][0].t29) / symbol_time > latency_max) begin
        mismatch($sformatf("side %s decision of symbol %0d (0x%03h, completed at %0.1f ns) missing in the receive frame at %0.1f ns", side_name(s), expected[s][0].symbol, expected[s][0].y, expected[s][0].t29, rx_start));
        void'(expected[s].pop_front());
      end
      return;
    end

    // a decision
    if (expected[s].size() == 0) begin
      if (!side_free[s])
        mismatch($sformatf("side %s receive frame at %0.1f ns carries decision 0x%03h with no symbol pending (repeated or spurious)", side_name(s), rx_start, slot));
      return;
    end
    begin
      decision_t d = expected[s].pop_front();
      real latency = (rx_start - d.t29) / symbol_time;
      if (slot != d.y || impulse != d.impulse)
        mismatch($sformatf("side %s soft decision of symbol %0d is 0x%03h impulse %0d at %0.1f ns, model gives 0x%03h impulse %0d", side_name(s), d.symbol, slot, impulse, rx_start, d.y, d.impulse));
      else
        decided_at[s] = $realtime;
      if (latency < latency_min || latency > latency_max)
        mismatch($sformatf("side %s decision of symbol %0d arrives %.2f symbols after its ADC frame (at %0.1f ns)", side_name(s), d.symbol, latency, rx_start));
    end
  endfunction

  function automatic void check_rx(realtime t);
    int p = frm_pos;
    bit b = frm_rx_data;
    int chip = (chip_state($realtime, 0) > chip_state(t, 0)) ? chip_state($realtime, 0) : chip_state(t, 0);
    if (chip == HELD || p < 0) begin
      if (checking && b) mismatch($sformatf("frm_rx_data high at %0.1f ns before the framer port has a frame", $realtime));
      return;
    end
    if (p == 0) rx_begin(t);
    rx_bits[p] = b;
    rx_count = p + 1;
    // The framer port drives frm_rx_data from a register on its own reset, so a side's soft reset after the edge leaves the bit.
    for (int s = 0; s < 2; s++) begin
      int state = reset_state(s, t);
      if (state == SETTLING) rx_settling[s] = 1'b1;
      if (state == HELD) rx_held[s]++;
    end
    if (checking && p >= 28 && b) mismatch($sformatf("receive frame position %0d is 1 at %0.1f ns", p, $realtime));

    // Judge each side once its impulse bit is out, so that a reset later in the frame leaves its slot whole.
    if (checking && p == 25) rx_judge_side(0);
    if (checking && p == 27) rx_judge_side(1);
  endfunction

  // AFE clock step

  // what the ports took on a rising edge
  function automatic void afe_sampled();
    int edge_index = afe_edges;
    realtime edge_time = afe_time(edge_index);
    bit slot_done [2];
    logic [11:0] slot_value [2];
    slot_done[0] = (frm_pos == 11) && chip_state(edge_time, 0) == RUNNING;
    slot_done[1] = (frm_pos == 23) && chip_state(edge_time, 0) == RUNNING;
    slot_value[0] = frm_slot[0];
    slot_value[1] = frm_slot[1];
    for (int s = 0; s < 2; s++) begin
      if (adc_pos[s] == 0) dac_frame_start(s, edge_time, slot_done[s], slot_value[s]);
      if (adc_pos[s] == 29) symbol_complete(s, edge_time);
      if (slot_done[s]) latest_take(s, slot_value[s], edge_time);
    end
  endfunction

  // what the ports drive after a rising edge, and the next input bits
  function automatic void afe_step();
    int edge_index = afe_edges;
    realtime edge_time = afe_time(edge_index);
    check_dac(0, edge_time);
    check_dac(1, edge_time);
    check_rx(edge_time);
    drive_adc(0, edge_index + 1);
    drive_adc(1, edge_index + 1);
    drive_framer(edge_index + 1);
  endfunction

  always @(posedge clk_afe) begin
    afe_edges++;
    if (clocks_running) afe_sampled();
  end

  always @(negedge clk_afe) if (clocks_running) afe_step();

  // register model

  function automatic logic [15:0] setting_mask(int index);
    case (index)
      REG_CTRL: return 16'h0007;
      REG_THRESH, REG_CLIP: return 16'h00ff;
      default: return 16'hffff;
    endcase
  endfunction

  function automatic void model_reset();
    for (int s = 0; s < 2; s++) begin
      setting[s][REG_CTRL] = 16'h0000;
      setting[s][REG_MU_ECHO] = 16'h1000;
      setting[s][REG_MU_FFE] = 16'h0100;
      setting[s][REG_THRESH] = 16'h0040;
      setting[s][REG_CLIP] = 16'h0018;
      bist_running[s] = 1'b0;
    end
  endfunction

  function automatic response_t empty_response();
    response_t r;
    r.present = 1'b0;
    r.write = 1'b0;
    r.addr = 7'd0;
    r.kind = KIND_EXACT;
    r.side = 0;
    r.id = 0;
    r.value = 16'd0;
    r.ready = -1;
    r.overrun = -1;
    r.overflow = -1;
    r.lost_lo = 0;
    r.lost_hi = 15;
    r.impulses_lo = 0;
    r.impulses_hi = 255;
    r.impulses_skip = 1'b1;
    r.pass_mode = 3;
    r.levels = '0;
    r.level_count = 0;
    r.done_a = -1;
    r.done_b = -1;
    r.t7 = 0.0;
    r.t31 = 0.0;
    return r;
  endfunction

  function automatic response_t expect_status(int s, realtime t7, realtime t31, bit clearing, response_t given);
    response_t r = given;
    clear_t prev = status_clears[s][status_clears[s].size() - (clearing ? 2 : 1)];
    int certain_over = 1;
    int possible_over = 0;
    r.kind = KIND_STATUS;
    if (reset_covers(s, t7, t31)) begin
      r.kind = KIND_EXACT;
      r.value = 16'h0000;
      return r;
    end
    if (reset_overlaps(s, t7 - 8 * core_period, t31)) begin
      r.kind = KIND_SKIP;
      return r;
    end
    r.ready = step_eval(1'b0, s, t7, t31);

    // sticky fields under each synchronizer delay
    r.lost_lo = 15;
    r.lost_hi = 0;
    for (int v = 0; v < VARIANTS; v++) begin
      int over_c = 0;
      int over_p = 0;
      int lost_c = 0;
      int lost_p = 0;
      foreach (events[s][k]) begin
        bit certain = events[s][k].at_lo > prev.to_time && events[s][k].at_hi < t7;
        bit possible = events[s][k].at_hi > prev.from_time && events[s][k].at_lo < t31;
        if (events[s][k].overrun[v]) begin
          if (certain) over_c = 1;
          if (possible) over_p = 1;
        end
        if (events[s][k].lost[v]) begin
          if (certain) lost_c++;
          if (possible) lost_p++;
        end
      end
      certain_over &= over_c;
      possible_over |= over_p;
      if (lost_c > 15) lost_c = 15;
      if (lost_p > 15) lost_p = 15;
      if (lost_c < r.lost_lo) r.lost_lo = lost_c;
      if (lost_p > r.lost_hi) r.lost_hi = lost_p;
    end
    r.overrun = certain_over ? 1 : (possible_over ? -1 : 0);
    r.overflow = 0;
    foreach (events[s][k]) if (events[s][k].overflow) begin
      if (events[s][k].at_lo > prev.to_time && events[s][k].at_hi < t7) r.overflow = 1;
      else if (events[s][k].at_hi > prev.from_time && events[s][k].at_lo < t31 && r.overflow == 0) r.overflow = -1;
    end

    // impulse count
    r.impulses_skip = side_free[s];
    r.impulses_lo = 0;
    r.impulses_hi = 0;
    foreach (passes[s][k]) begin
      if (passes[s][k].done_lo > prev.to_time && passes[s][k].done_hi < t7 && !passes[s][k].aborted) r.impulses_lo += passes[s][k].detections;
      if (passes[s][k].done_hi > prev.from_time && passes[s][k].done_lo < t31) r.impulses_hi += passes[s][k].detections;
    end
    if (r.impulses_lo > 255) r.impulses_lo = 255;
    if (r.impulses_hi > 255) r.impulses_hi = 255;
    return r;
  endfunction

  function automatic response_t expect_pass(int s, realtime t7, realtime t31, bit clearing, response_t given);
    response_t r = given;
    clear_t prev = pass_clears[s][pass_clears[s].size() - (clearing ? 2 : 1)];
    bit certain = 1'b0;
    bit possible = 1'b0;
    bit aborted = 1'b0;
    r.kind = KIND_PASS;
    if (reset_covers(s, t7, t31)) begin
      r.kind = KIND_EXACT;
      r.value = 16'h0000;
      return r;
    end
    if (side_free[s] || reset_overlaps(s, t7 - 8 * core_period, t31)) begin
      r.kind = KIND_SKIP;
      return r;
    end
    for (int k = 1; k < passes[s].size(); k++) begin
      if (passes[s][k].done_lo > prev.to_time && passes[s][k].done_hi < t7 && !passes[s][k].aborted) certain = 1'b1;
      if (passes[s][k].done_hi > prev.from_time && passes[s][k].done_lo < t31) begin
        possible = 1'b1;
        if (passes[s][k].aborted) aborted = 1'b1;
      end
    end
    if (aborted) r.kind = KIND_SKIP;
    else r.pass_mode = certain ? 1 : (possible ? 2 : 0);
    return r;
  endfunction

  function automatic response_t expect_level(int s, realtime t7, realtime t31, response_t given);
    response_t r = given;
    int j_lo = 0;
    int j_hi = 0;
    r.kind = KIND_LEVEL;
    if (side_free[s] || reset_overlaps(s, t7 - 8 * core_period, t31)) begin
      r.kind = KIND_SKIP;
      return r;
    end
    foreach (passes[s][k]) begin
      if (passes[s][k].done_hi < t7) j_lo = k;
      if (passes[s][k].done_lo < t31) j_hi = k;
    end
    if (j_hi - j_lo >= 8) begin
      r.kind = KIND_SKIP;
      return r;
    end
    r.level_count = 0;
    for (int k = j_lo; k <= j_hi; k++) begin
      r.levels[r.level_count] = passes[s][k].level;
      r.level_count++;
    end
    return r;
  endfunction

  // expected response of a command that completed at t31, with its effects on the model
  function automatic response_t command_done(command_t c, realtime t7, realtime t31);
    response_t r = empty_response();
    logic [6:0] a = c.addr;
    r.present = 1'b1;
    r.write = c.write;
    r.addr = a;
    r.id = c.id;
    r.t7 = t7;
    r.t31 = t31;
    if (a < 7'h08 || (a >= 7'h10 && a < 7'h18)) begin
      int s = (a >= 7'h10) ? 1 : 0;
      int index = int'(a[2:0]);
      r.side = s;
      if (index <= REG_CLIP) begin
        if (c.write) begin
          logic [15:0] prior = setting[s][index];
          setting[s][index] = c.data & setting_mask(index);
          if (index == REG_CTRL && !test_mode && !prior[1] && setting[s][index][1]) soft_reset_asserted(s, t31);
          if (index == REG_CTRL && !test_mode && prior[1] && !setting[s][index][1]) soft_reset_released(s, t31);
        end
        r.value = setting[s][index];
      end else if (index == REG_STATUS) begin
        r = expect_status(s, t7, t31, !c.write, r);
        if (!c.write) status_clears[s][$].to_time = t31;
      end else if (index == REG_PASS_CYCLES) begin
        r = expect_pass(s, t7, t31, !c.write, r);
        if (!c.write) pass_clears[s][$].to_time = t31;
      end else begin
        r = expect_level(s, t7, t31, r);
      end
    end else if (a == ADDR_BIST_CTRL) begin
      if (c.write && c.data[0]) bist_started(0, t31);
      if (c.write && c.data[1]) bist_started(1, t31);
      r.value = 16'd0;
    end else if (a == ADDR_BIST_STATUS) begin
      r.kind = KIND_BIST;
      r.done_a = step_eval(1'b1, 0, t7, t31);
      r.done_b = step_eval(1'b1, 1, t7, t31);
    end else if (a == ADDR_CHIP_ID) begin
      r.value = CHIP_ID;
    end else begin
      r.value = 16'd0;
    end
    return r;
  endfunction

  // a read of a read-clear register may clear it from position 7 on
  function automatic void read_clear_begin(command_t c, realtime t7);
    logic [6:0] a = c.addr;
    clear_t cl;
    cl.from_time = t7;
    cl.to_time = t7 + 24 * ring_period;
    if (c.write) return;
    if (a == 7'h05 || a == 7'h15) status_clears[(a >= 7'h10) ? 1 : 0].push_back(cl);
    if (a == 7'h06 || a == 7'h16) pass_clears[(a >= 7'h10) ? 1 : 0].push_back(cl);
  endfunction

  // a read of a read-clear register cut after position 7 has cleared it
  function automatic void command_cut(command_t c, realtime t7, realtime t_end, int length);
    logic [6:0] a = c.addr;
    if (c.write || length < 8) return;
    if (a == 7'h05 || a == 7'h15) status_clears[(a >= 7'h10) ? 1 : 0][$].to_time = t_end;
    if (a == 7'h06 || a == 7'h16) pass_clears[(a >= 7'h10) ? 1 : 0][$].to_time = t_end;
  endfunction

  function automatic string describe(response_t r);
    string kind = "read";
    if (r.write) kind = "write";
    return $sformatf("response to %s 0x%02h (command done at %0.1f ns)", kind, r.addr, r.t31);
  endfunction

  function automatic void judge_data(response_t r, logic [15:0] d);
    string what = describe(r);
    ring_seen[r.id] = d;
    case (r.kind)
      KIND_EXACT: begin
        if (d != r.value) mismatch($sformatf("%s carries 0x%04h, expected 0x%04h", what, d, r.value));
      end
      KIND_STATUS: begin
        int lost = int'(d[7:4]);
        int impulses = int'(d[15:8]);
        if (r.ready >= 0 && d[3] != r.ready[0]) mismatch($sformatf("%s: READY is %0d, expected %0d", what, d[3], r.ready));
        if (r.ready < 0) step_seen(1'b0, r.side, r.t31, d[3]);
        if (r.overflow >= 0 && d[1] != r.overflow[0]) mismatch($sformatf("%s: DEC_OVERFLOW is %0d, expected %0d", what, d[1], r.overflow));
        if (r.overrun >= 0 && d[0] != r.overrun[0]) mismatch($sformatf("%s: OVERRUN is %0d, expected %0d", what, d[0], r.overrun));
        if (lost < r.lost_lo || lost > r.lost_hi) mismatch($sformatf("%s: LOST is %0d, expected %0d to %0d", what, lost, r.lost_lo, r.lost_hi));
        if (d[2] != (d[0] | d[1] | (lost != 0))) mismatch($sformatf("%s: ALARM is %0d in status 0x%04h", what, d[2], d));
        if (!r.impulses_skip && (impulses < r.impulses_lo || impulses > r.impulses_hi))
          mismatch($sformatf("%s: IMPULSES is %0d, expected %0d to %0d", what, impulses, r.impulses_lo, r.impulses_hi));
      end
      KIND_PASS: begin
        bit ok = (r.pass_mode == 0) ? d == 0 : (r.pass_mode == 1) ? d == 256 : (d == 0 || d == 256);
        string want = "0 or 256";
        if (r.pass_mode == 0) want = "0";
        if (r.pass_mode == 1) want = "256";
        if (!ok) mismatch($sformatf("%s: PASS_CYCLES is %0d, expected %s", what, d, want));
        if (int'(d) > pass_figure) pass_figure = int'(d);
      end
      KIND_LEVEL: begin
        bit ok = 1'b0;
        string earlier = "";
        for (int k = 0; k < r.level_count; k++) if (r.levels[k] == d) ok = 1'b1;
        if (r.level_count > 1) earlier = " or an earlier pass's level";
        if (!ok) mismatch($sformatf("%s: LEVEL is %0d, model gives %0d%s", what, d, r.levels[r.level_count - 1], earlier));
      end
      KIND_BIST: begin
        int done [2];
        done[0] = r.done_a;
        done[1] = r.done_b;
        if (d[15:14] != 0 || d[7:6] != 0) mismatch($sformatf("%s: BIST_STATUS 0x%04h has unused bits set", what, d));
        if (d[13:8] != 0) mismatch($sformatf("%s: BIST_STATUS 0x%04h reports a failing SRAM", what, d));
        for (int s = 0; s < 2; s++) begin
          logic [2:0] bits = d[3 * s +: 3];
          if (bits != 3'b000 && bits != 3'b111) mismatch($sformatf("%s: side %s done bits are %b", what, side_name(s), bits));
          if (done[s] >= 0 && bits[0] != done[s][0]) mismatch($sformatf("%s: side %s BIST done is %0d, expected %0d", what, side_name(s), bits[0], done[s]));
          if (done[s] < 0) begin
            step_seen(1'b1, s, r.t31, bits[0]);
            if (bits[0]) bist_running[s] = 1'b0;
          end
        end
      end
      default: ;
    endcase
  endfunction

  // register ring

  function automatic command_t filler();
    command_t c;
    logic [6:0] fillers [12] = '{7'h42, 7'h00, 7'h01, 7'h12, 7'h03, 7'h14, 7'h41, 7'h07, 7'h10, 7'h2a, 7'h17, 7'h5c};
    c.write = 1'b0;
    c.addr = fillers[filler_index];
    c.data = data_random() & 16'hffff;
    c.cut = 0;
    c.at = 0.0;
    c.id = 0;
    c.filler = 1'b1;
    c.gap = 0;
    filler_index = (filler_index + 1) % 12;
    return c;
  endfunction

  function automatic void ring_start_frame(realtime next_time);
    if (ring_queue.size() > 0 && (ring_queue[0].at <= 0.0 || next_time + 31 * ring_period >= ring_queue[0].at - 0.001))
      ring_current = ring_queue.pop_front();
    else
      ring_current = filler();
    ring_pos = 0;
    ring_length = (ring_current.gap > 0) ? ring_current.gap : (ring_current.cut > 0) ? ring_current.cut : 32;
  endfunction

  function automatic void ring_drive();
    int p = ring_pos;
    ring_sync = (p == 0) && ring_current.gap == 0;
    if (ring_current.gap > 0) p = (p < 32) ? p : 24;
    if (p == 0) ring_din = ring_current.write;
    else if (p >= 1 && p <= 7) ring_din = ring_current.addr[7 - p];
    else if (p >= 8 && p <= 23) ring_din = ring_current.write ? ring_current.data[23 - p] : (data_random() & 1);
    else ring_din = data_random() & 1;
  endfunction

  function automatic void response_bit(int p, bit b);
    bit want;
    if (p == 0) begin
      response_shown = response_last;
      response_bits = 32'd0;
    end
    response_bits[p] = b;
    if (!response_shown.present) want = 1'b0;
    else if (p == 0) want = 1'b1;
    else if (p <= 7) want = response_shown.addr[7 - p];
    else if (p <= 23) want = b;
    else want = 1'b0;
    if (checking && want != b)
      mismatch($sformatf("ring_dout is %0d at response position %0d (%0.1f ns), %s", b, p, $realtime, response_shown.present ? describe(response_shown) : "no command completed yet"));
    if (p == 23 && response_shown.present && checking) begin
      logic [15:0] d;
      for (int j = 0; j < 16; j++) d[15 - j] = response_bits[8 + j];
      judge_data(response_shown, d);
    end
  endfunction

  function automatic int alarm_expect(int s, realtime t);
    realtime lag = 4 * ring_period + 4 * core_period;
    clear_t last;
    clear_t prior;
    bit all_certain = 1'b1;
    bit any_possible = 1'b0;
    bit earlier = 1'b0;
    int n = 0;
    if (chip_state(t, 1) == HELD) return 0;
    foreach (status_clears[s][k]) if (status_clears[s][k].from_time <= t) n = k;
    last = status_clears[s][n];
    prior = status_clears[s][(n > 0) ? n - 1 : 0];
    for (int v = 0; v < VARIANTS; v++) begin
      bit certain = 1'b0;
      foreach (events[s][k]) begin
        if ((((events[s][k].overrun | events[s][k].lost) >> v) & 1) || events[s][k].overflow) begin
          if (events[s][k].at_lo > last.to_time && events[s][k].at_hi + lag < t) certain = 1'b1;
          if (events[s][k].at_hi > last.from_time && events[s][k].at_lo < t) any_possible = 1'b1;
          if (events[s][k].at_lo < last.to_time && events[s][k].at_hi > prior.from_time) earlier = 1'b1;
        end
      end
      all_certain &= certain;
    end
    if (all_certain) return 1;
    if (earlier && t < last.to_time + lag) return -1;
    if (any_possible) return -1;
    return 0;
  endfunction

  task automatic ring_step();
    int edge_index = ring_edges;
    realtime edge_time = ring_time(edge_index);
    realtime next_time = ring_time(edge_index + 1);
    int p = ring_pos;
    bit out = ring_dout;
    int chip = (chip_state($realtime, 1) > chip_state(edge_time, 1)) ? chip_state($realtime, 1) : chip_state(edge_time, 1);

    // response and alarms, with ring_dout free between frames
    if (chip == HELD || p < 0) begin
      if (checking && out) mismatch($sformatf("ring_dout high at %0.1f ns before the first response", $realtime));
    end else if (ring_current.gap == 0) begin
      response_bit(p, out);
    end
    for (int s = 0; s < 2; s++) begin
      int want = alarm_expect(s, edge_time);
      if (checking && want >= 0 && alarm[s] != want[0])
        mismatch($sformatf("alarm_%s is %0d at %0.1f ns, expected %0d", (s == 0) ? "a" : "b", alarm[s], $realtime, want));
    end

  endtask

  // the command bit that the ring port took on a rising edge
  task automatic ring_sampled();
    int edge_index = ring_edges;
    realtime edge_time = ring_time(edge_index);
    int p = ring_pos;
    int chip = chip_state(edge_time, 1);
    if (p >= 0 && chip == RUNNING && ring_current.gap > 0) begin
      if (p == ring_length - 1) ring_done_id = ring_current.id;
    end else if (p >= 0 && chip == RUNNING) begin
      if (p == 7) begin
        ring_t7 = edge_time;
        read_clear_begin(ring_current, edge_time);
      end
      if (p == 31) begin
        if (verbose) $display("bench: %0.1f ns ring %s 0x%02h data 0x%04h", edge_time, ring_current.write ? "write" : "read ", ring_current.addr, ring_current.data);
        response_last = command_done(ring_current, ring_t7, edge_time);
        if (ring_current.at > 0.0 && (edge_time < ring_current.at - 0.001 || edge_time > ring_current.at + ring_period + 0.001))
          plan_fault($sformatf("timed ring command 0x%02h ended at %0.1f ns, planned for %0.1f ns", ring_current.addr, edge_time, ring_current.at));
        if (!ring_current.filler) begin
          ring_done_t7[ring_current.id] = ring_t7;
          ring_done_t31[ring_current.id] = edge_time;
          ring_done_id = ring_current.id;
        end
      end else if (p == ring_length - 1) begin
        command_cut(ring_current, ring_t7, edge_time, ring_length);
        if (!ring_current.filler) begin
          ring_done_t7[ring_current.id] = ring_t7;
          ring_done_t31[ring_current.id] = edge_time;
          ring_done_id = ring_current.id;
        end
      end
    end
  endtask

  // next bit of the command frame, or the next frame
  task automatic ring_advance();
    int edge_index = ring_edges;
    realtime next_time = ring_time(edge_index + 1);
    int p = ring_pos;
    if (chip_state(ring_time(edge_index), 1) == HELD) ring_pos = -1;
    if (ring_pos < 0) begin
      if (edge_index + 1 == ring_next_edge) ring_start_frame(next_time);
    end else if (p == ring_length - 1) begin
      ring_start_frame(next_time);
    end else if (ring_current.filler && ring_queue.size() > 0 && ring_queue[0].at > 0.0 && next_time + 31 * ring_period >= ring_queue[0].at - 0.001) begin
      ring_start_frame(next_time);
    end else begin
      ring_pos++;
    end
    if (ring_pos >= 0) ring_drive();
    else begin
      ring_sync = 1'b0;
      ring_din = data_random() & 1;
    end
  endtask

  always @(posedge clk_ring) begin
    ring_edges++;
    if (clocks_running) ring_sampled();
  end

  // Choose the next frame 1 ns after the falling edge, so that a run which has just seen its command end
  // can queue the next one without a filler frame in between.
  always @(negedge clk_ring)
    if (clocks_running) begin
      ring_step();
      #(1.0);
      ring_advance();
    end

  always @(negedge clk_core)
    if (checking && !test_mode && scan_out != 2'b00) mismatch($sformatf("scan_out is %b at %0.1f ns with test_mode low", scan_out, $realtime));

  function automatic int ring_issue(bit write, logic [6:0] addr, logic [15:0] data, realtime at, int cut);
    command_t c;
    c.write = write;
    c.addr = addr;
    c.data = data;
    c.cut = cut;
    c.at = at;
    c.id = ring_next_id;
    c.filler = 1'b0;
    c.gap = 0;
    ring_next_id++;
    ring_queue.push_back(c);
    return c.id;
  endfunction

  // clocks without a sync after a frame, carrying what would be a write command
  task automatic ring_gap(int length, logic [6:0] addr, logic [15:0] data);
    int id = ring_issue(1'b1, addr, data, 0.0, 0);
    ring_queue[$].gap = length;
    ring_wait(id);
  endtask

  task automatic ring_wait(int id);
    wait (ring_done_id >= id);
  endtask

  task automatic ring_write(logic [6:0] addr, logic [15:0] data);
    int id = ring_issue(1'b1, addr, data, 0.0, 0);
    ring_wait(id);
  endtask

  task automatic ring_read(logic [6:0] addr);
    int id = ring_issue(1'b0, addr, 16'd0, 0.0, 0);
    ring_wait(id);
  endtask

  task automatic ring_wait_idle();
    wait (ring_queue.size() == 0 && ring_done_id == ring_next_id - 1);
  endtask

  // read a register and return what the response frame carried
  task automatic ring_value(logic [6:0] addr, output logic [15:0] value);
    int id = ring_issue(1'b0, addr, 16'd0, 0.0, 0);
    ring_wait(id);
    wait (ring_seen.exists(id) || stopping);
    value = ring_seen.exists(id) ? ring_seen[id] : 16'd0;
  endtask

  // write so that position 31 falls within one ring clock after time at
  task automatic ring_write_at(logic [6:0] addr, logic [15:0] data, realtime at, output realtime done);
    int id;
    ring_wait_idle();
    if (at < $realtime + 32 * ring_period) plan_fault($sformatf("timed write 0x%02h planned for %0.1f ns at %0.1f ns", addr, at, $realtime));
    id = ring_issue(1'b1, addr, data, at, 0);
    ring_wait(id);
    done = ring_done_t31[id];
  endtask

  // resets and ports

  task automatic chip_reset_assert();
    clear_t c;
    realtime t = $realtime;
    rst_n = 1'b0;
    $display("bench: %0.1f ns rst_n asserted", t);
    c.from_time = t;
    c.to_time = NEVER;
    chip_resets.push_back(c);
    chip_bypass.push_back(test_mode);
    model_reset();
    ring_queue.delete();
    ring_done_id = ring_next_id - 1;
    response_last = empty_response();
    ring_pos = -1;
    ring_next_edge = NO_EDGE;
    frm_next_edge = NO_EDGE;
    frm_pos = -1;
    for (int s = 0; s < 2; s++) begin
      adc_next_edge[s] = NO_EDGE;
      adc_pos[s] = -1;
      drop_symbols_after(s, t);
      clear_plan(s, adc_frame[s] + 1);
      push_step(1'b0, s, t, t, 1'b0);
      push_step(1'b1, s, t, t, 1'b0);
      clear_status_at(s, t, t, 1'b1);
      expected_clear_at[s] = t;
      forget_passes_after(s, t);
      restart_variants(s);
      side_free[s] = 1'b0;
      foreach (resets[s][k]) if (resets[s][k].to_time > t) resets[s][k].to_time = t;
    end
  endtask

  task automatic chip_reset_release();
    realtime t = $realtime;
    rst_n = 1'b1;
    $display("bench: %0.1f ns rst_n released", t);
    chip_resets[$].to_time = t;
    chip_bypass[$] = test_mode;
    for (int s = 0; s < 2; s++) begin
      push_step(1'b0, s, t + (test_mode ? 254 : 256) * core_period, t + 320 * core_period, 1'b1);
      clear_status_at(s, t, t + 3 * core_period, 1'b1);
      base_pass(s, t + 3 * core_period);
    end
  endtask

  task automatic ports_start(int psi_a, int psi_b, int frm_off, int ring_off);
    ports_start_at(chip_resets[$].to_time, psi_a, psi_b, frm_off, ring_off);
  endtask

  // start the serial ports on their third clock after rst_n rises at t, or on the first in test mode, plus offsets
  task automatic ports_start_at(realtime t, int psi_a, int psi_b, int frm_off, int ring_off);
    int lag = test_mode ? 0 : 2;
    int first = afe_edge_after(t) + lag;
    int a_off = ((frm_off + 11 - psi_a) % 32 + 32) % 32;
    int b_off = ((frm_off + 23 - psi_b) % 32 + 32) % 32;
    frm_next_edge = first + frm_off;
    adc_next_edge[0] = first + a_off;
    adc_next_edge[1] = first + b_off;
    ring_next_edge = ring_edge_after(t) + lag + ring_off;
  endtask

  task automatic chip_reset_pulse(realtime length);
    realtime t;
    chip_reset_assert();
    t = clear_of_edges($realtime + length);
    #(t - $realtime);
    chip_reset_release();
  endtask

  task automatic boot(int psi_a, int psi_b, int frm_off, int ring_off);
    #(1.0);
    chip_reset_assert();
    #(350.0);
    checking = 1'b1;
    #(clear_of_edges($realtime + 200.0) - $realtime);
    chip_reset_release();
    ports_start(psi_a, psi_b, frm_off, ring_off);
    $display("bench: ports start, transmit slots at ADC positions %0d (A) and %0d (B)", psi_a, psi_b);
  endtask

  // side control

  task automatic write_settings(int s, int c, int k, int count);
    int order [4] = '{REG_MU_ECHO, REG_MU_FFE, REG_THRESH, REG_CLIP};
    int writes = 0;
    for (int j = 0; j < 4; j++)
      if (setting[s][order[j]] != case_setting(c, k, order[j])) begin
        ring_write(side_addr(s, order[j]), case_setting(c, k, order[j]));
        writes++;
      end
    if (count >= 0 && writes > count) plan_fault($sformatf("side %s needs %0d setting writes, more than %0d", side_name(s), writes, count));
    for (int j = 0; writes < count; j = (j + 1) % 4) begin
      ring_write(side_addr(s, order[j]), setting[s][order[j]]);
      writes++;
    end
  endtask

  task automatic wait_frame(int s, int m);
    wait (adc_frame[s] >= m || stopping);
  endtask

  task automatic wait_ready(int s);
    logic [15:0] status;
    for (int tries = 0; tries < 40; tries++) begin
      ring_value(side_addr(s, REG_STATUS), status);
      if (status[3]) return;
    end
    mismatch($sformatf("side %s never reports READY", side_name(s)));
  endtask

  // activate side s so that its first DAC frame and symbol are frame first_frame
  task automatic activate(int s, int c, int i0, output int first_frame);
    realtime done;
    logic [15:0] ctrl = CTRL_ACTIVE | (setting[s][REG_CTRL] & CTRL_TRAIN) | ((c >= 0) ? case_setting(c, 0, REG_CTRL) : 16'd0);
    ring_wait_idle();
    first_frame = adc_frame[s] + 4;
    plan_symbols(s, first_frame, c, i0);
    active_from[s] = first_frame;
    $display("bench: %0.1f ns side %s activated from frame %0d with case %0d from symbol %0d", $realtime, side_name(s), first_frame, c, i0);
    ring_write_at(side_addr(s, REG_CTRL), ctrl, afe_time(start_pred(s, first_frame - 1)) + 10 * afe_period, done);
  endtask

  // deactivate side s at a position of frame last_frame, whose symbol is then not taken
  task automatic deactivate(int s, int last_frame, int position);
    realtime done;
    if (last_frame < adc_frame[s] + 3) plan_fault($sformatf("side %s deactivation planned too late", side_name(s)));
    for (int m = last_frame; m < MAX_FRAMES; m++) begin
      plan_case[s][m] = NONE;
      if (m > last_frame) plan_dac[s][m] = DAC_OFF;
    end
    $display("bench: %0.1f ns side %s deactivated in frame %0d", $realtime, side_name(s), last_frame);
    ring_write_at(side_addr(s, REG_CTRL), setting[s][REG_CTRL] & ~CTRL_ACTIVE, afe_time(start_pred(s, last_frame)) + position * afe_period, done);
  endtask

  // run side s for count symbols from first and deactivate it in the middle of the last pass
  task automatic finish_after(int s, int first, int count, int position);
    int last = frame_after_symbols(s, first, count);
    wait_frame(s, last - 6);
    deactivate(s, last, position);
  endtask

  task automatic drain();
    realtime limit = $realtime + 6 * symbol_time;
    wait ((expected[0].size() == 0 && expected[1].size() == 0) || stopping || $realtime > limit);
    #(2 * symbol_time);
    for (int s = 0; s < 2; s++)
      if (expected[s].size() > 0)
        mismatch($sformatf("side %s: %0d decisions never reached the framer, first of symbol %0d", side_name(s), expected[s].size(), expected[s][0].symbol));
  endtask

  task automatic read_side(int s);
    ring_read(side_addr(s, REG_STATUS));
    ring_read(side_addr(s, REG_PASS_CYCLES));
    ring_read(side_addr(s, REG_LEVEL));
  endtask

  task automatic finish_ring();
    ring_wait_idle();
    #(34 * ring_period);
  endtask

  // runs

  // both sides run their cases for count symbols, with sticky status read on the way
  task automatic run_cases(int case_a, int case_b, int count, int psi_a, int psi_b);
    int first [2];
    int last [2];
    boot(psi_a, psi_b, pick(0, 31), pick(0, 7));
    write_settings(0, case_a, 0, 1);
    write_settings(1, case_b, 0, 1);
    activate(0, case_a, 0, first[0]);
    activate(1, case_b, 0, first[1]);
    while (adc_frame[0] + 50 < first[0] + count && !stopping) begin
      #(25 * symbol_time);
      read_side(0);
      read_side(1);
    end
    // stop the side that ends first, early enough for the other side's write
    begin
      int early_side;
      int counts [2] = '{count, count};
      for (int s = 0; s < 2; s++) last[s] = frame_after_symbols(s, first[s], count);
      early_side = (afe_time(start_pred(0, last[0])) < afe_time(start_pred(1, last[1]))) ? 0 : 1;
      if (afe_time(start_pred(1 - early_side, last[1 - early_side])) - afe_time(start_pred(early_side, last[early_side])) < 5 * symbol_time)
        counts[early_side] = count - 5;
      finish_after(early_side, first[early_side], counts[early_side], 12);
      finish_after(1 - early_side, first[1 - early_side], counts[1 - early_side], 20);
    end
    drain();
    read_side(0);
    read_side(1);
    ring_read(ADDR_BIST_STATUS);
    finish_ring();
  endtask

  task automatic run_workload();
    int first [2];
    int last [2];
    logic [15:0] value;
    boot(7, 19, pick(0, 31), pick(0, 7));
    write_settings(0, CASE_VIRUS_A, 0, 4);
    write_settings(1, CASE_VIRUS_B, 0, 4);
    activate(0, CASE_VIRUS_A, 0, first[0]);
    activate(1, CASE_VIRUS_B, 0, first[1]);
    for (int s = 0; s < 2; s++) last[s] = frame_after_symbols(s, first[s], 150);
    wait_frame(0, last[0] - 14);
    pass_figure = 0;
    ring_value(side_addr(0, REG_PASS_CYCLES), value);
    ring_value(side_addr(1, REG_PASS_CYCLES), value);
    ring_read(side_addr(0, REG_STATUS));
    ring_read(side_addr(1, REG_STATUS));
    finish_after(0, first[0], 150, 12);
    finish_after(1, first[1], 150, 12);
    $display("FIGURE workload_start_ns %0.1f", (first_t29[0] > first_t29[1]) ? first_t29[0] : first_t29[1]);
    $display("FIGURE workload_end_ns %0.1f", (last_t29[0] < last_t29[1]) ? last_t29[0] : last_t29[1]);
    drain();
    read_side(0);
    read_side(1);
    finish_ring();
    $display("FIGURE echo_pass_cycles %0d", pass_figure);
    if (pass_figure == 0) mismatch("PASS_CYCLES was not read in the workload");
  endtask

  task automatic run_settings();
    int first [2];
    logic [15:0] value;
    boot(20, 9, pick(0, 31), pick(0, 7));

    // write to inactive A four times and to B in soft reset three times
    write_settings(0, CASE_SETTINGS_INACTIVE, 0, 4);
    ring_write(side_addr(1, REG_CTRL), CTRL_SOFT_RESET);
    write_settings(1, CASE_SETTINGS_RESET, 0, 3);
    ring_write(side_addr(1, REG_CTRL), 16'h0000);
    wait_ready(1);
    activate(0, CASE_SETTINGS_INACTIVE, 0, first[0]);
    activate(1, CASE_SETTINGS_RESET, 0, first[1]);
    finish_after(0, first[0], case_setting_index(CASE_SETTINGS_INACTIVE, 1), 12);
    finish_after(1, first[1], case_setting_index(CASE_SETTINGS_RESET, 1), 16);
    drain();
    read_side(0);
    read_side(1);

    // write to inactive A three times and to B in soft reset four times
    write_settings(0, CASE_SETTINGS_INACTIVE, 1, 3);
    ring_write(side_addr(1, REG_CTRL), CTRL_SOFT_RESET);
    write_settings(1, CASE_SETTINGS_RESET, 1, 4);
    ring_write(side_addr(1, REG_CTRL), 16'h0000);
    wait_ready(1);
    for (int s = 0; s < 2; s++) begin
      ring_value(side_addr(s, REG_MU_ECHO), value);
      ring_value(side_addr(s, REG_CLIP), value);
    end
    activate(0, CASE_SETTINGS_INACTIVE, case_setting_index(CASE_SETTINGS_INACTIVE, 1), first[0]);
    activate(1, CASE_SETTINGS_RESET, case_setting_index(CASE_SETTINGS_RESET, 1), first[1]);
    finish_after(0, first[0], case_length[CASE_SETTINGS_INACTIVE] - case_setting_index(CASE_SETTINGS_INACTIVE, 1), 12);
    finish_after(1, first[1], case_length[CASE_SETTINGS_RESET] - case_setting_index(CASE_SETTINGS_RESET, 1), 12);
    drain();
    read_side(0);
    read_side(1);

    // A restarts and takes one setting in the middle of each of four passes
    ring_write(side_addr(0, REG_CTRL), CTRL_SOFT_RESET);
    write_settings(0, CASE_SETTINGS_PASS, 0, -1);
    ring_write(side_addr(0, REG_CTRL), 16'h0000);
    wait_ready(0);
    activate(0, CASE_SETTINGS_PASS, 0, first[0]);
    for (int k = 1; k < case_setting_count[CASE_SETTINGS_PASS]; k++) write_mid_pass(0, CASE_SETTINGS_PASS, k);
    finish_after(0, first[0], case_length[CASE_SETTINGS_PASS], 12);
    drain();
    read_side(0);
    finish_ring();
  endtask

  // write the one setting that changes at line k of case c in the middle of the pass before
  task automatic write_mid_pass(int s, int c, int k);
    int order [4] = '{REG_MU_ECHO, REG_MU_FFE, REG_THRESH, REG_CLIP};
    int symbol = case_setting_index(c, k) - 1;
    int index = -1;
    int m = adc_frame[s];
    realtime t29;
    realtime done;
    foreach (order[j])
      if (case_setting(c, k, order[j]) != case_setting(c, k - 1, order[j])) begin
        if (index >= 0) plan_fault($sformatf("line %0d of case %0d changes more than one setting", k, c));
        index = order[j];
      end
    while (m < MAX_FRAMES - 1 && !(plan_case[s][m] == c && plan_index[s][m] == symbol)) m++;
    if (index < 0 || m <= adc_frame[s]) begin
      plan_fault($sformatf("no pass found for line %0d of case %0d", k, c));
      return;
    end

    // The pass starts a few core cycles after position 29 and copies its settings then,
    // so land the write about 90 cycles in, far from both copies.
    t29 = afe_time(start_pred(s, m) + 29);
    ring_write_at(side_addr(s, index), case_setting(c, k, index), t29 + 90 * core_period, done);
    $display("bench: %0.1f ns side %s register %0d written %0.0f core cycles into the pass of symbol %0d",
             done, side_name(s), index, (done - t29) / core_period, symbol);
    if (done - t29 < 60 * core_period || done - t29 > 200 * core_period)
      plan_fault($sformatf("setting write landed %0.0f core cycles after position 29", (done - t29) / core_period));
  endtask

  // poll BIST_STATUS until the side's done bits are set, with the side's STATUS read now and then
  task automatic wait_bist(int s, output realtime seen_lo, output realtime seen_hi);
    int last = 0;
    seen_lo = $realtime;
    seen_hi = NEVER;
    for (int tries = 0; tries < 60 && !stopping; tries++) begin
      int id = ring_issue(1'b0, (tries % 4 == 3) ? side_addr(s, REG_STATUS) : ADDR_BIST_STATUS, 16'd0, 0.0, 0);
      ring_wait(id);
      if (last > 0 && ring_seen.exists(last)) begin
        if (ring_seen[last][3 * s]) begin
          seen_hi = ring_done_t31[last];
          bist_level_reset(s, seen_lo, seen_hi);
          return;
        end
        seen_lo = ring_done_t7[last];
      end
      if (tries % 4 != 3) last = id;
    end
    mismatch($sformatf("side %s BIST never reports done", side_name(s)));
  endtask

  // time of the last case symbol of side s that completes before t
  function automatic realtime last_t29_before(int s, realtime t);
    realtime last = -NEVER;
    for (int m = (adc_frame[s] > 2) ? adc_frame[s] - 2 : 0; m < MAX_FRAMES; m++) begin
      realtime t29 = afe_time(start_pred(s, m) + 29);
      if (t29 >= t) break;
      if (plan_case[s][m] >= 0) last = t29;
    end
    return last;
  endfunction

  // start the BIST of the given sides while each is in the middle of a pass, which the start aborts
  task automatic bist_mid_pass(logic [1:0] sides, output realtime started);
    realtime at = 0.0;
    ring_wait_idle();
    for (int k = 0; k < 800 && at == 0.0; k++) begin
      realtime t = $realtime + 40 * ring_period + k * 5.0;
      bit ok = 1'b1;
      for (int s = 0; s < 2; s++)
        if (sides[s] && (t - last_t29_before(s, t) < 50 * core_period || t - last_t29_before(s, t) > 186 * core_period)) ok = 1'b0;
      if (ok) at = t;
    end
    if (at == 0.0) plan_fault("no time found with every side in the middle of a pass");
    for (int s = 0; s < 2; s++)
      if (sides[s])
        for (int m = adc_frame[s]; m < MAX_FRAMES; m++)
          if (afe_time(start_pred(s, m) + 29) > at) begin
            plan_case[s][m] = NONE;
            plan_dac[s][m] = DAC_FREE;
          end
    ring_write_at(ADDR_BIST_CTRL, 16'(sides), at, started);
    for (int s = 0; s < 2; s++) begin
      if (!sides[s]) continue;
      if (expected[s].size() > 0 && expected[s][$].t29 > started - 300 * core_period) void'(expected[s].pop_back());
      if (passes[s].size() > 1) begin
        passes[s][$].aborted = 1'b1;
        passes[s][$].level = passes[s][passes[s].size() - 2].level;
      end
      $display("bench: %0.1f ns side %s pass aborted by its BIST", $realtime, side_name(s));
    end
  endtask

  // no DAC frame once a side that was deactivated during its BIST has cleared its memories
  task automatic settle_dac(int s);
    wait_ready(s);
    for (int m = adc_frame[s] + 2; m < MAX_FRAMES; m++) plan_dac[s][m] = DAC_OFF;
    wait_frame(s, adc_frame[s] + 2);
  endtask

  task automatic run_bist();
    int first [2];
    realtime start [2];
    realtime end_lo [2];
    realtime end_hi [2];
    boot(13, 26, pick(0, 31), pick(0, 7));

    // B runs while A, inactive, starts its BIST
    activate(1, CASE_ECHO, 0, first[1]);
    ring_write_at(ADDR_BIST_CTRL, 16'h0001, $realtime + 40 * ring_period, start[0]);
    wait_bist(0, end_lo[0], end_hi[0]);
    wait_ready(0);
    ring_read(ADDR_BIST_STATUS);

    // B's BIST in the middle of a pass, a second start while it runs, and B deactivated
    bist_mid_pass(2'b10, start[1]);
    ring_write(ADDR_BIST_CTRL, 16'h0002);
    activate(0, CASE_ECHO, 0, first[0]);
    ring_write(side_addr(1, REG_CTRL), 16'h0000);
    wait_bist(1, end_lo[1], end_hi[1]);
    if (end_hi[1] - start[1] < end_lo[0] - start[0] - 1.0 || end_lo[1] - start[1] > end_hi[0] - start[0] + 1.0)
      mismatch($sformatf("BIST of side B took %0.0f to %0.0f ns, side A %0.0f to %0.0f ns: a start during the run was not ignored",
                         end_lo[1] - start[1], end_hi[1] - start[1], end_lo[0] - start[0], end_hi[0] - start[0]));
    settle_dac(1);
    read_side(1);

    // a second BIST of B right after the first
    ring_write(ADDR_BIST_CTRL, 16'h0002);
    wait_bist(1, end_lo[1], end_hi[1]);
    wait_ready(1);

    // B starts afresh after a soft reset
    ring_write(side_addr(1, REG_CTRL), CTRL_SOFT_RESET);
    ring_write(side_addr(1, REG_CTRL), 16'h0000);
    ring_read(ADDR_BIST_STATUS);
    wait_ready(1);
    activate(1, CASE_ECHO, 0, first[1]);
    wait_frame(1, first[1] + 8);

    // both sides start a BIST in the middle of a pass and are deactivated while it runs
    bist_mid_pass(2'b11, start[0]);
    ring_write(side_addr(0, REG_CTRL), 16'h0000);
    ring_write(side_addr(1, REG_CTRL), 16'h0000);
    wait_bist(0, end_lo[0], end_hi[0]);
    wait_bist(1, end_lo[1], end_hi[1]);
    settle_dac(0);
    settle_dac(1);
    drain();
    read_side(0);
    read_side(1);
    ring_read(ADDR_BIST_STATUS);
    finish_ring();
  endtask

  task automatic run_early();
    int first [2];
    int base;
    int burst;
    int early [4];
    logic [15:0] value;
    boot(3, 2, pick(0, 31), pick(0, 7));

    // A: single early syncs and one frame cut short, spread out
    base = adc_frame[0] + 4;
    early = '{base + 10, base + 26, base + 42, base + 56};
    adc_length[0][early[0]] = 31;
    adc_length[0][early[1]] = 30;
    adc_length[0][early[2]] = 20;
    adc_length[0][early[3]] = 31 - pick(0, 1);
    activate(0, CASE_ECHO, 0, first[0]);
    if (first[0] != base) plan_fault("side A activation frame moved");

    // B: a long run of frames two clocks early, until symbols are lost
    activate(1, CASE_ECHO, 0, first[1]);
    burst = first[1] + 20;
    for (int m = burst; m < burst + 22; m++) adc_length[1][m] = 30;
    for (int m = burst; m < MAX_FRAMES; m++) plan_case[1][m] = (adc_length[1][m] >= 30) ? FREE : NONE;

    // status of A after each early frame has settled
    foreach (early[k]) begin
      wait_frame(0, early[k] + 12);
      ring_read(side_addr(0, REG_STATUS));
    end
    finish_after(0, first[0], 78, 12);

    // B keeps deciding after it lost symbols
    wait_frame(1, burst + 46);
    if (valid_at[1][burst + 44] < valid_at[1][burst + 36] + 6)
      mismatch($sformatf("side B gave %0d decisions in the 8 frames after its run of early frames", valid_at[1][burst + 44] - valid_at[1][burst + 36]));
    ring_value(side_addr(1, REG_STATUS), value);
    if (value[7:4] == 0) mismatch("side B lost no symbol in a run of early frames");
    deactivate(1, adc_frame[1] + 4, 12);
    drain();
    read_side(0);
    ring_read(side_addr(1, REG_STATUS));
    finish_ring();
  endtask

  // plan side s to take case symbols again from the first frame after a soft reset
  function automatic int plan_restart(int s, realtime assert_at, realtime release_at);
    int first = taken_after_release(s, release_at, release_at + ring_period);
    drop_symbols_after(s, assert_at);
    if (first < 0) return -1;
    plan_symbols(s, first, CASE_ECHO, 0);
    active_from[s] = first;
    return first;
  endfunction

  // make frame m of side s start on edge e
  function automatic void move_sync(int s, int m, int e);
    if (m - 1 == adc_frame[s]) adc_next_edge[s] = e;
    else adc_length[s][m - 1] = e - start_pred(s, m - 1);
  endfunction

  // soft reset of side s whose AFE port takes an ADC sync on the first clock it surely can
  task automatic soft_reset_first_sync(int s);
    realtime release_at;
    int sync_edge;
    int slot;
    int delay;
    int m;
    int held;
    int freed;
    ring_wait_idle();

    // release when the first sure ADC sync can start a frame with a transmit slot inside it
    for (int k = 0; k < 40; k++) begin
      release_at = $realtime + (80 + k) * ring_period;
      sync_edge = afe_edge_after(release_at + ring_period + 4 * core_period) + 2;
      slot = slot_edge_before(s, sync_edge + frm_length);
      if (slot - sync_edge <= 16) break;
    end

    // cut the first frame so that the next slot falls inside it and later slots sit mid-frame
    delay = (slot - sync_edge > 16) ? slot - sync_edge - 16 : 0;
    sync_edge += delay;
    drop_symbols_after(s, release_at - 32 * ring_period);
    m = adc_frame[s] + 1;
    while (start_pred(s, m) < sync_edge) m++;
    move_sync(s, m, sync_edge);
    adc_length[s][m] = slot - sync_edge + 12;
    for (int k = adc_frame[s] + 1; k <= m; k++) plan_case[s][k] = NONE;
    plan_dac[s][m] = DAC_ON;
    if (plan_restart(s, release_at - 32 * ring_period, release_at) != m + 1)
      plan_fault($sformatf("side %s does not restart on the frame after its first ADC sync", side_name(s)));
    $display("bench: side %s ADC sync on AFE edge %0d, %0d after the first it surely takes", side_name(s), sync_edge, delay);
    held = ring_issue(1'b1, side_addr(s, REG_CTRL), setting[s][REG_CTRL] | CTRL_SOFT_RESET, release_at - 32 * ring_period, 0);
    freed = ring_issue(1'b1, side_addr(s, REG_CTRL), setting[s][REG_CTRL], 0.0, 0);
    ring_wait(freed);
  endtask

  // rst_n, then a STATUS read of side s whose snapshot falls on the 258th core edge after rst_n rises
  task automatic reset_ready_edge(int s);
    int r7;
    int snapshot_edge;
    int first_edge;
    int id;
    realtime t7;
    realtime asserted;
    realtime release_at;
    logic [15:0] value;
    ring_wait_idle();
    chip_reset_assert();
    asserted = $realtime;

    // put position 7 on a ring edge that lies well inside a core cycle
    r7 = ring_edge_after($realtime + 230.0 + 258 * core_period);
    t7 = ring_time(r7);
    while (t7 - core_time(core_edge_after(t7) - 1) < 1.5 || core_time(core_edge_after(t7)) - t7 < 1.5) begin
      r7++;
      t7 = ring_time(r7);
    end
    snapshot_edge = core_edge_after(t7) + 2;

    // release rst_n inside the core cycle before edge 1, clear of the AFE and ring edges
    first_edge = snapshot_edge - 257;
    release_at = core_time(first_edge - 1) + 0.8;
    while (release_at < core_time(first_edge) - 0.8 &&
           (release_at - afe_time(afe_edge_after(release_at) - 1) < 0.8 || afe_time(afe_edge_after(release_at)) - release_at < 0.8 ||
            release_at - ring_time(ring_edge_after(release_at) - 1) < 0.8 || ring_time(ring_edge_after(release_at)) - release_at < 0.8))
      release_at += 0.1;
    if (release_at >= core_time(first_edge) - 0.8 || release_at - asserted < 200.0)
      plan_fault($sformatf("no rst_n release found for a snapshot on core edge %0d", snapshot_edge));
    #(release_at - $realtime);
    chip_reset_release();
    ports_start(20, 24, 0, r7 - 7 - ring_edge_after(release_at) - 2);
    if (ring_next_edge != r7 - 7) plan_fault("first ring frame after rst_n moved");

    // The side leaves reset on core edge 2 and writes its 256 clear words on edges 3 to 258 at the
    // earliest, so a snapshot on edge 258 still reads READY low. The request toggle leaves on
    // position 7, well clear of a core edge, so the snapshot is taken on the third core edge after it.
    id = ring_issue(1'b0, side_addr(s, REG_STATUS), 16'd0, 0.0, 0);
    ring_wait(id);
    wait (ring_seen.exists(id) || stopping);
    value = ring_seen.exists(id) ? ring_seen[id] : 16'd0;
    if (ring_done_t7[id] != t7) plan_fault($sformatf("STATUS read took position 7 at %0.1f ns, planned for %0.1f ns", ring_done_t7[id], t7));
    $display("bench: side %s STATUS 0x%04h with its snapshot on core edge %0d after rst_n rose", side_name(s), value, snapshot_edge - first_edge + 1);
    if (value[3])
      mismatch($sformatf("side %s READY is high in a snapshot on the 258th core edge after rst_n rose at %0.1f ns, before its memory clear can end",
                         side_name(s), release_at));
  endtask

  // reset sweep

  function automatic int bin_low(int x);
    return (x == XFER_ACK) ? 1 : -1;
  endfunction

  function automatic int bin_high(int x);
    if (x == XFER_QUEUE_WRITE) return 11;
    if (x == XFER_QUEUE_READ) return 2;
    return 3;
  endfunction

  function automatic string xfer_name(int x);
    case (x)
      XFER_SETTINGS: return "settings";
      XFER_READ: return "read request";
      XFER_ACK: return "read acknowledge";
      XFER_SYMBOL: return "symbol";
      XFER_QUEUE_WRITE: return "queue write";
      default: return "queue read";
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      SWEEP_RST: return "rst_n";
      SWEEP_SOFT_A: return "soft reset A";
      SWEEP_SOFT_B: return "soft reset B";
      SWEEP_SOFT_BOTH: return "both soft resets";
      default: return "rst_n with both soft resets";
    endcase
  endfunction

  // Resets that reach both sides count the transfers of either side under side A.
  function automatic bit sweep_needs(int kind, int x, int s);
    case (kind)
      SWEEP_RST: return s == 0;
      SWEEP_RST_SOFT: return x == XFER_SETTINGS && s == 0;
      SWEEP_SOFT_B: return x >= XFER_SYMBOL && s == 1;
      default: return x >= XFER_SYMBOL && s == 0;
    endcase
  endfunction

  function automatic int sweep_side(int kind, int s);
    return (kind == SWEEP_RST || kind == SWEEP_SOFT_BOTH) ? 0 : s;
  endfunction

  function automatic int sweep_missing(int kind, int side);
    int count = 0;
    for (int x = 0; x < XFERS; x++)
      for (int s = 0; s < 2; s++)
        if (sweep_needs(kind, x, s) && (side < 0 || side == s))
          for (int b = bin_low(x); b <= bin_high(x); b++)
            if (sweep_hits[kind][x][s][b + 1] == 0) count++;
    return count;
  endfunction

  function automatic int framer_start_from(int e);
    if (frm_next_edge >= NO_EDGE) return NO_EDGE;
    if (e <= frm_next_edge) return frm_next_edge - ((frm_next_edge - e) / frm_length) * frm_length;
    return frm_next_edge + ((e - frm_next_edge + frm_length - 1) / frm_length) * frm_length;
  endfunction

  // last edge before e on which the framer completes the transmit slot of side s
  function automatic int framer_slot_before(int s, int e);
    int f = framer_start_from(e - 11 - 12 * s);
    if (f >= NO_EDGE) return NO_EDGE;
    return f - frm_length + 11 + 12 * s;
  endfunction

  // first core edge that samples the symbol toggle of frame m
  function automatic int symbol_edge(int s, int m);
    return core_edge_after(afe_time(start_pred(s, m) + 29));
  endfunction

  // time by which the framer line has carried the first decision of a side that takes symbols from frame first
  function automatic realtime first_decision_at(int s, int first);
    int visible = afe_edge_after(core_time(symbol_edge(s, first + 1) + QUEUE_WRITE_CYCLES)) + 2;
    int f = framer_start_from(visible);
    return (f >= NO_EDGE) ? NEVER : afe_time(f + 27 + 2 * s);
  endfunction

  function automatic void add_transfer(int s, int k, int x, int c);
    if (option_count[s][k] >= EVENTS) return;
    option_events[s][k][option_count[s][k]].xfer = x;
    option_events[s][k][option_count[s][k]].edge_index = c;
    option_count[s][k]++;
  endfunction

  // transfers of side s that start by core edge last, for symbols from frame first on (every frame, or the planned ones)
  function automatic void load_transfers(int s, int k, int first, bit every, int last);
    int seen = 0;
    int visible = NO_EDGE;
    option_count[s][k] = 0;
    for (int m = first; m < MAX_FRAMES; m++) begin
      int c = symbol_edge(s, m);
      if (c > last) break;
      if (!every && plan_case[s][m] < 0) continue;
      add_transfer(s, k, XFER_SYMBOL, c);
      add_transfer(s, k, XFER_QUEUE_WRITE, c + QUEUE_WRITE_CYCLES);
      seen++;
      if (seen == 2) visible = afe_edge_after(core_time(c + QUEUE_WRITE_CYCLES)) + 2;
    end

    // The queue runs once two decisions are visible, and from then on every framer frame reads an entry.
    if (visible < NO_EDGE)
      for (int f = framer_start_from(visible); f < NO_EDGE; f += frm_length) begin
        int c = core_edge_after(afe_time(f));
        if (c > last) break;
        add_transfer(s, k, XFER_QUEUE_READ, c);
      end
  endfunction

  function automatic void clear_options(int s);
    for (int k = 0; k <= CURRENT; k++) begin
      option_first[s][k] = -1;
      option_count[s][k] = 0;
    end
  endfunction

  // the side's running plan as the only option
  function automatic void load_current(int s, int last);
    clear_options(s);
    option_first[s][CURRENT] = active_from[s];
    option_decided[s][CURRENT] = decision_due[s];
    load_transfers(s, CURRENT, active_from[s], 1'b0, last);
  endfunction

  // Frames from the first one in the hold up to edge first_edge are cut below 30 clocks, so they carry no symbol.
  // The last of them starts before the transmit slot that first_edge takes, so the slot belongs to the first frame.
  function automatic int fill_frames(int s, int first_edge);
    int m = option_cut[s];
    int e = start_pred(s, m);
    int last = (first_edge - 29 > e) ? first_edge - 29 : e;
    int count = (last - e + 28) / 29;
    for (int k = 0; k < count; k++) begin
      adc_length[s][m + k] = (last - e) / (count - k);
      e += adc_length[s][m + k];
    end
    adc_length[s][m + count] = first_edge - last;
    return m + count + 1;
  endfunction

  // Option k restarts side s after a soft reset with its first symbol from the frame that starts k clocks after the
  // earliest edge with a fresh transmit slot, cleared memories and a certain sync.
  function automatic void load_options(int s, realtime asserted, realtime released, int last);
    int cut = (adc_frame[s] > 0) ? adc_frame[s] : 0;
    int will = afe_edge_after(released + 4 * core_period) + 2;
    int slot = framer_slot_before(s, will + frm_length);
    int base = afe_edge_after(released + 300 * core_period) - 29;
    int saved [8];
    clear_options(s);
    while (start_pred(s, cut) <= afe_edge_after(asserted)) cut++;
    option_cut[s] = cut;
    if (base < slot + 1) base = slot + 1;
    if (base < will) base = will;
    for (int k = 0; k < 8; k++) saved[k] = adc_length[s][cut + k];
    for (int k = 0; k < CURRENT; k++) begin
      int first;
      option_first[s][k] = -1;
      if ((base + k - slot) % frm_length == 0 || (base + k - slot) % frm_length > 28) continue;
      first = fill_frames(s, base + k);
      option_first[s][k] = first;
      option_decided[s][k] = first_decision_at(s, first);
      load_transfers(s, k, first, 1'b1, last);
      for (int n = 0; n < 8; n++) adc_length[s][cut + n] = saved[n];
    end
    option_base[s] = base;
  endfunction

  function automatic void take_option(int s, int k, realtime asserted);
    drop_symbols_after(s, asserted);
    if (k < CURRENT) void'(fill_frames(s, option_base[s] + k));
    plan_symbols(s, option_first[s][k], CASE_ECHO, 0);
    active_from[s] = option_first[s][k];
    decision_due[s] = option_decided[s][k];
  endfunction

  // Queue reads count four times among the new bins, because their framer phase can't be moved.
  function automatic int fresh_hits(int kind, int s, int k, int c);
    int count = 0;
    int side = sweep_side(kind, s);
    for (int n = 0; n < option_count[s][k]; n++) begin
      int x = option_events[s][k][n].xfer;
      int b = c - option_events[s][k][n].edge_index;
      if (b >= bin_low(x) && b <= bin_high(x) && sweep_needs(kind, x, side) && sweep_hits[kind][x][side][b + 1] == 0)
        count += (x == XFER_QUEUE_READ) ? 4 : 1;
    end
    return count;
  endfunction

  function automatic void count_hits(int kind, int s, int k, int c, int step);
    int side = sweep_side(kind, s);
    for (int n = 0; n < option_count[s][k]; n++) begin
      int x = option_events[s][k][n].xfer;
      int b = c - option_events[s][k][n].edge_index;
      if (b >= bin_low(x) && b <= bin_high(x)) sweep_hits[kind][x][side][b + 1] += step;
    end
  endfunction

  function automatic string mark_hits(int kind, int s, int k, int c);
    string text = "";
    int side = sweep_side(kind, s);
    for (int n = 0; n < option_count[s][k]; n++) begin
      int x = option_events[s][k][n].xfer;
      int b = c - option_events[s][k][n].edge_index;
      if (b >= bin_low(x) && b <= bin_high(x)) begin
        sweep_hits[kind][x][side][b + 1]++;
        text = {text, $sformatf(", %s %s %0d", xfer_name(x), side_name(s), b)};
      end
    end
    return text;
  endfunction

  // option of side s with the most new bins for a reset on core edge c, deciding before time t
  function automatic int best_option(int kind, int s, int c, realtime t, output int fresh);
    int best = -1;
    fresh = 0;
    for (int k = 0; k <= CURRENT; k++) begin
      int n;
      if (option_first[s][k] < 0 || option_decided[s][k] >= t) continue;
      n = fresh_hits(kind, s, k, c);
      if (best < 0 || n > fresh) begin
        best = k;
        fresh = n;
      end
    end
    return best;
  endfunction

  // core edge on which a SOFT_RESET write that ends on ring edge r resets the side, or -1 if that is not certain
  function automatic int soft_edge(int r);
    realtime t = ring_time(r);
    realtime since = t - core_time(core_edge_after(t) - 1);
    if (since < 0.5 || since > core_period - 0.5) return -1;
    return core_edge_after(t) + 2;
  endfunction

  function automatic int horizon(int r);
    return core_edge_after(ring_time(r + 900)) + 20;
  endfunction

  task automatic wait_decided();
    realtime due = (decision_due[0] > decision_due[1]) ? decision_due[0] : decision_due[1];
    if (due > $realtime) #(due - $realtime);
    #(afe_period);
  endtask

  function automatic void check_resumed(int s, realtime t);
    if (restarted_at[s] > 0.0 && decided_at[s] <= restarted_at[s])
      mismatch($sformatf("side %s gave no decision between its restart at %0.1f ns and the next reset at %0.1f ns", side_name(s), restarted_at[s], t));
  endfunction

  // A soft reset pulse takes ring edges r - 31 to r + 32, with the write of 1 ending on r and then the write of 0.
  function automatic int find_pulse(int kind, int s, int r_lo, int r_other, output int d, output string text);
    int fresh;
    int best_r = -1;
    int best_fresh = 0;
    for (int r = r_lo; r < r_lo + 800 && (best_r < 0 || (r < best_r + 30 && best_fresh < 4)); r++) begin
      int c = soft_edge(r);
      int k;
      if (c < 0 || (r_other >= 0 && r > r_other - 64 && r < r_other + 64)) continue;
      k = best_option(kind, s, c, ring_time(r), fresh);
      if (k >= 0 && fresh > best_fresh) begin
        best_r = r;
        best_fresh = fresh;
      end
    end
    text = "";
    if (best_r >= 0) begin
      d = best_option(kind, s, soft_edge(best_r), ring_time(best_r), fresh);
      text = mark_hits(kind, s, d, soft_edge(best_r));
      return best_r;
    end
    d = best_option(kind, s, 0, NEVER, fresh);
    return -1;
  endfunction

  // each side's soft reset alone, one ring frame long, on every core cycle of its symbol and queue transfers
  task automatic sweep_soft_alone();
    int next [2] = '{-1, -1};
    int pulses [2] = '{0, 0};
    string hits [2];
    int d;
    int fresh;
    int booked;
    ring_wait_idle();
    booked = ring_edges + 2;
    for (int s = 0; s < 2; s++) begin
      int r_lo = (s == 0) ? ring_edges + 100 : next[0] + 64;
      load_current(s, horizon(r_lo));
      next[s] = find_pulse((s == 0) ? SWEEP_SOFT_A : SWEEP_SOFT_B, s, r_lo, -1, d, hits[s]);
    end
    while (!stopping && (next[0] >= 0 || next[1] >= 0)) begin
      int s = (next[1] < 0 || (next[0] >= 0 && next[0] < next[1])) ? 0 : 1;
      int kind = (s == 0) ? SWEEP_SOFT_A : SWEEP_SOFT_B;
      int r = next[s];
      int c = soft_edge(r);
      int id;
      string text = "";

      // plan the side's next pulse, with its ADC frames cut during this one
      load_options(s, core_time(c), ring_time(r + 32), horizon(r + 64));
      next[s] = -1;
      if (sweep_missing(kind, s) > 0 && pulses[s] < 40) next[s] = find_pulse(kind, s, r + 64, next[1 - s], d, text);
      else d = best_option(kind, s, 0, NEVER, fresh);
      if (d < 0) begin
        plan_fault($sformatf("side %s finds no restart after its soft reset on ring edge %0d", side_name(s), r));
        return;
      end
      take_option(s, d, ring_time(r));

      // status where the ring has a free frame, then the pulse
      if (booked < r - 63) void'(ring_issue(1'b0, side_addr(s, REG_STATUS), 16'd0, ring_time(r - 32), 0));
      id = ring_issue(1'b1, side_addr(s, REG_CTRL), CTRL_ACTIVE | CTRL_SOFT_RESET, ring_time(r), 0);
      void'(ring_issue(1'b1, side_addr(s, REG_CTRL), CTRL_ACTIVE, 0.0, 0));
      booked = r + 32;
      ring_wait(id);
      check_resumed(s, ring_time(r));
      restarted_at[s] = ring_time(r + 32);
      pulses[s]++;
      $display("bench: sweep %s pulse %0d on core edge %0d%s", kind_name(kind), pulses[s], c, hits[s]);
      hits[s] = text;
    end
  endtask

  // A pair takes ring edges r - 31 to r + 96, with A and B written to 1 and then both back to 0. B's new bins count only
  // where A's reset does not hit them already.
  function automatic int pair_fresh(int r, output int da, output int db);
    int ca = soft_edge(r);
    int cb = soft_edge(r + 32);
    int fa;
    int fb;
    da = -1;
    db = -1;
    if (ca < 0 || cb < 0) return 0;
    da = best_option(SWEEP_SOFT_BOTH, 0, ca, ring_time(r), fa);
    if (da < 0) return 0;
    count_hits(SWEEP_SOFT_BOTH, 0, da, ca, 1);
    db = best_option(SWEEP_SOFT_BOTH, 1, cb, ring_time(r + 32), fb);
    count_hits(SWEEP_SOFT_BOTH, 0, da, ca, -1);
    if (db < 0) return 0;
    return (fa > 0) + (fb > 0);
  endfunction

  // the first pair that hits new bins on both sides, or, if none comes within 60 ring clocks of the first pair that hits one, that one
  function automatic int find_pair(int r_lo, output int da, output int db, output string text_a, output string text_b);
    int first = -1;
    int fa;
    for (int r = r_lo; r < r_lo + 800 && (first < 0 || r <= first + 60); r++) begin
      int hits = pair_fresh(r, da, db);
      if (hits == 2 || (hits == 1 && sweep_missing(SWEEP_SOFT_BOTH, 0) == 1)) begin
        first = r;
        break;
      end
      if (hits == 1 && first < 0) first = r;
    end
    if (first >= 0) begin
      void'(pair_fresh(first, da, db));
      text_a = mark_hits(SWEEP_SOFT_BOTH, 0, da, soft_edge(first));
      text_b = mark_hits(SWEEP_SOFT_BOTH, 1, db, soft_edge(first + 32));
      return first;
    end
    da = best_option(SWEEP_SOFT_BOTH, 0, 0, NEVER, fa);
    db = best_option(SWEEP_SOFT_BOTH, 1, 0, NEVER, fa);
    return -1;
  endfunction

  // both soft resets, A's and one ring frame later B's, on every core cycle of the transfers of either side
  task automatic sweep_soft_both();
    int r;
    int pairs = 0;
    int da;
    int db;
    string text_a;
    string text_b;
    int booked;
    ring_wait_idle();
    booked = ring_edges + 2;
    load_current(0, horizon(ring_edges + 128));
    load_current(1, horizon(ring_edges + 128));
    r = find_pair(ring_edges + 128, da, db, text_a, text_b);
    while (r >= 0 && !stopping) begin
      int ca = soft_edge(r);
      int cb = soft_edge(r + 32);
      int next = -1;
      int id_a;
      int id_b;
      string next_a = "";
      string next_b = "";

      // plan the next pair, with each side's ADC frames cut during this one
      load_options(0, core_time(ca), ring_time(r + 64), horizon(r + 128));
      load_options(1, core_time(cb), ring_time(r + 96), horizon(r + 128));
      if (sweep_missing(SWEEP_SOFT_BOTH, -1) > 0 && pairs < 40) begin
        next = find_pair(r + 128, da, db, next_a, next_b);
      end else begin
        int fresh;
        da = best_option(SWEEP_SOFT_BOTH, 0, 0, NEVER, fresh);
        db = best_option(SWEEP_SOFT_BOTH, 1, 0, NEVER, fresh);
      end
      if (da < 0 || db < 0) begin
        plan_fault($sformatf("no restart found for both sides after the soft resets on ring edge %0d", r));
        return;
      end
      take_option(0, da, ring_time(r));
      take_option(1, db, ring_time(r + 32));

      // status where the ring has free frames, then the pair
      if (booked < r - 95) void'(ring_issue(1'b0, side_addr(0, REG_STATUS), 16'd0, ring_time(r - 64), 0));
      if (booked < r - 63) void'(ring_issue(1'b0, side_addr(1, REG_STATUS), 16'd0, ring_time(r - 32), 0));
      booked = r + 96;
      id_a = ring_issue(1'b1, side_addr(0, REG_CTRL), CTRL_ACTIVE | CTRL_SOFT_RESET, ring_time(r), 0);
      id_b = ring_issue(1'b1, side_addr(1, REG_CTRL), CTRL_ACTIVE | CTRL_SOFT_RESET, 0.0, 0);
      void'(ring_issue(1'b1, side_addr(0, REG_CTRL), CTRL_ACTIVE, 0.0, 0));
      void'(ring_issue(1'b1, side_addr(1, REG_CTRL), CTRL_ACTIVE, 0.0, 0));
      ring_wait(id_a);
      check_resumed(0, ring_time(r));
      ring_wait(id_b);
      check_resumed(1, ring_time(r + 32));
      restarted_at[0] = ring_time(r + 64);
      restarted_at[1] = ring_time(r + 96);
      pairs++;
      $display("bench: sweep %s pair %0d on core edges %0d and %0d%s%s", kind_name(SWEEP_SOFT_BOTH), pairs, ca, cb, text_a, text_b);
      text_a = next_a;
      text_b = next_b;
      r = next;
    end
  endtask

  // a time in the core cycle before edge c, after the given times and clear of AFE and ring edges, or -1
  function automatic realtime time_in_cycle(int c, realtime lower, realtime upper);
    realtime lo = core_time(c - 1) + 0.6;
    realtime hi = core_time(c) - 0.6;
    if (lo < lower + 0.6) lo = lower + 0.6;
    if (hi > upper - 0.6) hi = upper - 0.6;
    for (realtime t = lo; t <= hi; t += 0.2) begin
      realtime da = t - afe_time(afe_edge_after(t) - 1);
      realtime dr = t - ring_time(ring_edge_after(t) - 1);
      if (da > 0.6 && da < afe_period - 0.6 && dr > 0.6 && dr < ring_period - 0.6) return t;
    end
    return -1.0;
  endfunction

  // CTRL write edge from r_min on that activates side s from frame first, with no ADC frame of s starting while ACTIVE
  // crosses and the transmit slot of that frame still to be planned, or -1
  function automatic int activation_edge(int s, int r_min, output int first);
    for (int r = r_min; r < r_min + 80; r++) begin
      realtime t = ring_time(r);
      int may = afe_edge_after(t) + 2;
      int will = afe_edge_after(t + 4 * core_period) + 2;
      int e;
      int slot;
      first = adc_frame[s] + 1;
      while (start_pred(s, first) < will) first++;
      e = start_pred(s, first);
      slot = framer_slot_before(s, e);
      if (e - adc_length[s][first - 1] < may && slot != e - frm_length && slot - 11 - 12 * s > afe_edges + 2) return r;
    end
    return -1;
  endfunction

  function automatic int activate_soon(int s, int r_min);
    int first;
    int r = activation_edge(s, r_min, first);
    if (r < 0) begin
      plan_fault($sformatf("no activation found for side %s after rst_n", side_name(s)));
      return r_min;
    end
    plan_symbols(s, first, CASE_ECHO, 0);
    active_from[s] = first;
    decision_due[s] = first_decision_at(s, first);
    void'(ring_issue(1'b1, side_addr(s, REG_CTRL), CTRL_ACTIVE, ring_time(r), 0));
    return r;
  endfunction

  // first ring bin not yet hit, or side bins only (x < 0)
  function automatic void next_chip_target(output int kind, output int x, output int b);
    kind = SWEEP_RST;
    x = -1;
    b = 0;
    for (int k = SWEEP_RST; k <= SWEEP_RST_SOFT && x < 0; k += SWEEP_RST_SOFT)
      for (int y = XFER_SETTINGS; y <= XFER_ACK && x < 0; y++)
        if (sweep_needs(k, y, 0))
          for (int bin = bin_low(y); bin <= bin_high(y) && x < 0; bin++)
            if (sweep_hits[k][y][0][bin + 1] == 0) begin
              kind = k;
              x = y;
              b = bin;
            end
  endfunction

  // The rst_n time in bin b of ring transfer x after time allow is the candidate with the most new side bins among the
  // transfers loaded as option CURRENT, and of those the earliest.
  function automatic int chip_reset_plan(int kind, int x, int b, int booked, realtime allow, output int best_r, output int best_c, output realtime best_t);
    int best_score = -1;
    best_r = -1;
    best_c = -1;
    best_t = -1.0;
    if (x < 0) begin
      // only edges in some side window can score
      for (int s = 0; s < 2; s++)
        for (int n = 0; n < option_count[s][CURRENT]; n++)
          for (int bin = bin_low(option_events[s][CURRENT][n].xfer); bin <= bin_high(option_events[s][CURRENT][n].xfer); bin++) begin
            int c = option_events[s][CURRENT][n].edge_index + bin;
            int score;
            realtime t;
            if (c <= core_edge_after(allow)) continue;
            score = fresh_hits(SWEEP_RST, 0, CURRENT, c) + fresh_hits(SWEEP_RST, 1, CURRENT, c);
            if (score == 0 || score < best_score || (score == best_score && c >= best_c)) continue;
            t = time_in_cycle(c, allow, NEVER);
            if (t < 0.0) continue;
            best_score = score;
            best_c = c;
            best_t = t;
          end
    end else begin
      int r_lo = (kind == SWEEP_RST_SOFT) ? booked + 64 : (x == XFER_SETTINGS) ? booked + 32 : booked + 8;
      if (r_lo < ring_edge_after(allow) - 24) r_lo = ring_edge_after(allow) - 24;
      for (int r = r_lo; r < r_lo + 60 && best_score < 2; r++) begin
        realtime t0 = ring_time(r);
        int c1 = core_edge_after(t0);
        int c_lo = c1 + b;
        int c_hi = c1 + b;
        realtime lower = (b == 0) ? t0 : 0.0;
        realtime upper = NEVER;
        if (x == XFER_ACK) begin
          int r1 = ring_edge_after(core_time(c1 + 2));
          lower = ring_time(r1 + b - 1);
          upper = ring_time(r1 + b);
          c_lo = core_edge_after(lower);
          c_hi = core_edge_after(upper);
        end
        for (int c = c_lo; c <= c_hi; c++) begin
          realtime t = time_in_cycle(c, (lower > allow) ? lower : allow, upper);
          int score = 0;
          if (t < 0.0) continue;
          if (kind == SWEEP_RST) score = fresh_hits(SWEEP_RST, 0, CURRENT, c) + fresh_hits(SWEEP_RST, 1, CURRENT, c);
          if (score > best_score) begin
            best_score = score;
            best_r = r;
            best_c = c;
            best_t = t;
          end
        end
      end
    end
    return best_score;
  endfunction

  // restart after rst_n, with the ADC and framer phases that put the next rst_n on the most new side bins, then both sides
  // activated and checking reads
  task automatic chip_restart(bit read_ctrl, bit read_setting, output int booked);
    int kind;
    int x;
    int b;
    int best_score = -2;
    realtime best_t = NEVER;
    int best_psi = 1;
    int best_delta = 16;
    int frm_off = pick(0, 31);
    int r;
    int start = pick(0, 30);
    next_chip_target(kind, x, b);

    // side bins alone need no search, so they take the first phases that work
    for (int k = 0; k < 31 && (x >= 0 || best_score < 0); k++)
      for (int delta = 8; delta < 32; delta += 8) begin
        int psi_a = (start + k) % 31 + 1;
        int psi_b = (psi_a + 12 - delta + 32) % 32;
        int first [2];
        int r_a;
        int r_b;
        int r_x;
        int c_x;
        int score;
        realtime t_x;
        realtime allow;
        if (psi_b == 0) continue;
        ports_start(psi_a, psi_b, frm_off, 0);
        r_a = activation_edge(0, ring_next_edge + 31 + (read_ctrl ? 32 : 0), first[0]);
        r_b = (r_a < 0) ? -1 : activation_edge(1, r_a + 32, first[1]);
        if (r_b < 0) continue;
        allow = first_decision_at(0, first[0]);
        if (first_decision_at(1, first[1]) > allow) allow = first_decision_at(1, first[1]);
        score = 0;
        t_x = allow;
        if (x >= 0) begin
          for (int s = 0; s < 2; s++) load_transfers(s, CURRENT, first[s], 1'b1, core_edge_after(allow) + 3000);
          score = chip_reset_plan(kind, x, b, r_b + (read_setting ? 96 : 64), allow + 1.0, r_x, c_x, t_x);
        end
        if (t_x < 0.0) continue;
        if (score > best_score || (score == best_score && t_x < best_t)) begin
          best_score = score;
          best_t = t_x;
          best_psi = psi_a;
          best_delta = delta;
        end
      end

    ports_start(best_psi, (best_psi + 12 - best_delta + 32) % 32, frm_off, 0);
    restarted_at[0] = chip_resets[$].to_time;
    restarted_at[1] = chip_resets[$].to_time;
    r = ring_next_edge + 31;
    if (read_ctrl) begin
      void'(ring_issue(1'b0, side_addr(1, REG_CTRL), 16'd0, ring_time(r), 0));
      r += 32;
    end
    r = activate_soon(0, r);
    r = activate_soon(1, r + 32);
    if (read_setting) begin
      r += 32;
      void'(ring_issue(1'b0, side_addr(0, REG_MU_ECHO), 16'd0, ring_time(r), 0));
    end
    void'(ring_issue(1'b0, side_addr(0, REG_STATUS), 16'd0, ring_time(r + 32), 0));
    void'(ring_issue(1'b0, side_addr(1, REG_STATUS), 16'd0, ring_time(r + 64), 0));
    booked = r + 64;
  endtask

  // rst_n of the minimum length in bin b of ring transfer x (or of side transfers only, x < 0), then the restart
  task automatic chip_reset_step(int kind, int x, int b, int step, inout int booked);
    realtime allow = ((decision_due[0] > decision_due[1]) ? decision_due[0] : decision_due[1]) + 1.0;
    int best_r;
    int best_c;
    realtime best_t;
    string text;
    load_current(0, core_edge_after(allow) + 3000);
    load_current(1, core_edge_after(allow) + 3000);
    void'(chip_reset_plan(kind, x, b, booked, allow, best_r, best_c, best_t));
    if (best_t < 0.0) begin
      plan_fault($sformatf("no time found for %s in bin %0d of the %s transfer", kind_name(kind), b, (x < 0) ? "side" : xfer_name(x)));
      stopping = 1'b1;
      return;
    end

    // the transfer, then rst_n in its bin
    if (kind == SWEEP_RST_SOFT) begin
      drop_symbols_after(0, ring_time(best_r - 32));
      drop_symbols_after(1, ring_time(best_r));
      void'(ring_issue(1'b1, side_addr(0, REG_CTRL), CTRL_ACTIVE | CTRL_SOFT_RESET, ring_time(best_r - 32), 0));
      void'(ring_issue(1'b1, side_addr(1, REG_CTRL), CTRL_ACTIVE | CTRL_SOFT_RESET, ring_time(best_r), 0));
    end else if (x == XFER_SETTINGS) begin
      void'(ring_issue(1'b1, side_addr(0, REG_MU_ECHO), 16'h1234, ring_time(best_r), 0));
    end else if (x >= 0) begin
      void'(ring_issue(1'b0, side_addr(0, REG_STATUS), 16'd0, ring_time(best_r + 24), 0));
    end
    #(best_t - $realtime);
    check_resumed(0, best_t);
    check_resumed(1, best_t);
    chip_reset_assert();
    text = "";
    if (x >= 0) begin
      sweep_hits[kind][x][0][b + 1]++;
      text = $sformatf(", %s %0d", xfer_name(x), b);
    end
    if (kind == SWEEP_RST) text = {text, mark_hits(SWEEP_RST, 0, CURRENT, best_c), mark_hits(SWEEP_RST, 1, CURRENT, best_c)};
    $display("bench: sweep %s step %0d before core edge %0d%s", kind_name(kind), step, best_c, text);
    #(clear_of_edges($realtime + 200.0) - $realtime);
    chip_reset_release();
    chip_restart(kind == SWEEP_RST_SOFT, kind == SWEEP_RST && x == XFER_SETTINGS, booked);
  endtask

  // rst_n alone on the ring transfers and on either side's transfers, then rst_n with both soft resets
  task automatic sweep_chip_resets();
    int booked;
    int step = 0;
    ring_wait_idle();
    booked = ring_edges + 2;
    while (!stopping && step < 60 && (sweep_missing(SWEEP_RST, -1) > 0 || sweep_missing(SWEEP_RST_SOFT, -1) > 0)) begin
      int kind;
      int x;
      int b;
      next_chip_target(kind, x, b);
      step++;
      chip_reset_step(kind, x, b, step, booked);
    end

    // the last restart decides as well
    wait_decided();
    check_resumed(0, $realtime);
    check_resumed(1, $realtime);
  endtask

  function automatic void sweep_report();
    for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
      string missing = "";
      int count = 0;
      for (int x = 0; x < XFERS; x++)
        for (int s = 0; s < 2; s++)
          if (sweep_needs(kind, x, s))
            for (int b = bin_low(x); b <= bin_high(x); b++) begin
              count++;
              if (sweep_hits[kind][x][s][b + 1] == 0) missing = {missing, $sformatf(" %s %s %0d,", xfer_name(x), side_name(s), b)};
            end
      if (missing != "") mismatch($sformatf("reset sweep: %s never reset in%s", kind_name(kind), missing));
      else $display("bench: sweep %s reset in all %0d bins", kind_name(kind), count);
    end
  endfunction

  task automatic run_reset();
    boot(20, 24, pick(0, 31), 0);
    void'(activate_soon(1, activate_soon(0, ring_next_edge + 31) + 32));
    wait_decided();

    // soft resets alone and together, rst_n alone and with both soft resets, each on every core cycle of the transfers
    sweep_soft_alone();
    sweep_soft_both();
    sweep_chip_resets();
    sweep_report();

    // a soft reset whose AFE port takes the first sync it can
    soft_reset_first_sync(0);
    finish_after(0, active_from[0], 8, 12);
    finish_after(1, active_from[1], adc_frame[1] - active_from[1] + 4, 12);
    drain();
    read_side(0);
    read_side(1);

    // READY of each side read just before its memory clear can end
    reset_ready_edge(0);
    reset_ready_edge(1);
    test_mode_reset();
    finish_ring();
  endtask

  // rst_n with test_mode high, then SOFT_RESET written to both running sides
  task automatic test_mode_reset();
    int first [2];
    int id;
    realtime release_at;
    ring_wait_idle();
    chip_reset_assert();
    test_mode = 1'b1;

    // plan a ring frame, ADC frames and a framer frame from the first clock after rst_n rises
    release_at = clear_of_edges($realtime + 200.0);
    ports_start_at(release_at, 11, 23, 0, 0);
    id = ring_issue(1'b0, ADDR_CHIP_ID, 16'd0, 0.0, 0);
    $display("bench: test mode, first ring frame on ring edge %0d, ADC and framer syncs on AFE edge %0d",
             ring_next_edge, frm_next_edge);
    #(release_at - $realtime);
    chip_reset_release();
    ring_wait(id);
    ring_read(side_addr(0, REG_STATUS));

    // run both sides on the echo case
    activate(0, CASE_ECHO, 0, first[0]);
    activate(1, CASE_ECHO, 0, first[1]);
    wait_frame(0, first[0] + 6);

    // write SOFT_RESET, which test mode masks, so both sides keep deciding
    for (int s = 0; s < 2; s++) ring_write(side_addr(s, REG_CTRL), CTRL_ACTIVE | CTRL_SOFT_RESET);
    read_side(0);
    for (int s = 0; s < 2; s++) ring_write(side_addr(s, REG_CTRL), CTRL_ACTIVE);
    finish_after(0, first[0], 24, 12);
    finish_after(1, first[1], 24, 20);
    drain();
    read_side(0);
    read_side(1);
  endtask

  task automatic run_regs();
    logic [15:0] value;
    int first;
    int id;
    logic [6:0] unmapped [6] = '{7'h08, 7'h1f, 7'h2b, 7'h43, 7'h50, 7'h7f};
    logic [6:0] aliases [6] = '{7'h09, 7'h21, 7'h31, 7'h49, 7'h51, 7'h19};
    boot(10, 30, pick(0, 31), 0);
    frm_next_edge = NO_EDGE;

    // reset values, from the first ring frame on
    ring_read(ADDR_CHIP_ID);
    for (int s = 0; s < 2; s++)
      for (int index = 0; index < 8; index++) ring_read(side_addr(s, index));
    ring_read(ADDR_BIST_CTRL);
    ring_read(ADDR_BIST_STATUS);
    foreach (unmapped[k]) ring_read(unmapped[k]);

    // writes and read-back, with the unused bits set
    for (int s = 0; s < 2; s++) begin
      ring_write(side_addr(s, REG_CTRL), 16'hfff8);
      ring_write(side_addr(s, REG_CTRL), 16'h0004);
      ring_read(side_addr(s, REG_CTRL));
      ring_write(side_addr(s, REG_CTRL), 16'h0000);
      ring_write(side_addr(s, REG_MU_ECHO), 16'ha5a5);
      ring_write(side_addr(s, REG_MU_FFE), 16'h5a5a);
      ring_write(side_addr(s, REG_THRESH), 16'hff12);
      ring_write(side_addr(s, REG_CLIP), 16'h34ab);
    end
    ring_write(side_addr(1, REG_MU_ECHO), 16'h5a5a);
    ring_write(side_addr(1, REG_CLIP), 16'h0054);

    // unmapped and read-only addresses ignore writes
    foreach (unmapped[k]) ring_write(unmapped[k], 16'hffff);
    foreach (aliases[k]) ring_write(aliases[k], 16'h1357);
    for (int s = 0; s < 2; s++) begin
      ring_write(side_addr(s, REG_STATUS), 16'hffff);
      ring_write(side_addr(s, REG_PASS_CYCLES), 16'hffff);
      ring_write(side_addr(s, REG_LEVEL), 16'h1234);
    end
    ring_write(ADDR_BIST_STATUS, 16'hffff);
    ring_write(ADDR_CHIP_ID, 16'h0000);
    ring_write(ADDR_BIST_CTRL, 16'h0000);
    for (int s = 0; s < 2; s++)
      for (int index = 0; index < 8; index++) ring_read(side_addr(s, index));
    ring_read(ADDR_BIST_STATUS);
    ring_read(ADDR_CHIP_ID);

    // clocks without a sync after a frame carry no command
    ring_gap(40, side_addr(0, REG_MU_ECHO), 16'hbeef);
    ring_read(side_addr(0, REG_MU_ECHO));

    // decisions pile up in the queue while the framer port has no frame yet
    activate(0, FREE, 0, first);
    for (int k = 4; k < 8; k++) begin
      event_t ev;
      realtime t29 = afe_time(start_pred(0, first + k) + 29);
      ev.at_lo = t29 + 256 * core_period;
      ev.at_hi = t29 + 520 * core_period;
      ev.overrun = 0;
      ev.lost = 0;
      ev.overflow = 1'b1;
      events[0].push_back(ev);
    end
    finish_after(0, first, 8, 12);
    #(2 * symbol_time);
    ring_read(side_addr(0, REG_STATUS));
    ring_read(side_addr(0, REG_STATUS));
    begin
      int given = valid_count[0];
      frm_next_edge = start_pred(0, adc_frame[0] + 2) - 1;
      wait_frame(0, adc_frame[0] + 10);
      if (valid_count[0] != given + 4)
        mismatch($sformatf("side A gave %0d decisions from a full queue once the framer started, not 4", valid_count[0] - given));
    end
    ring_write(side_addr(0, REG_CTRL), CTRL_SOFT_RESET);
    ring_write(side_addr(0, REG_CTRL), 16'h0000);
    wait_ready(0);

    // read-clear fields after a few passes
    write_settings(0, CASE_VIRUS_A, 0, -1);
    activate(0, CASE_VIRUS_A, 0, first);
    finish_after(0, first, 6, 12);
    drain();
    ring_read(side_addr(0, REG_STATUS));
    ring_read(side_addr(0, REG_STATUS));
    ring_read(side_addr(0, REG_PASS_CYCLES));
    ring_read(side_addr(0, REG_PASS_CYCLES));
    ring_read(side_addr(0, REG_LEVEL));

    // a status read cut before position 7 leaves the counts, one cut after it clears them
    activate(0, CASE_VIRUS_A, 6, first);
    finish_after(0, first, 4, 12);
    drain();
    id = ring_issue(1'b0, side_addr(0, REG_STATUS), 16'd0, 0.0, 5);
    ring_read(side_addr(0, REG_STATUS));
    activate(0, CASE_VIRUS_A, 10, first);
    finish_after(0, first, 4, 12);
    drain();
    id = ring_issue(1'b0, side_addr(0, REG_STATUS), 16'd0, 0.0, 20);
    id = ring_issue(1'b0, side_addr(0, REG_PASS_CYCLES), 16'd0, 0.0, 24);
    ring_read(side_addr(0, REG_STATUS));
    ring_read(side_addr(0, REG_PASS_CYCLES));

    // cut writes are dropped
    id = ring_issue(1'b1, side_addr(0, REG_MU_FFE), 16'h7777, 0.0, 20);
    id = ring_issue(1'b1, side_addr(0, REG_CLIP), 16'h0077, 0.0, 31);
    ring_read(side_addr(0, REG_MU_FFE));
    ring_read(side_addr(0, REG_CLIP));

    // side B's read-clear fields
    write_settings(1, CASE_VIRUS_B, 0, -1);
    activate(1, CASE_VIRUS_B, 0, first);
    finish_after(1, first, 5, 12);
    drain();
    read_side(1);
    read_side(1);
    ring_read(side_addr(0, REG_STATUS));
    finish_ring();
  endtask

  task automatic run_idle();
    logic [15:0] value;
    realtime idle_end;
    boot(pick(1, 31), pick(1, 31), pick(0, 31), pick(0, 7));
    wait_ready(0);
    wait_ready(1);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    idle_end = $realtime + 100000.0;
    while ($realtime < idle_end && !stopping) begin
      int s = pick(0, 1);
      ring_write(side_addr(s, pick(REG_MU_ECHO, REG_CLIP)), data_random() & 16'hffff);
      ring_write(side_addr(s, REG_CTRL), (data_random() & 1) ? CTRL_TRAIN : 16'h0000);
      ring_read(side_addr(s, REG_STATUS));
      ring_read(side_addr(s, pick(REG_PASS_CYCLES, REG_LEVEL)));
      ring_read(ADDR_BIST_STATUS);
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    read_side(0);
    read_side(1);
    finish_ring();
  endtask

  task automatic run_framer();
    frm_length = 31;
    latency_min = 1.0;
    latency_max = 4.25;
    run_cases(CASE_ECHO, CASE_ECHO, 96, pick(1, 31), pick(1, 31));
  endtask

  task automatic run_deact();
    int first [2];
    int a_next;
    boot(pick(1, 30), pick(1, 30), pick(0, 31), pick(0, 7));
    activate(0, CASE_ECHO, 0, first[0]);
    activate(1, CASE_ECHO, 0, first[1]);

    // A stops in the middle, late and early in a pass, and resumes each time
    finish_after(0, first[0], 20, 12);
    wait_frame(0, adc_frame[0] + 3);
    read_side(0);
    activate(0, CASE_ECHO, 20, first[0]);
    finish_after(0, first[0], 20, 22);
    activate(0, CASE_ECHO, 40, first[0]);
    finish_after(0, first[0], 20, 3);
    activate(0, CASE_ECHO, 60, first[0]);
    finish_after(0, first[0], 16, 12);
    deactivate(1, adc_frame[1] + 4, 16);
    drain();
    read_side(0);
    read_side(1);
    finish_ring();
  endtask


  // top

  task automatic configure();
    int hash = 0;
    if (!$value$plusargs("test=%s", test)) test = "echo";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("mismatches=%d", max_mismatches)) max_mismatches = 10;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.272;
    for (int k = 0; k < test.len(); k++) hash = hash * 31 + int'(test[k]);
    plan_state = 32'h9e37_79b9 ^ 32'(hash) ^ (32'(seed) * 32'h85eb_ca6b);
    if (plan_state == 0) plan_state = 32'h1;
    data_state = plan_random() | 32'h1;
    core_phase = 0.500 + $itor(pick(0, 5000)) / 1000.0;
    afe_phase = 2.000 + $itor(pick(0, 50000)) / 1000.0;
    ring_phase = 3.000 + $itor(pick(0, 90000)) / 1000.0;
    symbol_time = 32 * afe_period;
    watchdog_us = run_limit_us(test);
    $display("bench: run %s seed %0d, clk_core %0.3f ns from %0.3f ns, clk_afe %0.2f ns from %0.3f ns, clk_ring %0.1f ns from %0.3f ns",
             test, seed, core_period, core_phase, afe_period, afe_phase, ring_period, ring_phase);
    load_case(CASE_ECHO, "echo");
    load_case(CASE_IMPULSE, "impulse");
    load_case(CASE_TRAIN, "train");
    load_case(CASE_VIRUS_A, "virus_a");
    load_case(CASE_VIRUS_B, "virus_b");
    load_case(CASE_SETTINGS_INACTIVE, "settings_inactive");
    load_case(CASE_SETTINGS_RESET, "settings_reset");
    load_case(CASE_SETTINGS_PASS, "settings_pass");
    model_reset();
    response_last = empty_response();
    response_shown = empty_response();
    ring_current = filler();
    for (int s = 0; s < 2; s++) begin
      clear_t c;
      adc_frame[s] = -1;
      adc_pos[s] = -1;
      adc_next_edge[s] = NO_EDGE;
      adc_sample0[s] = 14'd0;
      adc_sample1[s] = 14'd0;
      for (int m = 0; m < MAX_FRAMES; m++) begin
        adc_length[s][m] = 32;
        adc_start[s][m] = 0;
        valid_at[s][m] = 0;
      end
      clear_plan(s, 0);
      dac_mode[s] = DAC_OFF;
      dac_candidates[s] = 0;
      for (int k = 0; k < 4; k++) begin
        dac_candidate[s][k] = 12'd0;
        dac_alive[s][k] = 1'b0;
        latest[s][k] = 12'd0;
      end
      latest_count[s] = 1;
      latest_time[s] = 0.0;
      frm_slot[s] = 12'd0;
      rx_settling[s] = 1'b0;
      rx_held[s] = 0;
      valid_count[s] = 0;
      expected_clear_at[s] = NEVER;
      c.from_time = 0.0;
      c.to_time = 0.0;
      status_clears[s].push_back(c);
      pass_clears[s].push_back(c);
      base_pass(s, 0.0);
      restart_variants(s);
      side_free[s] = 1'b0;
      restarted_at[s] = 0.0;
      decided_at[s] = 0.0;
      decision_due[s] = 0.0;
      option_cut[s] = 0;
      option_base[s] = 0;
      for (int k = 0; k <= CURRENT; k++) begin
        option_first[s][k] = -1;
        option_decided[s][k] = NEVER;
        option_count[s][k] = 0;
      end
      for (int kind = 0; kind < SWEEP_KINDS; kind++)
        for (int x = 0; x < XFERS; x++)
          for (int b = 0; b < SWEEP_BINS; b++) sweep_hits[kind][x][s][b] = 0;
      accepted[s] = 0;
      first_t29[s] = 0.0;
      last_t29[s] = 0.0;
      active_from[s] = 0;
    end
  endtask

  task automatic run_test();
    case (test)
      "workload": run_workload();
      "echo": run_cases(CASE_ECHO, CASE_ECHO, 150, 31, pick(1, 30));
      "impulse": run_cases(CASE_IMPULSE, CASE_IMPULSE, case_length[CASE_IMPULSE], pick(1, 31), pick(1, 31));
      "train": run_cases(CASE_TRAIN, CASE_TRAIN, 100, pick(1, 31), 1);
      "settings": run_settings();
      "bist": run_bist();
      "early": run_early();
      "reset": run_reset();
      "regs": run_regs();
      "idle": run_idle();
      "framer": run_framer();
      "deact": run_deact();
      default: mismatch($sformatf("no run named %s", test));
    endcase
  endtask

  function automatic realtime run_limit_us(string name);
    case (name)
      "reset": return 2500.0;
      "echo": return 1500.0;
      "deact": return 1200.0;
      "idle", "impulse", "train": return 700.0;
      default: return 900.0;
    endcase
  endfunction

  task automatic watchdog();
    #(1000.0 * watchdog_us);
    mismatch($sformatf("watchdog: run not finished after %0.0f us", watchdog_us));
    stopping = 1'b1;
  endtask

  task automatic end_run();
    if (mismatches == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches in run %s", mismatches, test);
    $finish;
  endtask

  initial begin
    configure();
    clocks_running = 1'b1;
    fork
      drive_clock_core();
      drive_clock_afe();
      drive_clock_ring();
    join_none
    fork
      begin
        run_test();
        finished = 1'b1;
      end
      watchdog();
    join_none
    wait (finished || stopping);
    end_run();
  end

endmodule
