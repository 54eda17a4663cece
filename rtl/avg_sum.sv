// Lane adder tree

module avg_sum
  import avg_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic [LANES-1:0][LANE_BITS-1:0] word_i,
  input  logic [LANES-1:0][LANE_BITS-1:0] word_q,
  input  logic                            word_valid,
  output logic                            point_valid,
  output logic signed [POINT_BITS-1:0]    point_i,
  output logic signed [POINT_BITS-1:0]    point_q
);

  localparam int PAIRS = LANES / 2;
  localparam int QUADS = LANES / 4;
  localparam int PAIR_BITS = LANE_BITS + 1;
  localparam int QUAD_BITS = LANE_BITS + 2;
  localparam int TOTAL_BITS = LANE_BITS + 3;

  logic signed [PAIR_BITS-1:0]  pair_i [PAIRS];
  logic signed [PAIR_BITS-1:0]  pair_q [PAIRS];
  logic signed [QUAD_BITS-1:0]  quad_i [QUADS];
  logic signed [QUAD_BITS-1:0]  quad_q [QUADS];
  logic signed [TOTAL_BITS-1:0] total_i;
  logic signed [TOTAL_BITS-1:0] total_q;
  logic                         pair_valid;
  logic                         quad_valid;

  // add neighbouring lanes
  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_i[p] <= PAIR_BITS'(signed'(word_i[2*p])) + PAIR_BITS'(signed'(word_i[2*p+1]));
      pair_q[p] <= PAIR_BITS'(signed'(word_q[2*p])) + PAIR_BITS'(signed'(word_q[2*p+1]));
    end
  end

  // add neighbouring pairs
  always_ff @(posedge clk) begin
    for (int p = 0; p < QUADS; p++) begin
      quad_i[p] <= QUAD_BITS'(pair_i[2*p]) + QUAD_BITS'(pair_i[2*p+1]);
      quad_q[p] <= QUAD_BITS'(pair_q[2*p]) + QUAD_BITS'(pair_q[2*p+1]);
    end
  end

  // add the halves with the rounding constant, then divide by eight
  assign total_i = TOTAL_BITS'(quad_i[0]) + TOTAL_BITS'(quad_i[1]) + TOTAL_BITS'(4);
  assign total_q = TOTAL_BITS'(quad_q[0]) + TOTAL_BITS'(quad_q[1]) + TOTAL_BITS'(4);

  always_ff @(posedge clk) begin
    if (quad_valid && !rst) begin
      point_i <= POINT_BITS'(total_i >>> 3);
      point_q <= POINT_BITS'(total_q >>> 3);
    end else begin
      point_i <= '0;
      point_q <= '0;
    end
  end

  // valid pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      quad_valid <= 1'b0;
      point_valid <= 1'b0;
    end else begin
      pair_valid <= word_valid;
      quad_valid <= pair_valid;
      point_valid <= quad_valid;
    end
  end

endmodule
