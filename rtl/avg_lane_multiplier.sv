// Signed multiplier to carry-save form

module avg_lane_multiplier #(
  parameter int MULTIPLICAND_BITS = 16,
  parameter int MULTIPLIER_BITS = 16,
  parameter int BITS = 32,
  parameter int ROUND = 0
) (
  input  logic [MULTIPLICAND_BITS-1:0] multiplicand,
  input  logic [MULTIPLIER_BITS-1:0]   multiplier,
  input  logic [BITS-1:0]              addend,
  output logic [BITS-1:0]              sum,
  output logic [BITS-1:0]              carry
);

  localparam int A = MULTIPLICAND_BITS;
  localparam int B = MULTIPLIER_BITS;
  localparam int ROWS = B + 3;

  // Each partial product is stored with its sign bit inverted, which makes it
  // unsigned, and the sum of the removed sign weights enters as one constant.
  // This avoids sign-extending every row across the full width.
  localparam logic [BITS-1:0] SIGN_WEIGHTS = ((BITS'(1) << B) - BITS'(1)) << (A - 1);
  localparam logic [BITS-1:0] CONSTANT = BITS'(ROUND) - SIGN_WEIGHTS;

  logic [ROWS-1:0][BITS-1:0] rows;

  // Form partial products
  for (genvar i = 0; i < B; i++) begin : partials
    logic [A-1:0] selected;

    if (i == B - 1) begin : negative
      assign selected = multiplier[i] ? ~multiplicand : '0;
    end else begin : positive
      assign selected = multiplier[i] ? multiplicand : '0;
    end

    assign rows[i] = BITS'({~selected[A-1], selected[A-2:0]}) << i;
  end

  // Add the constant, the two's complement carry-in and the addend
  assign rows[B] = CONSTANT;
  assign rows[B + 1] = BITS'(multiplier[B-1]) << (B - 1);
  assign rows[B + 2] = addend;

  avg_lane_compressor #(
    .ROWS(ROWS),
    .BITS(BITS)
  ) u_compressor (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

endmodule
