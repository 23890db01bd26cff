// Side status and BIST request

module tynset_status (
  input  logic        clk_core,
  input  logic        rst_side_n,
  input  logic        ev_overrun,
  input  logic        ev_lost,
  input  logic [1:0]  ev_impulses,
  input  logic        ev_dec_overflow,
  input  logic        ready,
  input  logic        pass_end,
  input  logic [15:0] pass_cycles,
  input  logic        clear_status,
  input  logic        clear_pass,
  input  logic        bist_start,
  input  logic        bist_running,
  input  logic        bist_end,
  input  logic [2:0]  bist_fail,
  output logic        bist_request,
  output logic [15:0] status,
  output logic [15:0] pass_cycles_max,
  output logic        bist_done,
  output logic [2:0]  bist_failed,
  output logic        alarm
);

  logic        overrun;
  logic        dec_overflow;
  logic [3:0]  lost;
  logic [7:0]  impulses;
  logic        overrun_next;
  logic        dec_overflow_next;
  logic [3:0]  lost_kept;
  logic [3:0]  lost_next;
  logic [7:0]  impulses_kept;
  logic [8:0]  impulses_sum;
  logic [7:0]  impulses_next;
  logic [15:0] pass_kept;
  logic        bist_begin;

  // Clear first and count the event of the same cycle afterwards, so the next read reports it.
  assign overrun_next = (overrun && !clear_status) || ev_overrun;
  assign dec_overflow_next = (dec_overflow && !clear_status) || ev_dec_overflow;
  assign lost_kept = clear_status ? 4'd0 : lost;
  assign lost_next = (ev_lost && (lost_kept != 4'hF)) ? lost_kept + 4'd1 : lost_kept;
  assign impulses_kept = clear_status ? 8'd0 : impulses;
  assign impulses_sum = {1'b0, impulses_kept} + {7'd0, ev_impulses};
  assign impulses_next = impulses_sum[8] ? 8'hFF : impulses_sum[7:0];
  assign pass_kept = clear_pass ? 16'd0 : pass_cycles_max;

  always_ff @(posedge clk_core or negedge rst_side_n) begin
    if (!rst_side_n) begin
      overrun <= 1'b0;
      dec_overflow <= 1'b0;
      lost <= 4'd0;
      impulses <= 8'd0;
      alarm <= 1'b0;
      pass_cycles_max <= 16'd0;
    end else begin
      overrun <= overrun_next;
      dec_overflow <= dec_overflow_next;
      lost <= lost_next;
      impulses <= impulses_next;
      alarm <= overrun_next || dec_overflow_next || (lost_next != 4'd0);
      if (pass_end && (pass_cycles > pass_kept)) begin
        pass_cycles_max <= pass_cycles;
      end else begin
        pass_cycles_max <= pass_kept;
      end
    end
  end

  assign status = {impulses, lost, ready, alarm, dec_overflow, overrun};

  // hold the BIST request until the side reports the run
  assign bist_begin = bist_request && bist_running;

  always_ff @(posedge clk_core or negedge rst_side_n) begin
    if (!rst_side_n) begin
      bist_request <= 1'b0;
      bist_done <= 1'b0;
      bist_failed <= 3'd0;
    end else begin
      if (bist_running) begin
        bist_request <= 1'b0;
      end else if (bist_start) begin
        bist_request <= 1'b1;
      end
      if (bist_begin) begin
        bist_done <= 1'b0;
        bist_failed <= 3'd0;
      end else if (bist_end) begin
        bist_done <= 1'b1;
        bist_failed <= bist_fail;
      end
    end
  end

endmodule
