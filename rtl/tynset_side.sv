// Line side

module tynset_side (
  input  logic        clk_core,
  input  logic        clk_core_g,
  input  logic        clk_afe_g,
  input  logic        rst_core_n,
  input  logic        rst_afe_n,
  input  logic        test_mode,
  input  logic        adc_data,
  input  logic        adc_sync,
  output logic        dac_data,
  output logic        dac_sync,
  input  logic [11:0] tx_sample,
  input  logic        active_core,
  input  logic        active_afe,
  input  logic        set_train,
  input  logic [15:0] set_mu_echo,
  input  logic [15:0] set_mu_ffe,
  input  logic [7:0]  set_thresh,
  input  logic [7:0]  set_clip,
  input  logic        bist_request,
  output logic        core_busy,
  output logic        afe_busy,
  output logic        dec_write,
  output logic [11:0] dec_soft,
  output logic        dec_impulse,
  output logic        ev_overrun,
  output logic        ev_lost,
  output logic [1:0]  ev_impulses,
  output logic        pass_end,
  output logic [15:0] pass_cycles,
  output logic        ready,
  output logic [15:0] level,
  output logic        bist_running,
  output logic        bist_end,
  output logic [2:0]  bist_fail
);

  // AFE port
  logic [13:0]        sym_r0;
  logic [13:0]        sym_r1;
  logic [11:0]        sym_x;
  logic               sym_toggle;

  // symbol strobe on the free clock
  logic               symbol_toggle;
  logic               toggle_seen;
  logic               active_seen;
  logic               symbol_strobe;

  // SRAM ports
  logic               read_enable;
  logic [7:0]         coef_read_address;
  logic [7:0]         hist_read_address;
  logic               coef_write_enable;
  logic [7:0]         coef_write_address;
  logic               hist_write_enable;
  logic [7:0]         hist_write_address;
  logic [15:0]        hist_write_data;
  logic               clearing;
  logic [7:0]         clear_address;
  logic [31:0]        coef0_read_data;
  logic [31:0]        coef1_read_data;
  logic [15:0]        hist_read_data;
  logic [31:0]        coef0_write_data;
  logic [31:0]        coef1_write_data;
  logic [31:0]        coef0_bist_data;
  logic [31:0]        coef1_bist_data;
  logic [15:0]        hist_bist_data;

  // lanes
  logic signed [11:0] x_filter;
  logic               accumulate_first;
  logic signed [37:0] accumulator0;
  logic signed [37:0] accumulator1;
  logic [31:0]        coef0_next;
  logic [31:0]        coef1_next;

  // residual, impulse detector and equalizer
  logic signed [19:0] pending0;
  logic signed [19:0] pending1;
  logic               residual_valid;
  logic signed [15:0] residual0;
  logic signed [15:0] residual1;
  logic               pass_train;
  logic [15:0]        pass_mu_echo;
  logic [15:0]        pass_mu_ffe;
  logic [7:0]         pass_thresh;
  logic [7:0]         pass_clip;
  logic               clipped_valid;
  logic signed [15:0] cleaned1;
  logic               step_valid;
  logic signed [15:0] step0;
  logic signed [15:0] step1;
  logic               impulse;

  // memory test
  logic               bist_start;
  logic               bist_select;
  logic               bist_a_men;
  logic               bist_a_wen;
  logic               bist_a_ren;
  logic               bist_b_men;
  logic               bist_b_wen;
  logic               bist_b_ren;
  logic [7:0]         bist_address;
  logic               bist_data;

  logic               echo_busy;
  logic               impulse_busy;
  logic               ffe_busy;
  logic               mbist_busy;

  tynset_afe_port u_afe_port (
    .clk_afe_g  (clk_afe_g),
    .rst_afe_n  (rst_afe_n),
    .active_afe (active_afe),
    .adc_data   (adc_data),
    .adc_sync   (adc_sync),
    .dac_data   (dac_data),
    .dac_sync   (dac_sync),
    .tx_sample  (tx_sample),
    .sym_r0     (sym_r0),
    .sym_r1     (sym_r1),
    .sym_x      (sym_x),
    .sym_toggle (sym_toggle),
    .afe_busy   (afe_busy)
  );

  // Detect the symbol toggle on the free clock, and pass it on only when
  // the side was already active in the cycle before, so its gate is open.
  // The strobe is not registered again, so the words are taken on the
  // edge after the synchronizer shows the toggle.
  tynset_sync #(
    .WIDTH (1)
  ) u_symbol_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (sym_toggle),
    .q     (symbol_toggle)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      toggle_seen <= 1'b0;
      active_seen <= 1'b0;
    end else begin
      toggle_seen <= symbol_toggle;
      active_seen <= active_core;
    end
  end

  assign symbol_strobe = (symbol_toggle ^ toggle_seen) & active_seen;

  tynset_echo u_echo (
    .clk                (clk_core_g),
    .rst_n              (rst_core_n),
    .active             (active_core),
    .symbol_strobe      (symbol_strobe),
    .symbol_r0          ($signed(sym_r0)),
    .symbol_r1          ($signed(sym_r1)),
    .symbol_x           ($signed(sym_x)),
    .set_train          (set_train),
    .set_mu_echo        (set_mu_echo),
    .set_mu_ffe         (set_mu_ffe),
    .set_thresh         (set_thresh),
    .set_clip           (set_clip),
    .bist_start         (bist_start),
    .bist_busy          (bist_running),
    .bist_end           (bist_end),
    .read_enable        (read_enable),
    .coef_read_address  (coef_read_address),
    .hist_read_address  (hist_read_address),
    .hist_read_data     (hist_read_data),
    .coef_write_enable  (coef_write_enable),
    .coef_write_address (coef_write_address),
    .hist_write_enable  (hist_write_enable),
    .hist_write_address (hist_write_address),
    .hist_write_data    (hist_write_data),
    .clearing           (clearing),
    .clear_address      (clear_address),
    .x_filter           (x_filter),
    .accumulate_first   (accumulate_first),
    .accumulator0       (accumulator0),
    .accumulator1       (accumulator1),
    .pending0           (pending0),
    .pending1           (pending1),
    .residual_valid     (residual_valid),
    .residual0          (residual0),
    .residual1          (residual1),
    .pass_train         (pass_train),
    .pass_mu_echo       (pass_mu_echo),
    .pass_mu_ffe        (pass_mu_ffe),
    .pass_thresh        (pass_thresh),
    .pass_clip          (pass_clip),
    .ev_overrun         (ev_overrun),
    .ev_lost            (ev_lost),
    .pass_end           (pass_end),
    .pass_cycles        (pass_cycles),
    .ready              (ready),
    .busy               (echo_busy)
  );

  tynset_echo_lane u_lane0 (
    .clk              (clk_core_g),
    .rst_n            (rst_core_n),
    .coef             (coef0_read_data),
    .x_filter         (x_filter),
    .x_update         ($signed(hist_read_data[11:0])),
    .step             (step0),
    .accumulate_first (accumulate_first),
    .accumulator      (accumulator0),
    .coef_next        (coef0_next)
  );

  tynset_echo_lane u_lane1 (
    .clk              (clk_core_g),
    .rst_n            (rst_core_n),
    .coef             (coef1_read_data),
    .x_filter         (x_filter),
    .x_update         ($signed(hist_read_data[11:0])),
    .step             (step1),
    .accumulate_first (accumulate_first),
    .accumulator      (accumulator1),
    .coef_next        (coef1_next)
  );

  tynset_impulse u_impulse (
    .clk            (clk_core_g),
    .rst_n          (rst_core_n),
    .clearing       (clearing),
    .residual_valid (residual_valid),
    .residual0      (residual0),
    .residual1      (residual1),
    .pass_thresh    (pass_thresh),
    .pass_clip      (pass_clip),
    .pass_mu_echo   (pass_mu_echo),
    .pending0       (pending0),
    .pending1       (pending1),
    .clipped_valid  (clipped_valid),
    .cleaned1       (cleaned1),
    .step_valid     (step_valid),
    .step0          (step0),
    .step1          (step1),
    .impulse        (impulse),
    .ev_impulses    (ev_impulses),
    .level          (level),
    .busy           (impulse_busy)
  );

  tynset_ffe u_ffe (
    .clk            (clk_core_g),
    .rst_n          (rst_core_n),
    .clearing       (clearing),
    .clear_address  (clear_address),
    .residual_valid (residual_valid),
    .pass_train     (pass_train),
    .pass_mu_ffe    (pass_mu_ffe),
    .pass_clip      (pass_clip),
    .cleaned_valid  (clipped_valid),
    .cleaned0       (residual0),
    .cleaned1       (cleaned1),
    .impulse        (impulse),
    .dec_write      (dec_write),
    .dec_soft       (dec_soft),
    .dec_impulse    (dec_impulse),
    .busy           (ffe_busy)
  );

  tynset_mbist u_mbist (
    .clk          (clk_core_g),
    .rst_n        (rst_core_n),
    .bist_request (bist_request),
    .coef0_a_data (coef0_read_data),
    .coef1_a_data (coef1_read_data),
    .hist_a_data  (hist_read_data),
    .coef0_b_data (coef0_bist_data),
    .coef1_b_data (coef1_bist_data),
    .hist_b_data  (hist_bist_data),
    .bist_start   (bist_start),
    .bist_select  (bist_select),
    .bist_a_men   (bist_a_men),
    .bist_a_wen   (bist_a_wen),
    .bist_a_ren   (bist_a_ren),
    .bist_b_men   (bist_b_men),
    .bist_b_wen   (bist_b_wen),
    .bist_b_ren   (bist_b_ren),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_running (bist_running),
    .bist_end     (bist_end),
    .bist_fail    (bist_fail),
    .busy         (mbist_busy)
  );

  // SRAMs: the clear writes zero through the write port
  assign coef0_write_data = clearing ? 32'd0 : coef0_next;
  assign coef1_write_data = clearing ? 32'd0 : coef1_next;

  tynset_coef_ram u_coef0 (
    .clk            (clk_core_g),
    .rst_n          (rst_core_n),
    .read_enable    (read_enable),
    .read_address   (coef_read_address),
    .read_data      (coef0_read_data),
    .write_enable   (coef_write_enable),
    .write_address  (coef_write_address),
    .write_data     (coef0_write_data),
    .bist_select    (bist_select),
    .bist_a_men     (bist_a_men),
    .bist_a_wen     (bist_a_wen),
    .bist_a_ren     (bist_a_ren),
    .bist_b_men     (bist_b_men),
    .bist_b_wen     (bist_b_wen),
    .bist_b_ren     (bist_b_ren),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_read_data (coef0_bist_data)
  );

  tynset_coef_ram u_coef1 (
    .clk            (clk_core_g),
    .rst_n          (rst_core_n),
    .read_enable    (read_enable),
    .read_address   (coef_read_address),
    .read_data      (coef1_read_data),
    .write_enable   (coef_write_enable),
    .write_address  (coef_write_address),
    .write_data     (coef1_write_data),
    .bist_select    (bist_select),
    .bist_a_men     (bist_a_men),
    .bist_a_wen     (bist_a_wen),
    .bist_a_ren     (bist_a_ren),
    .bist_b_men     (bist_b_men),
    .bist_b_wen     (bist_b_wen),
    .bist_b_ren     (bist_b_ren),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_read_data (coef1_bist_data)
  );

  tynset_hist_ram u_hist (
    .clk            (clk_core_g),
    .rst_n          (rst_core_n),
    .read_enable    (read_enable),
    .read_address   (hist_read_address),
    .read_data      (hist_read_data),
    .write_enable   (hist_write_enable),
    .write_address  (hist_write_address),
    .write_data     (hist_write_data),
    .bist_select    (bist_select),
    .bist_a_men     (bist_a_men),
    .bist_a_wen     (bist_a_wen),
    .bist_a_ren     (bist_a_ren),
    .bist_b_men     (bist_b_men),
    .bist_b_wen     (bist_b_wen),
    .bist_b_ren     (bist_b_ren),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_read_data (hist_bist_data)
  );

  // Keep the gated clock running until every event output is back to 0.
  assign core_busy = echo_busy | impulse_busy | ffe_busy | mbist_busy
                   | dec_write | ev_overrun | ev_lost | (|ev_impulses) | pass_end | bist_end;

  // residual and step deadlines after the last tap read (S+255)
  assert property (@(posedge clk_core_g) disable iff (!rst_core_n) clipped_valid |-> $past(pass_end, 8))
    else $error("clipped residual registered later than S+263");
  assert property (@(posedge clk_core_g) disable iff (!rst_core_n) step_valid |-> $past(pass_end, 10))
    else $error("echo step registered later than S+265");

endmodule
