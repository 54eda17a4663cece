// Clock gate

module avg_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .ENA(enable),
    .SE(test_en),
    .CLK(clk),
    .GCLK(gated_clk)
  );

endmodule
