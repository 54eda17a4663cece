// Complex mixer

module avg_mixer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_frame,
  input  logic [11:0] in_sample,
  input  logic [15:0] sine,
  input  logic [15:0] cosine,
  output logic        out_valid,
  output logic        out_frame,
  output logic [17:0] out_i,
  output logic [17:0] out_q
);

  localparam int BITS = 27;

  logic [BITS-1:0] i_sum;
  logic [BITS-1:0] i_carry;
  logic [BITS-1:0] q_sum;
  logic [BITS-1:0] q_carry;

  // Form I = x cos in carry-save form
  avg_lane_multiplier #(
    .MULTIPLICAND_BITS(16),
    .MULTIPLIER_BITS(12),
    .BITS(BITS),
    .ROUND(256)
  ) u_multiplier_i (
    .multiplicand(cosine),
    .multiplier(in_sample),
    .addend('0),
    .sum(i_sum),
    .carry(i_carry)
  );

  // Form Q = -x sin as (~x) sin + sin
  avg_lane_multiplier #(
    .MULTIPLICAND_BITS(16),
    .MULTIPLIER_BITS(12),
    .BITS(BITS),
    .ROUND(256)
  ) u_multiplier_q (
    .multiplicand(sine),
    .multiplier(~in_sample),
    .addend(BITS'(signed'(sine))),
    .sum(q_sum),
    .carry(q_carry)
  );

  logic            product_valid;
  logic            product_frame;
  logic [BITS-1:0] product_i_sum;
  logic [BITS-1:0] product_i_carry;
  logic [BITS-1:0] product_q_sum;
  logic [BITS-1:0] product_q_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_frame <= 1'b0;
    end else begin
      product_valid <= in_valid;
      product_frame <= in_frame;
    end
  end

  always_ff @(posedge clk) begin
    product_i_sum <= i_sum;
    product_i_carry <= i_carry;
    product_q_sum <= q_sum;
    product_q_carry <= q_carry;
  end

  // Add and round to 18 bits
  logic [BITS-1:0] i_total;
  logic [BITS-1:0] q_total;

  assign i_total = product_i_sum + product_i_carry;
  assign q_total = product_q_sum + product_q_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_frame <= 1'b0;
    end else begin
      out_valid <= product_valid;
      out_frame <= product_frame;
    end
  end

  always_ff @(posedge clk) begin
    out_i <= i_total[9 +: 18];
    out_q <= q_total[9 +: 18];
  end

endmodule
