// Tynset-EC core

module tynset_core
  import tynset_pkg::*;
(
  input  logic       clk_core,
  input  logic       clk_afe,
  input  logic       clk_ring,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,
  input  logic       afe_a_adc_data,
  input  logic       afe_a_adc_sync,
  output logic       afe_a_dac_data,
  output logic       afe_a_dac_sync,
  input  logic       afe_b_adc_data,
  input  logic       afe_b_adc_sync,
  output logic       afe_b_dac_data,
  output logic       afe_b_dac_sync,
  input  logic       frm_sync,
  input  logic       frm_tx_data,
  output logic       frm_rx_data,
  input  logic       ring_sync,
  input  logic       ring_din,
  output logic       ring_dout,
  output logic       alarm_a,
  output logic       alarm_b
);

  // chip resets
  logic           rst_core_n;
  logic           rst_afe_n;
  logic           rst_ring_n;

  // side resets
  logic           side_reset_a_n;
  logic           side_reset_b_n;
  logic           rst_core_a_n;
  logic           rst_afe_a_n;
  logic           rst_core_b_n;
  logic           rst_afe_b_n;

  // ring to core
  side_settings_t settings_held_a;
  side_settings_t settings_held_b;
  logic [1:0]     settings_toggle;
  side_settings_t settings_a;
  side_settings_t settings_b;
  logic [1:0]     bist_toggle;
  logic [1:0]     bist_toggle_synced;
  logic [1:0]     bist_toggle_seen;
  logic [1:0]     bist_start;
  logic [6:0]     read_address;
  logic           read_clear;
  logic           read_toggle;
  logic [15:0]    read_data;
  logic           read_done_toggle;
  logic           clear_status_a;
  logic           clear_pass_a;
  logic           clear_status_b;
  logic           clear_pass_b;

  // clocks
  logic           active_afe_a;
  logic           active_afe_b;
  logic           clk_core_a_g;
  logic           clk_afe_a_g;
  logic           clk_core_b_g;
  logic           clk_afe_b_g;

  // side A
  logic           core_busy_a;
  logic           afe_busy_a;
  logic [11:0]    tx_sample_a;
  logic           dec_write_a;
  logic [11:0]    dec_soft_a;
  logic           dec_impulse_a;
  logic           ev_overrun_a;
  logic           ev_lost_a;
  logic [1:0]     ev_impulses_a;
  logic           pass_end_a;
  logic [15:0]    pass_cycles_a;
  logic           ready_a;
  logic [15:0]    level_a;
  logic           bist_request_a;
  logic           bist_running_a;
  logic           bist_end_a;
  logic [2:0]     bist_fail_a;
  logic           dec_overflow_a;
  logic [12:0]    decision_a;
  logic           decision_valid_a;
  logic [15:0]    status_a;
  logic [15:0]    pass_cycles_max_a;
  logic           bist_done_a;
  logic [2:0]     bist_failed_a;
  logic           alarm_core_a;

  // side B
  logic           core_busy_b;
  logic           afe_busy_b;
  logic [11:0]    tx_sample_b;
  logic           dec_write_b;
  logic [11:0]    dec_soft_b;
  logic           dec_impulse_b;
  logic           ev_overrun_b;
  logic           ev_lost_b;
  logic [1:0]     ev_impulses_b;
  logic           pass_end_b;
  logic [15:0]    pass_cycles_b;
  logic           ready_b;
  logic [15:0]    level_b;
  logic           bist_request_b;
  logic           bist_running_b;
  logic           bist_end_b;
  logic [2:0]     bist_fail_b;
  logic           dec_overflow_b;
  logic [12:0]    decision_b;
  logic           decision_valid_b;
  logic [15:0]    status_b;
  logic [15:0]    pass_cycles_max_b;
  logic           bist_done_b;
  logic [2:0]     bist_failed_b;
  logic           alarm_core_b;

  // shared
  logic           frame_start;
  logic [15:0]    bist_status;
  logic [1:0]     alarm_synced;

  // The scan chains are stitched after synthesis and drive these outputs then.
  assign scan_out = 2'b00;

  // chip reset per clock domain
  tynset_reset_sync u_reset_core (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_core_n)
  );

  tynset_reset_sync u_reset_afe (
    .clk(clk_afe),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_afe_n)
  );

  tynset_reset_sync u_reset_ring (
    .clk(clk_ring),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_ring_n)
  );

  // Soft reset is a register output, so mask it in test mode to keep the side resets on the pin.
  assign side_reset_a_n = rst_n && !(settings_a.soft_reset && !test_mode);
  assign side_reset_b_n = rst_n && !(settings_b.soft_reset && !test_mode);

  tynset_reset_sync u_reset_core_a (
    .clk(clk_core),
    .rst_n(side_reset_a_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_core_a_n)
  );

  tynset_reset_sync u_reset_afe_a (
    .clk(clk_afe),
    .rst_n(side_reset_a_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_afe_a_n)
  );

  tynset_reset_sync u_reset_core_b (
    .clk(clk_core),
    .rst_n(side_reset_b_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_core_b_n)
  );

  tynset_reset_sync u_reset_afe_b (
    .clk(clk_afe),
    .rst_n(side_reset_b_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_afe_b_n)
  );

  // register ring
  tynset_ring u_ring (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_sync(ring_sync),
    .ring_din(ring_din),
    .ring_dout(ring_dout),
    .settings_a(settings_held_a),
    .settings_b(settings_held_b),
    .settings_toggle(settings_toggle),
    .bist_toggle(bist_toggle),
    .read_address(read_address),
    .read_clear(read_clear),
    .read_toggle(read_toggle),
    .read_data(read_data),
    .read_done_toggle(read_done_toggle)
  );

  // settings on the free core clock
  tynset_settings u_settings_a (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .held(settings_held_a),
    .toggle(settings_toggle[0]),
    .settings(settings_a)
  );

  tynset_settings u_settings_b (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .held(settings_held_b),
    .toggle(settings_toggle[1]),
    .settings(settings_b)
  );

  // BIST start
  tynset_sync #(
    .WIDTH(2)
  ) u_bist_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(bist_toggle),
    .q(bist_toggle_synced)
  );

  assign bist_start = bist_toggle_synced ^ bist_toggle_seen;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bist_toggle_seen <= 2'b00;
    end else begin
      bist_toggle_seen <= bist_toggle_synced;
    end
  end

  // ACTIVE into the AFE clock
  tynset_sync #(
    .WIDTH(2)
  ) u_active_sync (
    .clk(clk_afe),
    .rst_n(rst_afe_n),
    .d({settings_b.active, settings_a.active}),
    .q({active_afe_b, active_afe_a})
  );

  // side clock gates
  // The gates also open while a side is held in reset, so that its registers take their reset values
  // at a clock edge in a simulation that starts with the reset already low.
  tynset_clock_gate u_gate_core_a (
    .clk(clk_core),
    .enable(settings_a.active || core_busy_a || bist_request_a || !rst_core_a_n),
    .test_mode(test_mode),
    .gclk(clk_core_a_g)
  );

  tynset_clock_gate u_gate_afe_a (
    .clk(clk_afe),
    .enable(active_afe_a || afe_busy_a || !rst_afe_a_n),
    .test_mode(test_mode),
    .gclk(clk_afe_a_g)
  );

  tynset_clock_gate u_gate_core_b (
    .clk(clk_core),
    .enable(settings_b.active || core_busy_b || bist_request_b || !rst_core_b_n),
    .test_mode(test_mode),
    .gclk(clk_core_b_g)
  );

  tynset_clock_gate u_gate_afe_b (
    .clk(clk_afe),
    .enable(active_afe_b || afe_busy_b || !rst_afe_b_n),
    .test_mode(test_mode),
    .gclk(clk_afe_b_g)
  );

  // line sides
  tynset_side u_side_a (
    .clk_core(clk_core),
    .clk_core_g(clk_core_a_g),
    .clk_afe_g(clk_afe_a_g),
    .rst_core_n(rst_core_a_n),
    .rst_afe_n(rst_afe_a_n),
    .test_mode(test_mode),
    .adc_data(afe_a_adc_data),
    .adc_sync(afe_a_adc_sync),
    .dac_data(afe_a_dac_data),
    .dac_sync(afe_a_dac_sync),
    .tx_sample(tx_sample_a),
    .active_core(settings_a.active),
    .active_afe(active_afe_a),
    .set_train(settings_a.train),
    .set_mu_echo(settings_a.mu_echo),
    .set_mu_ffe(settings_a.mu_ffe),
    .set_thresh(settings_a.thresh),
    .set_clip(settings_a.clip),
    .bist_request(bist_request_a),
    .core_busy(core_busy_a),
    .afe_busy(afe_busy_a),
    .dec_write(dec_write_a),
    .dec_soft(dec_soft_a),
    .dec_impulse(dec_impulse_a),
    .ev_overrun(ev_overrun_a),
    .ev_lost(ev_lost_a),
    .ev_impulses(ev_impulses_a),
    .pass_end(pass_end_a),
    .pass_cycles(pass_cycles_a),
    .ready(ready_a),
    .level(level_a),
    .bist_running(bist_running_a),
    .bist_end(bist_end_a),
    .bist_fail(bist_fail_a)
  );

  tynset_side u_side_b (
    .clk_core(clk_core),
    .clk_core_g(clk_core_b_g),
    .clk_afe_g(clk_afe_b_g),
    .rst_core_n(rst_core_b_n),
    .rst_afe_n(rst_afe_b_n),
    .test_mode(test_mode),
    .adc_data(afe_b_adc_data),
    .adc_sync(afe_b_adc_sync),
    .dac_data(afe_b_dac_data),
    .dac_sync(afe_b_dac_sync),
    .tx_sample(tx_sample_b),
    .active_core(settings_b.active),
    .active_afe(active_afe_b),
    .set_train(settings_b.train),
    .set_mu_echo(settings_b.mu_echo),
    .set_mu_ffe(settings_b.mu_ffe),
    .set_thresh(settings_b.thresh),
    .set_clip(settings_b.clip),
    .bist_request(bist_request_b),
    .core_busy(core_busy_b),
    .afe_busy(afe_busy_b),
    .dec_write(dec_write_b),
    .dec_soft(dec_soft_b),
    .dec_impulse(dec_impulse_b),
    .ev_overrun(ev_overrun_b),
    .ev_lost(ev_lost_b),
    .ev_impulses(ev_impulses_b),
    .pass_end(pass_end_b),
    .pass_cycles(pass_cycles_b),
    .ready(ready_b),
    .level(level_b),
    .bist_running(bist_running_b),
    .bist_end(bist_end_b),
    .bist_fail(bist_fail_b)
  );

  // side status
  tynset_status u_status_a (
    .clk_core(clk_core),
    .rst_side_n(rst_core_a_n),
    .ev_overrun(ev_overrun_a),
    .ev_lost(ev_lost_a),
    .ev_impulses(ev_impulses_a),
    .ev_dec_overflow(dec_overflow_a),
    .ready(ready_a),
    .pass_end(pass_end_a),
    .pass_cycles(pass_cycles_a),
    .clear_status(clear_status_a),
    .clear_pass(clear_pass_a),
    .bist_start(bist_start[0]),
    .bist_running(bist_running_a),
    .bist_end(bist_end_a),
    .bist_fail(bist_fail_a),
    .bist_request(bist_request_a),
    .status(status_a),
    .pass_cycles_max(pass_cycles_max_a),
    .bist_done(bist_done_a),
    .bist_failed(bist_failed_a),
    .alarm(alarm_core_a)
  );

  tynset_status u_status_b (
    .clk_core(clk_core),
    .rst_side_n(rst_core_b_n),
    .ev_overrun(ev_overrun_b),
    .ev_lost(ev_lost_b),
    .ev_impulses(ev_impulses_b),
    .ev_dec_overflow(dec_overflow_b),
    .ready(ready_b),
    .pass_end(pass_end_b),
    .pass_cycles(pass_cycles_b),
    .clear_status(clear_status_b),
    .clear_pass(clear_pass_b),
    .bist_start(bist_start[1]),
    .bist_running(bist_running_b),
    .bist_end(bist_end_b),
    .bist_fail(bist_fail_b),
    .bist_request(bist_request_b),
    .status(status_b),
    .pass_cycles_max(pass_cycles_max_b),
    .bist_done(bist_done_b),
    .bist_failed(bist_failed_b),
    .alarm(alarm_core_b)
  );

  // ring reads of core registers
  assign bist_status = {2'b00, bist_failed_b, bist_failed_a, 2'b00, {3{bist_done_b}}, {3{bist_done_a}}};

  tynset_snapshot u_snapshot (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .read_toggle(read_toggle),
    .read_address(read_address),
    .read_clear(read_clear),
    .status_a(status_a),
    .pass_cycles_a(pass_cycles_max_a),
    .level_a(level_a),
    .status_b(status_b),
    .pass_cycles_b(pass_cycles_max_b),
    .level_b(level_b),
    .bist_status(bist_status),
    .clear_status_a(clear_status_a),
    .clear_pass_a(clear_pass_a),
    .clear_status_b(clear_status_b),
    .clear_pass_b(clear_pass_b),
    .read_data(read_data),
    .read_done_toggle(read_done_toggle)
  );

  // decision queues
  tynset_dec_queue u_queue_a (
    .clk_core(clk_core),
    .rst_core_n(rst_core_a_n),
    .write(dec_write_a),
    .write_data({dec_impulse_a, dec_soft_a}),
    .overflow(dec_overflow_a),
    .clk_afe(clk_afe),
    .rst_afe_n(rst_afe_a_n),
    .drain(!active_afe_a),
    .read(frame_start),
    .read_data(decision_a),
    .read_valid(decision_valid_a)
  );

  tynset_dec_queue u_queue_b (
    .clk_core(clk_core),
    .rst_core_n(rst_core_b_n),
    .write(dec_write_b),
    .write_data({dec_impulse_b, dec_soft_b}),
    .overflow(dec_overflow_b),
    .clk_afe(clk_afe),
    .rst_afe_n(rst_afe_b_n),
    .drain(!active_afe_b),
    .read(frame_start),
    .read_data(decision_b),
    .read_valid(decision_valid_b)
  );

  // framer port
  tynset_framer_port u_framer (
    .clk_afe(clk_afe),
    .rst_afe_n(rst_afe_n),
    .rst_afe_a_n(rst_afe_a_n),
    .rst_afe_b_n(rst_afe_b_n),
    .frm_sync(frm_sync),
    .frm_tx_data(frm_tx_data),
    .frm_rx_data(frm_rx_data),
    .tx_sample_a(tx_sample_a),
    .tx_sample_b(tx_sample_b),
    .frame_start(frame_start),
    .decision_a(decision_a),
    .decision_valid_a(decision_valid_a),
    .decision_b(decision_b),
    .decision_valid_b(decision_valid_b)
  );

  // alarms on the ring clock
  tynset_sync #(
    .WIDTH(2)
  ) u_alarm_sync (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .d({alarm_core_b, alarm_core_a}),
    .q(alarm_synced)
  );

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      alarm_a <= 1'b0;
      alarm_b <= 1'b0;
    end else begin
      alarm_a <= alarm_synced[0];
      alarm_b <= alarm_synced[1];
    end
  end

endmodule
