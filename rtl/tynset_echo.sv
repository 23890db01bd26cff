// Echo pass sequencer and residual

module tynset_echo
  import tynset_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               active,
  input  logic               symbol_strobe,
  input  logic signed [13:0] symbol_r0,
  input  logic signed [13:0] symbol_r1,
  input  logic signed [11:0] symbol_x,
  input  logic               set_train,
  input  logic [15:0]        set_mu_echo,
  input  logic [15:0]        set_mu_ffe,
  input  logic [7:0]         set_thresh,
  input  logic [7:0]         set_clip,
  input  logic               bist_start,
  input  logic               bist_busy,
  input  logic               bist_end,
  output logic               read_enable,
  output logic [7:0]         coef_read_address,
  output logic [7:0]         hist_read_address,
  input  logic [15:0]        hist_read_data,
  output logic               coef_write_enable,
  output logic [7:0]         coef_write_address,
  output logic               hist_write_enable,
  output logic [7:0]         hist_write_address,
  output logic [15:0]        hist_write_data,
  output logic               clearing,
  output logic [7:0]         clear_address,
  output logic signed [11:0] x_filter,
  output logic               accumulate_first,
  input  logic signed [37:0] accumulator0,
  input  logic signed [37:0] accumulator1,
  input  logic signed [19:0] pending0,
  input  logic signed [19:0] pending1,
  output logic               residual_valid,
  output logic signed [15:0] residual0,
  output logic signed [15:0] residual1,
  output logic               pass_train,
  output logic [15:0]        pass_mu_echo,
  output logic [15:0]        pass_mu_ffe,
  output logic [7:0]         pass_thresh,
  output logic [7:0]         pass_clip,
  output logic               ev_overrun,
  output logic               ev_lost,
  output logic               pass_end,
  output logic [15:0]        pass_cycles,
  output logic               ready,
  output logic               busy
);

  localparam logic [8:0] START_SPACING = 9'(MIN_PASS_INTERVAL - 1);

  logic               symbol_ok;
  logic               may_start;
  logic               start_held;
  logic               start_new;
  logic               start;
  logic               last_read;
  logic               residual_load;
  logic               clear_done;

  logic [8:0]         since_start;
  logic               held;
  logic signed [13:0] held_r0;
  logic signed [13:0] held_r1;
  logic signed [11:0] held_x;
  logic signed [13:0] pass_r0;
  logic signed [13:0] pass_r1;
  logic signed [11:0] pass_x;

  logic               read_active;
  logic [7:0]         tap_address;
  logic [7:0]         hist_address;
  logic [8:0]         read_cycles;
  logic               hist_write;
  logic [4:0]         tap_valid;
  logic [3:0]         tap_first;
  logic [4:0]         tap_last;
  logic [7:0]         write_address;

  logic               clear_pending;

  logic signed [21:0] base0;
  logic signed [21:0] base1;
  logic signed [15:0] residual_high0;
  logic signed [15:0] residual_high1;
  logic signed [15:0] residual_low0;
  logic signed [15:0] residual_low1;

  function automatic logic signed [15:0] saturate16(input logic signed [22:0] value);
    if (value > 23'sd32767) begin
      return 16'sh7fff;
    end else if (value < -23'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Subtract the echo estimate sat16(acc >>> 12) from 4 r - q. The two
  // results with a clamped estimate depend on 4 r - q alone and are formed
  // ahead, so only the subtraction of an estimate in range, its saturation
  // and the choice by the upper accumulator bits remain for S+260.
  function automatic logic signed [15:0] residual(input logic signed [21:0] base,
                                                  input logic signed [15:0] above,
                                                  input logic signed [15:0] below,
                                                  input logic signed [37:0] accumulator);
    if (!accumulator[37] && (accumulator[36:27] != '0)) begin
      return above;
    end else if (accumulator[37] && (accumulator[36:27] != '1)) begin
      return below;
    end else begin
      return saturate16(23'(base) - 23'($signed(accumulator[27:12])));
    end
  endfunction

  // symbol intake and pass start
  assign symbol_ok = symbol_strobe & active & ready & ~bist_start;
  assign may_start = (since_start >= START_SPACING);
  assign start_held = held & may_start & active & ready & ~bist_start;
  assign start_new = symbol_ok & ~held & may_start;
  assign start = start_held | start_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= START_SPACING;
      held <= 1'b0;
      held_r0 <= '0;
      held_r1 <= '0;
      held_x <= '0;
      ev_overrun <= 1'b0;
      ev_lost <= 1'b0;
    end else begin
      if (start || (since_start != START_SPACING)) begin
        since_start <= start ? 9'd0 : since_start + 9'd1;
      end
      if (clear_done) begin
        since_start <= START_SPACING;
      end

      // hold one early symbol, drop the next
      if (bist_start || !active || !ready || start_held) begin
        held <= 1'b0;
      end else if (symbol_ok && !held && !may_start) begin
        held <= 1'b1;
        held_r0 <= symbol_r0;
        held_r1 <= symbol_r1;
        held_x <= symbol_x;
      end
      ev_overrun <= symbol_ok & ~held & ~may_start;
      ev_lost <= symbol_ok & held;
    end
  end

  // copy the symbol and the settings at the pass start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_r0 <= '0;
      pass_r1 <= '0;
      pass_x <= '0;
      pass_train <= 1'b0;
      pass_mu_echo <= MU_ECHO_RESET;
      pass_mu_ffe <= MU_FFE_RESET;
      pass_thresh <= THRESH_RESET;
      pass_clip <= CLIP_RESET;
    end else if (start) begin
      pass_r0 <= start_held ? held_r0 : symbol_r0;
      pass_r1 <= start_held ? held_r1 : symbol_r1;
      pass_x <= start_held ? held_x : symbol_x;
      pass_train <= set_train;
      pass_mu_echo <= set_mu_echo;
      pass_mu_ffe <= set_mu_ffe;
      pass_thresh <= set_thresh;
      pass_clip <= set_clip;
    end
  end

  // read sequencer: tap k of both lanes and history entry k in cycle k
  assign last_read = read_active & (tap_address == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      tap_address <= '0;
      hist_address <= '0;
      read_cycles <= '0;
      hist_write <= 1'b0;
      pass_end <= 1'b0;
    end else begin
      if (bist_start) begin
        read_active <= 1'b0;
      end else if (start) begin
        read_active <= 1'b1;
      end else if (last_read) begin
        read_active <= 1'b0;
      end
      if (start) begin
        tap_address <= '0;
        read_cycles <= '0;
      end else if (read_active) begin
        tap_address <= tap_address + 8'd1;
        read_cycles <= read_cycles + 9'd1;
      end

      // The history pointer stays on the last entry read, which then takes
      // x[n] and is the first entry of the next pass.
      if (read_active && !last_read) begin
        hist_address <= hist_address + 8'd1;
      end
      hist_write <= last_read & ~bist_start;
      pass_end <= last_read & ~bist_start;
    end
  end

  assign read_enable = read_active;
  assign coef_read_address = tap_address;
  assign hist_read_address = hist_address;
  assign pass_cycles = {7'd0, read_cycles};

  // tap pipeline: read, capture, two multiplier stages, accumulate and write back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= '0;
      tap_first <= '0;
      tap_last <= '0;
      write_address <= '0;
      x_filter <= '0;
    end else begin
      if (bist_start) begin
        tap_valid <= '0;
      end else begin
        tap_valid <= {tap_valid[3:0], read_active};
      end
      tap_first <= {tap_first[2:0], read_active & (tap_address == 8'd0)};
      tap_last <= {tap_last[3:0], last_read};
      write_address <= tap_first[3] ? 8'd0 : write_address + 8'd1;
      x_filter <= tap_first[0] ? pass_x : $signed(hist_read_data[11:0]);
    end
  end

  assign accumulate_first = tap_first[3];

  // memory clear after a reset or a test run
  assign clear_done = clearing & (clear_address == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b1;
      clearing <= 1'b0;
      clear_address <= '0;
      ready <= 1'b0;
    end else begin
      if (bist_start) begin
        clear_pending <= 1'b0;
        clearing <= 1'b0;
        ready <= 1'b0;
      end else if (bist_end) begin
        clear_pending <= 1'b1;
      end else if (clear_pending && !bist_busy) begin
        clear_pending <= 1'b0;
        clearing <= 1'b1;
        clear_address <= '0;
      end else if (clearing) begin
        clear_address <= clear_address + 8'd1;
        if (clear_done) begin
          clearing <= 1'b0;
          ready <= 1'b1;
        end
      end
    end
  end

  // write port: write-back of the lanes, x[n] into the history, or the clear
  assign coef_write_enable = tap_valid[4] | clearing;
  assign coef_write_address = clearing ? clear_address : write_address;
  assign hist_write_enable = hist_write | clearing;
  assign hist_write_address = clearing ? clear_address : hist_address;
  assign hist_write_data = clearing ? 16'd0 : 16'(pass_x);

  // residual: d = sat16(4 r - echo - q), with 4 r - q formed ahead
  assign residual_load = tap_valid[4] & tap_last[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base0 <= '0;
      base1 <= '0;
      residual_high0 <= '0;
      residual_high1 <= '0;
      residual_low0 <= '0;
      residual_low1 <= '0;
      residual0 <= '0;
      residual1 <= '0;
      residual_valid <= 1'b0;
    end else begin
      base0 <= 22'(pass_r0) * 22'sd4 - 22'(pending0);
      base1 <= 22'(pass_r1) * 22'sd4 - 22'(pending1);
      residual_high0 <= saturate16(23'(base0) - 23'sd32767);
      residual_high1 <= saturate16(23'(base1) - 23'sd32767);
      residual_low0 <= saturate16(23'(base0) + 23'sd32768);
      residual_low1 <= saturate16(23'(base1) + 23'sd32768);
      residual_valid <= residual_load & ~bist_start;
      if (residual_load) begin
        residual0 <= residual(base0, residual_high0, residual_low0, accumulator0);
        residual1 <= residual(base1, residual_high1, residual_low1, accumulator1);
      end
    end
  end

  assign busy = clear_pending | clearing | held | read_active | (|tap_valid) | hist_write
              | residual_valid | ev_overrun | ev_lost | pass_end;

  // write-back timing and address separation
  assert property (@(posedge clk) disable iff (!rst_n)
                   (coef_write_enable && !clearing) |-> ($past(read_enable, 5) && (coef_write_address == $past(coef_read_address, 5))))
    else $error("coefficient write-back is not five cycles after its read");
  assert property (@(posedge clk) disable iff (!rst_n) (read_enable && coef_write_enable) |-> (coef_read_address != coef_write_address))
    else $error("coefficient read and write meet on address %0d", coef_read_address);
  assert property (@(posedge clk) disable iff (!rst_n) (read_enable && hist_write_enable) |-> (hist_read_address != hist_write_address))
    else $error("history read and write meet on address %0d", hist_read_address);

endmodule
