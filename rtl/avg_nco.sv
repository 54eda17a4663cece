// Numerically controlled oscillator

module avg_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] step,
  input  logic [31:0] offset,
  input  logic        armed,
  output logic        reload,
  input  logic        in_valid,
  input  logic        in_frame,
  input  logic [11:0] in_sample,
  output logic        out_valid,
  output logic        out_frame,
  output logic [11:0] out_sample,
  output logic [15:0] sine,
  output logic [15:0] cosine
);

  // Add the low half of the phase, and hold the carry and the sample's controls
  // for the high half. Splitting the 32-bit accumulator keeps its loop to a
  // 16-bit add per cycle. The high halves of STEP and OFFSET are held with the
  // carry, so that both halves of one sample use the same register values.
  logic [15:0] phase_low;
  logic [15:0] low_used;
  logic [16:0] low_total;
  logic        low_carry;
  logic        low_reload;
  logic        low_valid;
  logic        low_frame;
  logic [11:0] low_sample;
  logic [15:0] step_high;
  logic [15:0] offset_high;

  assign reload = in_valid & in_frame & armed;
  assign low_used = reload ? offset[15:0] : phase_low;
  assign low_total = {1'b0, low_used} + {1'b0, step[15:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_low <= '0;
    end else if (in_valid) begin
      phase_low <= low_total[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
      low_frame <= 1'b0;
      low_reload <= 1'b0;
    end else begin
      low_valid <= in_valid;
      low_frame <= in_valid & in_frame;
      low_reload <= reload;
    end
  end

  always_ff @(posedge clk) begin
    low_carry <= low_total[16];
    low_sample <= in_sample;
    step_high <= step[31:16];
    offset_high <= offset[31:16];
  end

  // Add the high half
  logic [15:0] phase_high;
  logic [15:0] high_used;

  assign high_used = low_reload ? offset_high : phase_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_high <= '0;
    end else if (low_valid) begin
      phase_high <= high_used + step_high + 16'(low_carry);
    end
  end

  // Address the octant table, reflecting odd octants
  logic [2:0]  octant;
  logic [7:0]  position;
  logic [7:0]  address;
  logic        angle_zero;
  logic        angle_valid;
  logic        angle_frame;
  logic [11:0] angle_sample;
  logic [2:0]  angle_octant;

  assign octant = high_used[15:13];
  assign position = high_used[12:5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      angle_valid <= 1'b0;
      angle_frame <= 1'b0;
    end else begin
      angle_valid <= low_valid;
      angle_frame <= low_frame;
    end
  end

  always_ff @(posedge clk) begin
    address <= octant[0] ? ~position : position - 8'd1;
    angle_zero <= ~octant[0] & (position == 8'd0);
    angle_octant <= octant;
    angle_sample <= low_sample;
  end

  logic [15:0] table_sine;
  logic [15:0] table_cosine;

  avg_nco_table u_table (
    .clk(clk),
    .addr(address),
    .sine(table_sine),
    .cosine(table_cosine)
  );

  logic        lookup_valid;
  logic        lookup_frame;
  logic [11:0] lookup_sample;
  logic [2:0]  lookup_octant;
  logic        lookup_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_frame <= 1'b0;
    end else begin
      lookup_valid <= angle_valid;
      lookup_frame <= angle_frame;
    end
  end

  always_ff @(posedge clk) begin
    lookup_sample <= angle_sample;
    lookup_octant <= angle_octant;
    lookup_zero <= angle_zero;
  end

  // Swap and negate by octant
  logic [15:0] first_sine;
  logic [15:0] first_cosine;
  logic        swap;
  logic        negate_sine;
  logic        negate_cosine;
  logic [15:0] swapped_sine;
  logic [15:0] swapped_cosine;

  assign first_sine = lookup_zero ? 16'd0 : table_sine;
  assign first_cosine = lookup_zero ? 16'd32767 : table_cosine;
  assign swap = lookup_octant[0] ^ lookup_octant[1];
  assign negate_sine = lookup_octant[2];
  assign negate_cosine = lookup_octant[1] ^ lookup_octant[2];
  assign swapped_sine = swap ? first_cosine : first_sine;
  assign swapped_cosine = swap ? first_sine : first_cosine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_frame <= 1'b0;
    end else begin
      out_valid <= lookup_valid;
      out_frame <= lookup_frame;
    end
  end

  always_ff @(posedge clk) begin
    out_sample <= lookup_sample;
    sine <= negate_sine ? -swapped_sine : swapped_sine;
    cosine <= negate_cosine ? -swapped_cosine : swapped_cosine;
  end

endmodule
