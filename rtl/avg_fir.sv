// Polyphase filter branch

module avg_fir
  import avg_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [LANE_TAPS-1:0][COEF_BITS-1:0] coefficients,
  input  logic                                in_valid,
  input  logic                                in_frame,
  input  logic [MIX_BITS-1:0]                 in_sample,
  output logic                                out_valid,
  output logic                                out_frame,
  output logic [LANE_BITS-1:0]                out_word
);

  localparam int SHIFT = 13;
  localparam int BITS = SHIFT + LANE_BITS;

  // Shift the delay line on each valid sample
  logic [LANE_TAPS-1:0][MIX_BITS-1:0] taps;
  logic                               taps_valid;
  logic                               taps_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taps <= '0;
    end else if (in_valid) begin
      taps <= {taps[LANE_TAPS-2:0], in_sample};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taps_valid <= 1'b0;
      taps_frame <= 1'b0;
    end else begin
      taps_valid <= in_valid;
      taps_frame <= in_valid & in_frame;
    end
  end

  // Form each product in carry-save form
  logic [2*LANE_TAPS-1:0][BITS-1:0] products;
  logic [2*LANE_TAPS-1:0][BITS-1:0] products_held;
  logic                             products_valid;
  logic                             products_frame;

  for (genvar j = 0; j < LANE_TAPS; j++) begin : products_of_taps
    avg_lane_multiplier #(
      .MULTIPLICAND_BITS(MIX_BITS),
      .MULTIPLIER_BITS(COEF_BITS),
      .BITS(BITS),
      .ROUND(0)
    ) u_multiplier (
      .multiplicand(taps[j]),
      .multiplier(coefficients[j]),
      .addend('0),
      .sum(products[2 * j]),
      .carry(products[2 * j + 1])
    );
  end

  always_ff @(posedge clk) begin
    products_held <= products;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      products_valid <= 1'b0;
      products_frame <= 1'b0;
    end else begin
      products_valid <= taps_valid;
      products_frame <= taps_frame;
    end
  end

  // Compress the products with the rounding constant
  logic [2*LANE_TAPS:0][BITS-1:0] rows;
  logic [BITS-1:0]                 sum;
  logic [BITS-1:0]                 carry;
  logic [BITS-1:0]                 sum_held;
  logic [BITS-1:0]                 carry_held;
  logic                            compressed_valid;
  logic                            compressed_frame;

  assign rows = {BITS'(1 << (SHIFT - 1)), products_held};

  avg_lane_compressor #(
    .ROWS(2 * LANE_TAPS + 1),
    .BITS(BITS)
  ) u_compressor (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

  always_ff @(posedge clk) begin
    sum_held <= sum;
    carry_held <= carry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compressed_valid <= 1'b0;
      compressed_frame <= 1'b0;
    end else begin
      compressed_valid <= products_valid;
      compressed_frame <= products_frame;
    end
  end

  // Add and round to the lane word
  logic [BITS-1:0] total;

  assign total = sum_held + carry_held;

  always_ff @(posedge clk) begin
    out_word <= total[SHIFT +: LANE_BITS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_frame <= 1'b0;
    end else begin
      out_valid <= compressed_valid;
      out_frame <= compressed_frame;
    end
  end

endmodule
