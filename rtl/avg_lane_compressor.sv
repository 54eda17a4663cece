// Carry-save adder tree

module avg_lane_compressor #(
  parameter int ROWS = 3,
  parameter int BITS = 16
) (
  input  logic [ROWS-1:0][BITS-1:0] rows,
  output logic [BITS-1:0]           sum,
  output logic [BITS-1:0]           carry
);

  // Count rows left after one level of 3:2 counters
  function automatic int next_count(input int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  function automatic int count_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = next_count(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = next_count(count);
      levels++;
    end
    return levels;
  endfunction

  function automatic int offset_at(input int level);
    int offset;
    offset = 0;
    for (int l = 0; l < level; l++) begin
      offset += count_at(l);
    end
    return offset;
  endfunction

  localparam int LEVELS = level_count();
  localparam int LAST = offset_at(LEVELS);
  localparam int TOTAL = LAST + 2;

  logic [BITS-1:0] tree [TOTAL];

  for (genvar r = 0; r < ROWS; r++) begin : inputs
    assign tree[r] = rows[r];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : levels
    localparam int COUNT = count_at(level);
    localparam int BASE = offset_at(level);
    localparam int NEXT = offset_at(level + 1);
    localparam int GROUPS = COUNT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : counters
      logic [BITS-1:0] a;
      logic [BITS-1:0] b;
      logic [BITS-1:0] c;
      logic [BITS-1:0] majority;

      assign a = tree[BASE + 3 * g];
      assign b = tree[BASE + 3 * g + 1];
      assign c = tree[BASE + 3 * g + 2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign tree[NEXT + 2 * g] = a ^ b ^ c;
      assign tree[NEXT + 2 * g + 1] = {majority[BITS-2:0], 1'b0};
    end

    for (genvar r = 0; r < COUNT % 3; r++) begin : passes
      assign tree[NEXT + 2 * GROUPS + r] = tree[BASE + 3 * GROUPS + r];
    end
  end

  assign sum = tree[LAST];
  assign carry = tree[LAST + 1];

endmodule
