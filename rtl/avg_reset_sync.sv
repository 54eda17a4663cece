// Reset synchronizer

module avg_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic clear_n;
  logic meta;
  logic sync;

  // Hold the asynchronous clear off in scan mode so that both stages shift
  assign clear_n = arst_n | scan_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  assign rst_n = sync;

endmodule
