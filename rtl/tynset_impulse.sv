// Impulse detector and Huber clip

module tynset_impulse
  import tynset_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clearing,
  input  logic               residual_valid,
  input  logic signed [15:0] residual0,
  input  logic signed [15:0] residual1,
  input  logic [7:0]         pass_thresh,
  input  logic [7:0]         pass_clip,
  input  logic [15:0]        pass_mu_echo,
  output logic signed [19:0] pending0,
  output logic signed [19:0] pending1,
  output logic               clipped_valid,
  output logic signed [15:0] cleaned1,
  output logic               step_valid,
  output logic signed [15:0] step0,
  output logic signed [15:0] step1,
  output logic               impulse,
  output logic [1:0]         ev_impulses,
  output logic [15:0]        level,
  output logic               busy
);

  // work of the shared multiplier, one slot per cycle from the residual
  typedef enum logic [2:0] {
    WORK_NONE,
    WORK_FIRST,
    WORK_STEP0,
    WORK_STEP1,
    WORK_TERM0,
    WORK_PAD,
    WORK_TERM1
  } work_t;

  localparam logic [5:0] LAST_SLOT = 6'd34;

  logic [23:0]        thresh_product;
  logic [23:0]        clip_product;
  logic signed [21:0] detect_limit;
  logic signed [21:0] detect_limit_neg;
  logic signed [15:0] clip_high;
  logic signed [15:0] clip_low;
  logic [15:0]        mu_echo;

  logic               detect0;
  logic               detect1;
  logic               detect1_now;
  logic signed [15:0] clipped0;
  logic signed [15:0] clipped1;
  logic signed [17:0] above_high1;
  logic signed [17:0] below_low1;
  logic signed [16:0] first_term;
  logic [15:0]        level_mid;
  logic               level_step;

  logic               slot_run;
  logic [5:0]         slot_count;
  logic [5:0]         slot_next;
  work_t              next_work;
  logic [3:0]         next_template;
  work_t              slot_work;
  logic signed [16:0] slot_b;
  work_t              work_stage1;
  work_t              work_stage2;
  logic signed [15:0] mult_a;
  logic signed [16:0] mult_b;
  logic signed [24:0] mult_low;
  logic signed [24:0] mult_high;
  logic signed [32:0] mult_sum;
  logic signed [16:0] term;
  logic signed [16:0] phase1_diff;

  logic               drop_second;
  logic               ring_rotate;
  logic               ring_drop;
  logic               ring_add;
  logic signed [20:0] ring_wide;
  logic signed [19:0] ring_tail;
  logic signed [19:0] pending [16];

  function automatic logic [15:0] level_update(input logic [15:0] level_now, input logic signed [15:0] sample);
    logic signed [17:0] magnitude;
    logic signed [17:0] delta;
    magnitude = (sample < 0) ? -18'(sample) : 18'(sample);
    delta = (magnitude - $signed({2'b00, level_now}) + 18'sd16) >>> 5;
    return level_now + delta[15:0];
  endfunction

  function automatic logic signed [15:0] clip(input logic signed [16:0] value,
                                             input logic signed [15:0] low,
                                             input logic signed [15:0] high);
    if (value > 17'(high)) begin
      return high;
    end else if (value < 17'(low)) begin
      return low;
    end else begin
      return value[15:0];
    end
  endfunction

  // limits of the pass from THRESH, CLIP and the level
  tynset_serial_mult #(
    .A_WIDTH (16),
    .B_WIDTH (8)
  ) u_thresh_mult (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (level),
    .b       (pass_thresh),
    .product (thresh_product)
  );

  tynset_serial_mult #(
    .A_WIDTH (16),
    .B_WIDTH (8)
  ) u_clip_mult (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (level),
    .b       (pass_clip),
    .product (clip_product)
  );

  // 8|e| > THRESH*L is |e| > (THRESH*L)>>>3 for integer e, and the Huber
  // limit is folded into the 16-bit range of the clipped sample. The level
  // and the settings of the next pass change at S+263 at the earliest, and
  // a round of the serial multiplier that ends by S+264 still has the old
  // ones, so the limits hold from S+261 to S+264.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_limit <= '0;
      detect_limit_neg <= '0;
      clip_high <= '0;
      clip_low <= '0;
    end else begin
      detect_limit <= 22'(thresh_product[23:3]);
      detect_limit_neg <= -22'(thresh_product[23:3]);
      clip_high <= (clip_product[23:3] > 21'd32767) ? 16'sh7fff : clip_product[18:3];
      clip_low <= (clip_product[23:3] > 21'd32767) ? 16'sh8000 : -clip_product[18:3];
    end
  end

  // phase 0: detect, clip and first level step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect0 <= 1'b0;
      clipped0 <= '0;
      level_mid <= LEVEL_RESET;
      mu_echo <= MU_ECHO_RESET;
      above_high1 <= '0;
      below_low1 <= '0;
    end else if (residual_valid) begin
      above_high1 <= 18'(residual1) - 18'(clip_high);
      below_low1 <= 18'(residual1) - 18'(clip_low);
      detect0 <= (22'(residual0) > detect_limit) || (22'(residual0) < detect_limit_neg);
      clipped0 <= clip(17'(residual0), clip_low, clip_high);
      level_mid <= level_update(level, residual0);
      mu_echo <= pass_mu_echo;
    end
  end

  // slot schedule: t0 first for phase 1, the steps as soon as u0 and u1
  // are registered, then the later terms of phase 0 and the terms of
  // phase 1, each in the order of the pending words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_run <= 1'b0;
      slot_count <= '0;
    end else if (residual_valid) begin
      slot_run <= 1'b1;
      slot_count <= 6'd1;
    end else if (slot_run) begin
      slot_run <= (slot_count != LAST_SLOT);
      slot_count <= slot_count + 6'd1;
    end
  end

  // Decode the next slot a cycle ahead, so that only the choice of the
  // sample stands before the multiplier. Slot 0 waits decoded when idle.
  assign slot_next = residual_valid ? 6'd1 : (slot_run && (slot_count != LAST_SLOT)) ? slot_count + 6'd1 : 6'd0;

  always_comb begin
    next_template = '0;
    case (slot_next)
      6'd0: begin
        next_work = WORK_FIRST;
      end
      6'd1: begin
        next_work = WORK_TERM0;
        next_template = 4'd1;
      end
      6'd2: begin
        next_work = WORK_STEP0;
      end
      6'd3: begin
        next_work = WORK_STEP1;
      end
      6'd18: begin
        next_work = WORK_PAD;
      end
      default: begin
        if (slot_next < 6'd18) begin
          next_work = WORK_TERM0;
          next_template = 4'(slot_next - 6'd2);
        end else begin
          next_work = WORK_TERM1;
          next_template = 4'(slot_next - 6'd19);
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_work <= WORK_FIRST;
      slot_b <= 17'(TEMPLATE[0]);
    end else begin
      slot_work <= next_work;
      if (next_work == WORK_STEP0 || next_work == WORK_STEP1) begin
        slot_b <= $signed({1'b0, mu_echo});
      end else begin
        slot_b <= 17'(TEMPLATE[next_template]);
      end
    end
  end

  always_comb begin
    case (slot_work)
      WORK_STEP0: begin
        mult_a = clipped0;
      end
      WORK_STEP1: begin
        mult_a = clipped1;
      end
      WORK_TERM1: begin
        mult_a = cleaned1;
      end
      default: begin
        mult_a = residual0;
      end
    endcase
  end

  assign mult_b = slot_b;

  // shared multiplier, first stage: partial products of the halves of b
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_low <= '0;
      mult_high <= '0;
      work_stage1 <= WORK_NONE;
      work_stage2 <= WORK_NONE;
    end else begin
      mult_low <= mult_a * $signed({1'b0, mult_b[7:0]});
      mult_high <= mult_a * $signed(mult_b[16:8]);
      work_stage1 <= (residual_valid || slot_run) ? slot_work : WORK_NONE;
      work_stage2 <= work_stage1;
    end
  end

  // Second stage with the rounding of its use. The steps need no
  // saturation, because |u * MU_ECHO + 32768| < 2^31.
  assign mult_sum = (33'(mult_high) <<< 8) + 33'(mult_low)
                  + ((work_stage1 == WORK_STEP0 || work_stage1 == WORK_STEP1) ? 33'sd32768 : 33'sd16384);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term <= '0;
      step0 <= '0;
      step1 <= '0;
      step_valid <= 1'b0;
    end else begin
      term <= mult_sum[31:15];
      step_valid <= (work_stage1 == WORK_STEP1);
      if (clearing) begin
        step0 <= '0;
        step1 <= '0;
      end else begin
        if (work_stage1 == WORK_STEP0) begin
          step0 <= mult_sum[31:16];
        end
        if (work_stage1 == WORK_STEP1) begin
          step1 <= mult_sum[31:16];
        end
      end
    end
  end

  // Phase 1: subtract t0 of a phase-0 impulse, then clip. The clip
  // compares t0 with residual1 minus each limit, formed at S+261, so that
  // it runs beside the subtraction.
  assign first_term = detect0 ? term : 17'sd0;
  assign phase1_diff = 17'(residual1) - first_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clipped_valid <= 1'b0;
      cleaned1 <= '0;
      clipped1 <= '0;
    end else begin
      clipped_valid <= (work_stage2 == WORK_FIRST);
      if (work_stage2 == WORK_FIRST) begin
        if (phase1_diff > 17'sd32767) begin
          cleaned1 <= 16'sh7fff;
        end else if (phase1_diff < -17'sd32768) begin
          cleaned1 <= 16'sh8000;
        end else begin
          cleaned1 <= phase1_diff[15:0];
        end
        if (18'(first_term) < above_high1) begin
          clipped1 <= clip_high;
        end else if (18'(first_term) > below_low1) begin
          clipped1 <= clip_low;
        end else begin
          clipped1 <= phase1_diff[15:0];
        end
      end
    end
  end

  // phase 1 detection and second level step
  assign detect1_now = (22'(cleaned1) > detect_limit) || (22'(cleaned1) < detect_limit_neg);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= LEVEL_RESET;
      level_step <= 1'b0;
      detect1 <= 1'b0;
      impulse <= 1'b0;
      ev_impulses <= '0;
    end else begin
      level_step <= clipped_valid;
      ev_impulses <= '0;
      if (clearing) begin
        level <= LEVEL_RESET;
      end else if (clipped_valid) begin
        level <= level_update(level_mid, cleaned1);
        detect1 <= detect1_now;
        impulse <= detect0 | detect1_now;
        ev_impulses <= {1'b0, detect0} + {1'b0, detect1_now};
      end
    end
  end

  // Pending words turn as a ring past one adder. The residual drops the
  // words of its two samples by two turns that take in zeros, each term
  // round then turns the ring once, and the clear keeps taking in zeros.
  assign ring_drop = residual_valid | drop_second | clearing;
  assign ring_add = (work_stage2 == WORK_TERM0) | (work_stage2 == WORK_PAD) | (work_stage2 == WORK_TERM1);
  assign ring_rotate = ring_drop | ring_add;
  assign ring_wide = 21'(pending[0])
                   + (((work_stage2 == WORK_TERM0) && detect0) || ((work_stage2 == WORK_TERM1) && detect1) ? 21'(term) : 21'sd0);
  assign ring_tail = (ring_wide > 21'sd524287) ? 20'sh7ffff
                   : (ring_wide < -21'sd524288) ? 20'sh80000
                   : ring_wide[19:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_second <= 1'b0;
      for (int i = 0; i < 16; i++) begin
        pending[i] <= '0;
      end
    end else begin
      drop_second <= residual_valid;
      if (ring_rotate) begin
        for (int i = 0; i < 15; i++) begin
          pending[i] <= pending[i + 1];
        end
        pending[15] <= ring_drop ? 20'sd0 : ring_tail;
      end
    end
  end

  assign pending0 = pending[0];
  assign pending1 = pending[1];

  assign busy = residual_valid | slot_run | (work_stage1 != WORK_NONE) | (work_stage2 != WORK_NONE)
              | drop_second | clipped_valid | level_step | step_valid | (|ev_impulses);

endmodule
