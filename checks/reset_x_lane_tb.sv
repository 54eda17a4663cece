// Lane outputs after reset

`timescale 1ns/1ps
module reset_x_lane_tb;

  reg         rx_fclk = 1'b0;
  reg  [11:0] rx_data = 12'd0;
  reg         rx_frame = 1'b0;
  reg         core_clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         cfg_sel = 1'b0;
  reg         cfg_write = 1'b0;
  reg  [3:0]  cfg_addr = 4'd0;
  reg  [31:0] cfg_wdata = 32'd0;
  wire [31:0] cfg_rdata;
  wire [23:0] lane_i;
  wire [23:0] lane_q;
  wire        lane_frame;
  wire        lane_valid;
  reg         scan_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg         scan_in = 1'b0;
  wire        scan_out;

  avg_lane dut (
    .rx_fclk(rx_fclk),
    .rx_data(rx_data),
    .rx_frame(rx_frame),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .cfg_sel(cfg_sel),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .lane_i(lane_i),
    .lane_q(lane_q),
    .lane_frame(lane_frame),
    .lane_valid(lane_valid),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks at 888.9 ps, the converter clock 300 ps behind
  always #0.4445 core_clk = ~core_clk;
  initial begin
    #0.3;
    forever #0.4445 rx_fclk = ~rx_fclk;
  end

  // Send converter samples with a frame strobe every 64 samples
  integer sample = 0;
  always @(negedge rx_fclk) begin
    sample <= sample + 1;
    rx_data <= sample * 37;
    rx_frame <= (sample % 64) == 0;
  end

  // Count unknown samples of each control output
  integer checking = 0;
  integer samples = 0;
  integer unknown_valid = 0;
  integer unknown_frame = 0;
  always @(negedge core_clk) begin
    if (checking) begin
      samples = samples + 1;
      if (^lane_valid === 1'bx)
        unknown_valid = unknown_valid + 1;
      if (^lane_frame === 1'bx)
        unknown_frame = unknown_frame + 1;
    end
  end

  task report(input [8*16-1:0] name, input integer unknown);
    if (unknown == 0 && samples > 0)
      $display("reset_x: pass %0s known in all %0d cycles after reset", name, samples);
    else
      $display("reset_x: FAIL %0s unknown in %0d of %0d cycles after reset", name, unknown, samples);
  endtask

  // Hold the reset for 8 cycles, then check from the first edge after release
  initial begin
    repeat (8) @(posedge core_clk);
    #0.1 rst_n = 1'b1;
    $display("reset_x: rst_n released at %0t ps", $time);
    @(posedge core_clk);
    checking = 1;
    repeat (400) @(posedge core_clk);
    checking = 0;
    report("lane_valid", unknown_valid);
    report("lane_frame", unknown_frame);
    $display("reset_x: simulation complete");
    $finish;
  end

endmodule
