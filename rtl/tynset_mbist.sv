// Memory BIST

module tynset_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_request,
  input  logic [31:0] coef0_a_data,
  input  logic [31:0] coef1_a_data,
  input  logic [15:0] hist_a_data,
  input  logic [31:0] coef0_b_data,
  input  logic [31:0] coef1_b_data,
  input  logic [15:0] hist_b_data,
  output logic        bist_start,
  output logic        bist_select,
  output logic        bist_a_men,
  output logic        bist_a_wen,
  output logic        bist_a_ren,
  output logic        bist_b_men,
  output logic        bist_b_wen,
  output logic        bist_b_ren,
  output logic [7:0]  bist_address,
  output logic        bist_data,
  output logic        bist_running,
  output logic        bist_end,
  output logic [2:0]  bist_fail,
  output logic        busy
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    TAKE,
    MARCH,
    DRAIN,
    RELEASE
  } state_t;

  state_t     state;
  logic       port_b;
  logic [2:0] element;
  logic [7:0] address;
  logic       phase;
  logic       drain_count;

  logic       op_read;
  logic       op_write;
  logic       single_op;
  logic       descending;
  logic       address_done;

  logic [1:0] compare_valid;
  logic [1:0] compare_port_b;
  logic [1:0] compare_ones;
  logic [31:0] coef0_data;
  logic [31:0] coef1_data;
  logic [15:0] hist_data;

  // current operation: w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0
  assign single_op = (element == 3'd0) | (element == 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign address_done = descending ? (address == 8'd0) : (address == 8'd255);
  assign op_read = (state == MARCH) & (element != 3'd0) & ~phase;
  assign op_write = (state == MARCH) & ((element == 3'd0) | phase);

  assign bist_start = bist_request & (state == IDLE);
  assign bist_select = (state == TAKE) | (state == MARCH) | (state == DRAIN);
  assign bist_a_men = ~port_b & (op_read | op_write);
  assign bist_a_wen = ~port_b & op_write;
  assign bist_a_ren = ~port_b & op_read;
  assign bist_b_men = port_b & (op_read | op_write);
  assign bist_b_wen = port_b & op_write;
  assign bist_b_ren = port_b & op_read;
  assign bist_address = address;
  assign bist_data = (element == 3'd1) | (element == 3'd3);
  assign bist_running = (state != IDLE);

  // sequence: ports idle for a cycle on each side of the switch-over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      port_b <= 1'b0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
      drain_count <= 1'b0;
      bist_end <= 1'b0;
    end else begin
      bist_end <= (state == RELEASE);
      case (state)
        IDLE: begin
          if (bist_request) begin
            state <= ENTER;
            port_b <= 1'b0;
            element <= '0;
            address <= '0;
            phase <= 1'b0;
          end
        end
        ENTER: begin
          state <= TAKE;
        end
        TAKE: begin
          state <= MARCH;
        end
        MARCH: begin
          if (single_op || phase) begin
            phase <= 1'b0;
            if (!address_done) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
            end else if (!port_b) begin
              port_b <= 1'b1;
              element <= '0;
              address <= '0;
            end else begin
              state <= DRAIN;
              drain_count <= 1'b0;
            end
          end else begin
            phase <= 1'b1;
          end
        end
        DRAIN: begin
          drain_count <= 1'b1;
          if (drain_count) begin
            state <= RELEASE;
          end
        end
        RELEASE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // compare the captured words two cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= '0;
      compare_port_b <= '0;
      compare_ones <= '0;
    end else begin
      compare_valid <= {compare_valid[0], op_read};
      compare_port_b <= {compare_port_b[0], port_b};
      compare_ones <= {compare_ones[0], (element == 3'd2) | (element == 3'd4)};
    end
  end

  assign coef0_data = compare_port_b[1] ? coef0_b_data : coef0_a_data;
  assign coef1_data = compare_port_b[1] ? coef1_b_data : coef1_a_data;
  assign hist_data = compare_port_b[1] ? hist_b_data : hist_a_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (bist_start) begin
      bist_fail <= '0;
    end else if (compare_valid[1]) begin
      if (compare_ones[1]) begin
        bist_fail[0] <= bist_fail[0] | ~(&coef0_data);
        bist_fail[1] <= bist_fail[1] | ~(&coef1_data);
        bist_fail[2] <= bist_fail[2] | ~(&hist_data);
      end else begin
        bist_fail[0] <= bist_fail[0] | (|coef0_data);
        bist_fail[1] <= bist_fail[1] | (|coef1_data);
        bist_fail[2] <= bist_fail[2] | (|hist_data);
      end
    end
  end

  assign busy = bist_running | bist_end;

endmodule
