// Phase-cycle rotation

module avg_phase
  import avg_pkg::*;
(
  input  logic                          clk,
  input  logic                          test_en,
  input  logic                          enable,
  input  logic [1:0]                    step,
  input  logic signed [POINT_BITS-1:0]  point_i,
  input  logic signed [POINT_BITS-1:0]  point_q,
  output logic signed [POINT_BITS:0]    rotated_i,
  output logic signed [POINT_BITS:0]    rotated_q
);

  logic                       swap;
  logic                       negate_i;
  logic                       negate_q;
  logic signed [POINT_BITS:0] first_term;
  logic signed [POINT_BITS:0] second_term;
  logic                       gated_clk;

  // Rotate by swap and sign only, as multiplication by -j is done in
  // "Design and Implementation of Mobile WiMAX (IEEE 802.16e) Physical
  // Layer Using FPGA", Butterfly II. One extra bit keeps the negation of
  // the most negative point exact.
  assign swap = step[0];
  assign negate_i = step[1];
  assign negate_q = step[1] ^ step[0];
  assign first_term = swap ? (POINT_BITS + 1)'(point_q) : (POINT_BITS + 1)'(point_i);
  assign second_term = swap ? (POINT_BITS + 1)'(point_i) : (POINT_BITS + 1)'(point_q);

  avg_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_en(test_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    rotated_i <= negate_i ? -first_term : first_term;
    rotated_q <= negate_q ? -second_term : second_term;
  end

endmodule
