// Feed-forward equalizer and slicer

module tynset_ffe
  import tynset_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clearing,
  input  logic [7:0]         clear_address,
  input  logic               residual_valid,
  input  logic               pass_train,
  input  logic [15:0]        pass_mu_ffe,
  input  logic [7:0]         pass_clip,
  input  logic               cleaned_valid,
  input  logic signed [15:0] cleaned0,
  input  logic signed [15:0] cleaned1,
  input  logic               impulse,
  output logic               dec_write,
  output logic [11:0]        dec_soft,
  output logic               dec_impulse,
  output logic               busy
);

  localparam int TAPS = FFE_TAPS;
  localparam int SAMPLES = TAPS + 2;
  localparam logic [5:0] ROTATE_V_LAST = 6'(TAPS + 1);
  localparam logic [5:0] ROTATE_F_FIRST = 6'd2;
  localparam logic [5:0] ROTATE_F_LAST = 6'(TAPS + 1);
  localparam logic [5:0] ACCUMULATE_FIRST = 6'd4;
  localparam logic [5:0] ACCUMULATE_LAST = 6'(TAPS + 3);
  localparam logic [5:0] DECIDE = 6'(TAPS + 4);
  localparam logic [5:0] CLIP_ERROR = 6'(TAPS + 5);
  localparam logic [5:0] STEP_DONE = 6'(TAPS + 8);
  localparam logic signed [19:0] CENTRE_TAP = 20'sd262144;
  localparam logic [7:0] CLEAR_CENTRE = 8'(256 - TAPS / 2);

  logic               running;
  logic [5:0]         job_step;
  logic               rotate_v;
  logic               rotate_f;
  logic               train;
  logic [15:0]        mu_ffe;
  logic [7:0]         clip;
  logic signed [19:0] coef_insert;

  logic signed [19:0] coefs [TAPS];
  logic signed [15:0] samples [SAMPLES];
  logic signed [31:0] filter_product;
  logic               update_for_step;
  logic signed [15:0] update_a;
  logic signed [16:0] update_b;
  logic signed [32:0] update_product;
  logic signed [20:0] coef_sum;
  logic signed [19:0] coef_sat;
  logic signed [31:0] accumulator;

  logic signed [11:0] decision;
  logic signed [11:0] target;
  logic signed [12:0] error;
  logic signed [12:0] error_clipped;
  logic [23:0]        limit_product;
  logic signed [12:0] limit;
  logic [15:0]        error_level;
  logic signed [15:0] step;
  logic signed [24:0] step_rounded;

  function automatic logic [15:0] level_update(input logic [15:0] level_now, input logic signed [12:0] sample);
    logic signed [17:0] magnitude;
    logic signed [17:0] delta;
    magnitude = (sample < 0) ? -18'(sample) : 18'(sample);
    delta = (magnitude - $signed({2'b00, level_now}) + 18'sd16) >>> 5;
    return level_now + delta[15:0];
  endfunction

  // own copy of the settings of the pass whose residual is filtered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      train <= 1'b0;
      mu_ffe <= MU_FFE_RESET;
      clip <= CLIP_RESET;
    end else if (residual_valid) begin
      train <= pass_train;
      mu_ffe <= pass_mu_ffe;
      clip <= pass_clip;
    end
  end

  // job counter, started by the cleaned samples of a pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      job_step <= '0;
    end else begin
      if (cleaned_valid) begin
        running <= 1'b1;
        job_step <= '0;
      end else if (running) begin
        running <= (job_step != STEP_DONE);
        job_step <= job_step + 6'd1;
      end
    end
  end

  // The sample ring turns N + 2 times and the coefficient ring N times per
  // job, so both end where they started. The sample ring leads by two
  // cycles so that the update product of tap i is ready when f[i] leaves.
  // During the memory clear both rings turn once per cycle and take in
  // their reset values.
  assign rotate_v = (running & (job_step <= ROTATE_V_LAST)) | clearing;
  assign rotate_f = (running & (job_step >= ROTATE_F_FIRST) & (job_step <= ROTATE_F_LAST)) | clearing;

  // samples v[2n+1] down to v[2n-N]
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < SAMPLES; j++) begin
        samples[j] <= '0;
      end
    end else if (cleaned_valid) begin
      samples[0] <= cleaned1;
      samples[1] <= cleaned0;
      for (int j = 2; j < SAMPLES; j++) begin
        samples[j] <= samples[j - 2];
      end
    end else if (rotate_v) begin
      for (int j = 0; j < SAMPLES - 1; j++) begin
        samples[j] <= samples[j + 1];
      end
      samples[SAMPLES - 1] <= clearing ? 16'sd0 : samples[0];
    end
  end

  // Update product gf * v[2n-1-i] during the job, then errc * MU_FFE for
  // the next step. Each use rounds by adding the bit below its cut.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_for_step <= 1'b0;
    end else begin
      update_for_step <= running & (job_step == CLIP_ERROR);
    end
  end

  assign update_a = update_for_step ? 16'(error_clipped) : step;
  assign update_b = update_for_step ? $signed({1'b0, mu_ffe}) : 17'(samples[2]);

  tynset_mult #(
    .A_WIDTH (16),
    .B_WIDTH (17)
  ) u_update_mult (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (update_a),
    .b       (update_b),
    .product (update_product)
  );

  assign coef_sum = 21'(coefs[0]) + 21'($signed(update_product[31:16])) + 21'(update_product[15]);
  assign coef_sat = (coef_sum[20] != coef_sum[19]) ? {coef_sum[20], {19{~coef_sum[20]}}} : coef_sum[19:0];

  // The word taken in at clear address a ends at position N - 256 + a.
  assign coef_insert = (clear_address == CLEAR_CENTRE) ? CENTRE_TAP : 20'sd0;

  // coefficients, each updated as it leaves the head of the ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TAPS; i++) begin
        coefs[i] <= (i == TAPS / 2) ? CENTRE_TAP : 20'sd0;
      end
    end else if (rotate_f) begin
      for (int i = 0; i < TAPS - 1; i++) begin
        coefs[i] <= coefs[i + 1];
      end
      coefs[TAPS - 1] <= clearing ? coef_insert : coef_sat;
    end
  end

  // filter product f[i] * v[2n+1-i]; only the low 32 bits reach the output
  tynset_mult #(
    .A_WIDTH       (20),
    .B_WIDTH       (16),
    .PRODUCT_WIDTH (32)
  ) u_filter_mult (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (coefs[0]),
    .b       (samples[TAPS]),
    .product (filter_product)
  );

  // The wrap to 12 bits makes bits 31:20 of the sum the soft decision, so
  // the accumulator is 32 bits and starts from the rounding offset 2^19.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (running && (job_step >= ACCUMULATE_FIRST) && (job_step <= ACCUMULATE_LAST)) begin
      if (job_step == ACCUMULATE_FIRST) begin
        accumulator <= 32'sd524288 + filter_product;
      end else begin
        accumulator <= accumulator + filter_product;
      end
    end
  end

  // slicer: nearest odd level, or +-1024 in training
  assign decision = accumulator[31:20];
  assign target = train ? (decision[11] ? -12'sd1024 : 12'sd1024) : {decision[11:8], 8'h80};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_write <= 1'b0;
      dec_soft <= '0;
      dec_impulse <= 1'b0;
      error <= '0;
    end else begin
      dec_write <= running & (job_step == DECIDE);
      if (running && (job_step == DECIDE)) begin
        dec_soft <= decision;
        dec_impulse <= impulse;
        error <= 13'(target) - 13'(decision);
      end
    end
  end

  // Huber limit CLIP * Le / 8, folded into the 13-bit error range
  tynset_serial_mult #(
    .A_WIDTH (16),
    .B_WIDTH (8)
  ) u_limit_mult (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (error_level),
    .b       (clip),
    .product (limit_product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit <= '0;
    end else begin
      limit <= (limit_product[23:3] > 21'd4095) ? 13'sd4095 : 13'(limit_product[15:3]);
    end
  end

  // clip the slicer error and track its level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_clipped <= '0;
      error_level <= SLICER_LEVEL_RESET;
    end else if (clearing) begin
      error_level <= SLICER_LEVEL_RESET;
    end else if (running && (job_step == CLIP_ERROR)) begin
      error_clipped <= (error > limit) ? limit : (error < -limit) ? -limit : error;
      error_level <= level_update(error_level, error);
    end
  end

  // step gf = sat16((errc * MU_FFE + 128) >>> 8) for the next pass
  assign step_rounded = $signed(update_product[32:8]) + 25'(update_product[7]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (clearing) begin
      step <= '0;
    end else if (running && (job_step == STEP_DONE)) begin
      if (step_rounded > 25'sd32767) begin
        step <= 16'sh7fff;
      end else if (step_rounded < -25'sd32768) begin
        step <= 16'sh8000;
      end else begin
        step <= step_rounded[15:0];
      end
    end
  end

  assign busy = cleaned_valid | running | dec_write;

endmodule
