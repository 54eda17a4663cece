// Converter input capture

module avg_lane_capture (
  input  logic        clk,
  input  logic [11:0] rx_data,
  input  logic        rx_frame,
  output logic [11:0] data,
  output logic        frame
);

  always_ff @(posedge clk) begin
    data <= rx_data;
    frame <= rx_frame;
  end

endmodule
