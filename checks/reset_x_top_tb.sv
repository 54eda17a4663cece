// Top control outputs after reset

`timescale 1ns/1ps
module reset_x_top_tb;

  reg         core_clk = 1'b0;
  reg         core_rst_n = 1'b0;
  reg  [7:0]  rx_fclk = 8'd0;
  reg  [95:0] rx_data = 96'd0;
  reg  [7:0]  rx_frame = 8'd0;
  reg         pp_trigger = 1'b0;
  reg  [1:0]  pp_step = 2'd0;
  reg  [1:0]  pp_slot = 2'd0;
  wire [63:0] dma_data;
  wire        dma_valid;
  wire        dma_last;
  wire [1:0]  dma_slot;
  reg         dma_ready = 1'b1;
  reg         hclk = 1'b0;
  reg         hresetn = 1'b0;
  reg         hsel = 1'b0;
  reg  [11:0] haddr = 12'd0;
  reg  [1:0]  htrans = 2'd0;
  reg         hwrite = 1'b0;
  reg  [2:0]  hsize = 3'd2;
  reg  [2:0]  hburst = 3'd0;
  reg  [3:0]  hprot = 4'd3;
  reg         hmastlock = 1'b0;
  reg         hready = 1'b1;
  reg  [31:0] hwdata = 32'd0;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  reg         scan_clk = 1'b0;
  reg         scan_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg  [7:0]  scan_in = 8'd0;
  wire [7:0]  scan_out;

  avg_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_fclk(rx_fclk),
    .rx_data(rx_data),
    .rx_frame(rx_frame),
    .pp_trigger(pp_trigger),
    .pp_step(pp_step),
    .pp_slot(pp_slot),
    .dma_data(dma_data),
    .dma_valid(dma_valid),
    .dma_last(dma_last),
    .dma_slot(dma_slot),
    .dma_ready(dma_ready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hready(hready),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run the core and converter clocks at 888.9 ps, each converter clock at
  // its own phase, and hclk at 2.5 ns
  always #0.4445 core_clk = ~core_clk;
  always #1.25 hclk = ~hclk;
  for (genvar lane = 0; lane < 8; lane++) begin : converter
    integer sample = 0;
    initial begin
      #(0.05 + 0.11 * lane);
      forever #0.4445 rx_fclk[lane] = ~rx_fclk[lane];
    end
    always @(negedge rx_fclk[lane]) begin
      sample <= sample + 1;
      rx_data[12 * lane +: 12] <= sample * 37 + lane;
      rx_frame[lane] <= (sample % 64) == 0;
    end
  end

  // Count unknown samples of each control output in its own clock domain
  integer core_checking = 0;
  integer core_samples = 0;
  integer unknown_dma_valid = 0;
  integer unknown_dma_last = 0;
  integer unknown_dma_slot = 0;
  always @(negedge core_clk) begin
    if (core_checking) begin
      core_samples = core_samples + 1;
      if (^dma_valid === 1'bx)
        unknown_dma_valid = unknown_dma_valid + 1;
      if (^dma_last === 1'bx)
        unknown_dma_last = unknown_dma_last + 1;
      if (^dma_slot === 1'bx)
        unknown_dma_slot = unknown_dma_slot + 1;
    end
  end

  integer ahb_checking = 0;
  integer ahb_samples = 0;
  integer unknown_hreadyout = 0;
  integer unknown_hresp = 0;
  always @(negedge hclk) begin
    if (ahb_checking) begin
      ahb_samples = ahb_samples + 1;
      if (^hreadyout === 1'bx)
        unknown_hreadyout = unknown_hreadyout + 1;
      if (^hresp === 1'bx)
        unknown_hresp = unknown_hresp + 1;
    end
  end

  task report(input [8*16-1:0] name, input integer unknown, input integer samples);
    if (unknown == 0 && samples > 0)
      $display("reset_x: pass %0s known in all %0d cycles after reset", name, samples);
    else
      $display("reset_x: FAIL %0s unknown in %0d of %0d cycles after reset", name, unknown, samples);
  endtask

  // Release hresetn just after an hclk edge, as AMBA requires, and check the
  // AHB outputs from the next edge
  initial begin
    repeat (4) @(posedge hclk);
    #0.1 hresetn = 1'b1;
    $display("reset_x: hresetn released at %0t ps", $time);
    @(posedge hclk);
    ahb_checking = 1;
  end

  // Release core_rst_n between core_clk edges, and check the DMA outputs
  // from the first edge that samples it high
  initial begin
    repeat (8) @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;
    $display("reset_x: core_rst_n released at %0t ps", $time);
    @(posedge core_clk);
    core_checking = 1;
    repeat (600) @(posedge core_clk);
    core_checking = 0;
    ahb_checking = 0;
    report("dma_valid", unknown_dma_valid, core_samples);
    report("dma_last", unknown_dma_last, core_samples);
    report("dma_slot", unknown_dma_slot, core_samples);
    report("hreadyout", unknown_hreadyout, ahb_samples);
    report("hresp", unknown_hresp, ahb_samples);
    $display("reset_x: simulation complete");
    $finish;
  end

endmodule
