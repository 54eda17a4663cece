// Lane clock-crossing FIFO

module avg_lane_fifo #(
  parameter int WIDTH = 13
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic             underflow,
  output logic             overflow,
  output logic             running
);

  localparam int DEPTH = 16;
  localparam logic [3:0] START_LEVEL = 4'd4;
  localparam logic [3:0] FULL_LEVEL = 4'd15;

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0] entries [DEPTH];

  // Write side
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] read_gray;
  logic [3:0] read_gray_seen;
  logic [3:0] write_level;
  logic       write_full;
  logic       write_overflow;

  avg_sync #(
    .WIDTH(4)
  ) u_read_pointer_sync (
    .clk(write_clk),
    .d(read_gray),
    .q(read_gray_seen)
  );

  assign write_level = write_binary - to_binary(read_gray_seen);
  assign write_full = write_level == FULL_LEVEL;

  // Hold the pointer at zero while the rx reset is asserted. The reset
  // synchronizer output doubles as the ready flag, so the read side never
  // sees ready before this pointer has been cleared.
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
      write_overflow <= 1'b0;
    end else if (write_full) begin
      write_overflow <= 1'b1;
    end else begin
      write_binary <= write_binary + 4'd1;
      write_gray <= to_gray(write_binary + 4'd1);
    end
  end

  // Write the entry under the pointer on every edge. With 4-bit pointers that
  // entry is never one the read side still owns, even when the FIFO is full,
  // so the full flag stays off the 208 entry enables.
  always_ff @(posedge write_clk) begin
    entries[write_binary] <= write_data;
  end

  // Cross ready, pointer and overflow
  logic       ready_sync;
  logic       ready_seen;
  logic [3:0] write_gray_seen;
  logic       overflow_seen;

  avg_sync #(
    .WIDTH(1)
  ) u_ready_sync (
    .clk(read_clk),
    .d(write_rst_n),
    .q(ready_sync)
  );

  avg_sync #(
    .WIDTH(4)
  ) u_write_pointer_sync (
    .clk(read_clk),
    .d(write_gray),
    .q(write_gray_seen)
  );

  avg_sync #(
    .WIDTH(1)
  ) u_overflow_sync (
    .clk(read_clk),
    .d(write_overflow),
    .q(overflow_seen)
  );

  // Read side
  logic [3:0] read_binary;
  logic [3:0] read_level;
  logic       read_now;

  assign read_level = to_binary(write_gray_seen) - read_binary;
  assign read_now = ready_seen & ~underflow & (running ? read_level != 4'd0 : read_level >= START_LEVEL);

  // Wait one more cycle after ready arrives so that the pointer, which
  // settled one write clock before ready rose, is stable through its own
  // synchronizer.
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= ready_sync;
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      running <= 1'b0;
      underflow <= 1'b0;
    end else if (read_now) begin
      read_binary <= read_binary + 4'd1;
      read_gray <= to_gray(read_binary + 4'd1);
      running <= 1'b1;
    end else if (running) begin
      running <= 1'b0;
      underflow <= 1'b1;
    end
  end

  // Ignore a stale overflow until the write side has come out of reset
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      overflow <= 1'b0;
    end else if (overflow_seen && ready_seen) begin
      overflow <= 1'b1;
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_now;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_now) begin
      read_data <= entries[read_binary];
    end
  end

endmodule
