// Lane partition

module avg_lane
  import avg_pkg::*;
(
  input  logic                   rx_fclk,
  input  logic [SAMPLE_BITS-1:0] rx_data,
  input  logic                   rx_frame,
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   cfg_sel,
  input  logic                   cfg_write,
  input  logic [3:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic [31:0]            cfg_rdata,
  output logic [LANE_BITS-1:0]   lane_i,
  output logic [LANE_BITS-1:0]   lane_q,
  output logic                   lane_frame,
  output logic                   lane_valid,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   scan_out
);

  // Tie off the chain, which the flow stitches after synthesis
  assign scan_out = 1'b0;

  // Converter clock and reset
  logic rx_clk;
  logic rx_rst_n;

  avg_clock_mux u_rx_clock_mux (
    .clk0(rx_fclk),
    .clk1(core_clk),
    .select(scan_mode),
    .clk(rx_clk)
  );

  avg_reset_sync u_rx_reset_sync (
    .clk(rx_clk),
    .arst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_n(rx_rst_n)
  );

  // Capture at the pins
  logic [SAMPLE_BITS-1:0] captured_data;
  logic                   captured_frame;

  avg_lane_capture u_capture (
    .clk(rx_clk),
    .rx_data(rx_data),
    .rx_frame(rx_frame),
    .data(captured_data),
    .frame(captured_frame)
  );

  // Cross to core_clk
  logic                   fifo_valid;
  logic [SAMPLE_BITS:0]   fifo_data;
  logic                   underflow;
  logic                   overflow;
  logic                   running;

  avg_lane_fifo #(
    .WIDTH(SAMPLE_BITS + 1)
  ) u_fifo (
    .write_clk(rx_clk),
    .write_rst_n(rx_rst_n),
    .write_data({captured_frame, captured_data}),
    .read_clk(core_clk),
    .read_rst_n(rst_n),
    .read_valid(fifo_valid),
    .read_data(fifo_data),
    .underflow(underflow),
    .overflow(overflow),
    .running(running)
  );

  // Registers
  logic [PHASE_BITS-1:0]               step;
  logic [PHASE_BITS-1:0]               offset;
  logic [LANE_TAPS-1:0][COEF_BITS-1:0] coefficients;
  logic                                armed;
  logic                                reload;

  avg_lane_regs u_regs (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_sel(cfg_sel),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .step(step),
    .offset(offset),
    .coefficients(coefficients),
    .armed(armed),
    .reload(reload),
    .underflow(underflow),
    .overflow(overflow),
    .running(running)
  );

  // Oscillator
  logic                   nco_valid;
  logic                   nco_frame;
  logic [SAMPLE_BITS-1:0] nco_sample;
  logic [15:0]            sine;
  logic [15:0]            cosine;

  avg_nco u_nco (
    .clk(core_clk),
    .rst_n(rst_n),
    .step(step),
    .offset(offset),
    .armed(armed),
    .reload(reload),
    .in_valid(fifo_valid),
    .in_frame(fifo_data[SAMPLE_BITS]),
    .in_sample(fifo_data[SAMPLE_BITS-1:0]),
    .out_valid(nco_valid),
    .out_frame(nco_frame),
    .out_sample(nco_sample),
    .sine(sine),
    .cosine(cosine)
  );

  // Mixer
  logic                mixed_valid;
  logic                mixed_frame;
  logic [MIX_BITS-1:0] mixed_i;
  logic [MIX_BITS-1:0] mixed_q;

  avg_mixer u_mixer (
    .clk(core_clk),
    .rst_n(rst_n),
    .in_valid(nco_valid),
    .in_frame(nco_frame),
    .in_sample(nco_sample),
    .sine(sine),
    .cosine(cosine),
    .out_valid(mixed_valid),
    .out_frame(mixed_frame),
    .out_i(mixed_i),
    .out_q(mixed_q)
  );

  // Filter branches
  logic                 filtered_valid;
  logic                 filtered_frame;
  logic [LANE_BITS-1:0] filtered_i;
  logic [LANE_BITS-1:0] filtered_q;

  avg_fir u_fir_i (
    .clk(core_clk),
    .rst_n(rst_n),
    .coefficients(coefficients),
    .in_valid(mixed_valid),
    .in_frame(mixed_frame),
    .in_sample(mixed_i),
    .out_valid(filtered_valid),
    .out_frame(filtered_frame),
    .out_word(filtered_i)
  );

  avg_fir u_fir_q (
    .clk(core_clk),
    .rst_n(rst_n),
    .coefficients(coefficients),
    .in_valid(mixed_valid),
    .in_frame(mixed_frame),
    .in_sample(mixed_q),
    .out_valid(),
    .out_frame(),
    .out_word(filtered_q)
  );

  // Output registers at the north pins
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_i <= '0;
      lane_q <= '0;
      lane_valid <= 1'b0;
      lane_frame <= 1'b0;
    end else begin
      lane_i <= filtered_i;
      lane_q <= filtered_q;
      lane_valid <= filtered_valid;
      lane_frame <= filtered_frame;
    end
  end

endmodule
