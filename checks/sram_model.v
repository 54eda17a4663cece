// SRAM model for the check simulations

// Same ports as the kit's fakeram_256x64. A write replaces the word, and a
// read returns it on the next rising edge. Without the chip enable the read
// data goes unknown, as in the kit's model, so that a stray read shows.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
