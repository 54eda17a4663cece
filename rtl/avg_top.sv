// Taaffeite-AVG top level

module avg_top
  import avg_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,
  input  logic [LANES-1:0]                   rx_fclk,
  input  logic [LANES*SAMPLE_BITS-1:0]       rx_data,
  input  logic [LANES-1:0]                   rx_frame,
  input  logic                               pp_trigger,
  input  logic [1:0]                         pp_step,
  input  logic [1:0]                         pp_slot,
  output logic [SRAM_BITS-1:0]               dma_data,
  output logic                               dma_valid,
  output logic                               dma_last,
  output logic [1:0]                         dma_slot,
  input  logic                               dma_ready,
  input  logic                               hclk,
  input  logic                               hresetn,
  input  logic                               hsel,
  input  logic [11:0]                        haddr,
  input  logic [1:0]                         htrans,
  input  logic                               hwrite,
  input  logic [2:0]                         hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                         hburst,
  input  logic [3:0]                         hprot,
  input  logic                               hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                               hready,
  input  logic [31:0]                        hwdata,
  output logic [31:0]                        hrdata,
  output logic                               hreadyout,
  output logic                               hresp,
  input  logic                               scan_clk,
  input  logic                               scan_mode,
  input  logic                               scan_en,
  input  logic [LANES-1:0]                   scan_in,
  output logic [LANES-1:0]                   scan_out
);

  // clock roots
  logic core_clock;
  logic ahb_clock;

  avg_clock_mux u_core_clock_mux (
    .clk0(core_clk),
    .clk1(scan_clk),
    .select(scan_mode),
    .clk(core_clock)
  );

  avg_clock_mux u_hclk_mux (
    .clk0(hclk),
    .clk1(scan_clk),
    .select(scan_mode),
    .clk(ahb_clock)
  );

  // core reset release
  localparam int TAIL_BITS = $clog2(CORE_RESET_TAIL);

  logic                 core_sync_rst_n;
  logic [TAIL_BITS-1:0] tail_count;
  logic                 tail_done;
  logic                 core_release;
  logic                 core_reset;
  logic                 link_reset;
  logic [LANES-1:0]     lane_rst_n;
  logic [LANES-1:0]     lane_reset_n;

  avg_reset_sync u_core_reset_sync (
    .clk(core_clock),
    .arst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n(core_sync_rst_n)
  );

  assign tail_done = tail_count == TAIL_BITS'(CORE_RESET_TAIL - 1);
  assign core_release = core_sync_rst_n && tail_done;

  always_ff @(posedge core_clock) begin
    if (!core_sync_rst_n) begin
      tail_count <= '0;
    end else if (!tail_done) begin
      tail_count <= tail_count + 1'b1;
    end
  end

  // The core domain and the lanes leave reset at the same edge, 20 cycles
  // after core_rst_n is first sampled high. The AHB crossing leaves reset
  // with the synchronizer so that its alive flag crosses before the tail ends.
  // The synchronizer's output also asserts each reset directly, because the
  // registered copies alone would act one edge after core_rst_n is sampled low.
  logic core_reset_held;
  logic link_reset_held;

  always_ff @(posedge core_clock) begin
    core_reset_held <= !core_release;
    link_reset_held <= !core_sync_rst_n;
  end

  assign core_reset = core_reset_held || !core_sync_rst_n;
  assign link_reset = link_reset_held || !core_sync_rst_n;

  // lanes
  logic [LANES-1:0][LANE_BITS-1:0] lane_i;
  logic [LANES-1:0][LANE_BITS-1:0] lane_q;
  logic [LANES-1:0]                lane_frame;
  logic [LANES-1:0]                lane_valid;
  logic [LANES-1:0]                cfg_sel;
  logic                            cfg_write;
  logic [3:0]                      cfg_addr;
  logic [31:0]                     cfg_wdata;
  logic [LANES-1:0][31:0]          cfg_rdata;

  for (genvar k = 0; k < LANES; k++) begin : lane
    // Give each lane its own reset flop, placed beside the lane
    always_ff @(posedge core_clock) begin
      lane_rst_n[k] <= core_release;
    end

    assign lane_reset_n[k] = lane_rst_n[k] && core_sync_rst_n;

    avg_lane u_lane (
      .rx_fclk(rx_fclk[k]),
      .rx_data(rx_data[SAMPLE_BITS*k +: SAMPLE_BITS]),
      .rx_frame(rx_frame[k]),
      .core_clk(core_clock),
      .rst_n(lane_reset_n[k]),
      .cfg_sel(cfg_sel[k]),
      .cfg_write(cfg_write),
      .cfg_addr(cfg_addr),
      .cfg_wdata(cfg_wdata),
      .cfg_rdata(cfg_rdata[k]),
      .lane_i(lane_i[k]),
      .lane_q(lane_q[k]),
      .lane_frame(lane_frame[k]),
      .lane_valid(lane_valid[k]),
      .scan_mode(scan_mode),
      .scan_en(scan_en),
      .scan_in(scan_in[k]),
      .scan_out(scan_out[k])
    );
  end

  // alignment
  logic [LANES-1:0][LANE_BITS-1:0] word_i;
  logic [LANES-1:0][LANE_BITS-1:0] word_q;
  logic                            word_valid;
  logic                            stream_ready;
  logic                            align_retry;
  logic                            align_lost;
  logic                            aligned_frame;
  logic [LANES-1:0][1:0]           align_delay;

  avg_align u_align (
    .clk(core_clock),
    .rst(core_reset),
    .test_en(scan_en),
    .lane_i(lane_i),
    .lane_q(lane_q),
    .lane_frame(lane_frame),
    .lane_valid(lane_valid),
    .delay(align_delay),
    .word_i(word_i),
    .word_q(word_q),
    .word_valid(word_valid),
    .stream_ready(stream_ready),
    .retry(align_retry),
    .lost(align_lost),
    .frame(aligned_frame)
  );

  // lane sum
  logic                         point_valid;
  logic signed [POINT_BITS-1:0] point_i;
  logic signed [POINT_BITS-1:0] point_q;

  avg_sum u_sum (
    .clk(core_clock),
    .rst(core_reset),
    .word_i(word_i),
    .word_q(word_q),
    .word_valid(word_valid),
    .point_valid(point_valid),
    .point_i(point_i),
    .point_q(point_q)
  );

  // accumulation, records and readout
  logic [SLOTS-1:0][LENGTH_BITS-1:0] slot_length;
  logic [SLOTS-1:0][SHOTS_BITS-1:0]  slot_shots;
  logic [SLOTS-1:0][1:0]             slot_state;
  logic [SLOTS-1:0][SHOTS_BITS-1:0]  slot_count;
  logic                              trigger_accepted;
  logic                              trigger_rejected;
  logic                              stream_lost;

  avg_accum u_accum (
    .clk(core_clock),
    .rst(core_reset),
    .test_en(scan_en),
    .stream_ready(stream_ready),
    .point_valid(point_valid),
    .point_i(point_i),
    .point_q(point_q),
    .pp_trigger(pp_trigger),
    .pp_step(pp_step),
    .pp_slot(pp_slot),
    .dma_data(dma_data),
    .dma_valid(dma_valid),
    .dma_last(dma_last),
    .dma_slot(dma_slot),
    .dma_ready(dma_ready),
    .slot_length(slot_length),
    .slot_shots(slot_shots),
    .slot_state(slot_state),
    .slot_count(slot_count),
    .trigger_accepted(trigger_accepted),
    .trigger_rejected(trigger_rejected),
    .stream_lost(stream_lost)
  );

  // AHB-Lite side of the register crossing
  logic        request;
  logic [11:2] request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        alive;
  logic [31:0] response_rdata;
  logic        response_error;

  avg_ahb u_ahb (
    .clk(ahb_clock),
    .rst_n(hresetn),
    .test_en(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .alive(alive),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

  // registers
  avg_regs u_regs (
    .clk(core_clock),
    .rst(core_reset),
    .link_rst(link_reset),
    .test_en(scan_en),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .alive(alive),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .stream_ready(stream_ready),
    .align_retry(align_retry),
    .align_lost(align_lost),
    .aligned_frame(aligned_frame),
    .align_delay(align_delay),
    .slot_length(slot_length),
    .slot_shots(slot_shots),
    .slot_state(slot_state),
    .slot_count(slot_count),
    .trigger_accepted(trigger_accepted),
    .trigger_rejected(trigger_rejected),
    .stream_lost(stream_lost),
    .cfg_sel(cfg_sel),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata)
  );

endmodule
