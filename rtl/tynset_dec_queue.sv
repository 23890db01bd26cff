// Decision queue, core clock to AFE clock

module tynset_dec_queue (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        write,
  input  logic [12:0] write_data,
  output logic        overflow,
  input  logic        clk_afe,
  input  logic        rst_afe_n,
  input  logic        drain,
  input  logic        read,
  output logic [12:0] read_data,
  output logic        read_valid
);

  logic [12:0] entries [4];
  logic [2:0]  write_gray;
  logic [2:0]  write_binary;
  logic [2:0]  write_gray_next;
  logic [2:0]  read_gray_synced;
  logic        full;
  logic [2:0]  read_gray;
  logic [2:0]  read_binary;
  logic [2:0]  read_gray_next;
  logic [2:0]  write_gray_synced;
  logic [2:0]  write_binary_synced;
  logic [2:0]  read_count;
  logic        holding;
  logic        running;
  logic        running_now;

  function automatic logic [2:0] to_binary(input logic [2:0] gray);
    to_binary = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [2:0] to_gray(input logic [2:0] binary);
    to_gray = binary ^ (binary >> 1);
  endfunction

  // write side
  assign write_binary = to_binary(write_gray);
  assign write_gray_next = to_gray(write_binary + 3'd1);

  // Full is four entries ahead, where the Gray codes differ in their top two bits only.
  assign full = write_gray == {~read_gray_synced[2:1], read_gray_synced[0]};
  assign overflow = write && full;

  tynset_sync #(
    .WIDTH(3)
  ) u_read_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(read_gray),
    .q(read_gray_synced)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_gray <= 3'd0;
      for (int i = 0; i < 4; i++) begin
        entries[i] <= 13'd0;
      end
    end else if (write && !full) begin
      write_gray <= write_gray_next;
      entries[write_binary[1:0]] <= write_data;
    end
  end

  // read side
  assign read_binary = to_binary(read_gray);
  assign read_gray_next = to_gray(read_binary + 3'd1);
  assign write_binary_synced = to_binary(write_gray_synced);
  assign read_count = write_binary_synced - read_binary;

  // The queue runs once it holds two entries and falls back to filling when a read finds it empty.
  // An inactive side drains whatever it holds, without leaving the filling state.
  assign holding = read_count != 3'd0;
  assign running_now = running || (read_count >= 3'd2);
  assign read_valid = (running_now || drain) && holding;
  assign read_data = entries[read_binary[1:0]];

  tynset_sync #(
    .WIDTH(3)
  ) u_write_sync (
    .clk(clk_afe),
    .rst_n(rst_afe_n),
    .d(write_gray),
    .q(write_gray_synced)
  );

  always_ff @(posedge clk_afe or negedge rst_afe_n) begin
    if (!rst_afe_n) begin
      read_gray <= 3'd0;
      running <= 1'b0;
    end else if (read) begin
      if (read_valid) begin
        read_gray <= read_gray_next;
      end
      running <= running_now && holding;
    end else begin
      running <= running_now;
    end
  end

endmodule
