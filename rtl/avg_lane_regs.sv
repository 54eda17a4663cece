// Lane registers

module avg_lane_regs
  import avg_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                cfg_sel,
  input  logic                                cfg_write,
  input  logic [3:0]                          cfg_addr,
  input  logic [31:0]                         cfg_wdata,
  output logic [31:0]                         cfg_rdata,
  output logic [PHASE_BITS-1:0]               step,
  output logic [PHASE_BITS-1:0]               offset,
  output logic [LANE_TAPS-1:0][COEF_BITS-1:0] coefficients,
  output logic                                armed,
  input  logic                                reload,
  input  logic                                underflow,
  input  logic                                overflow,
  input  logic                                running
);

  localparam logic [3:0] STEP_ADDR = 4'd0;
  localparam logic [3:0] OFFSET_ADDR = 4'd1;
  localparam logic [3:0] CONTROL_ADDR = 4'd2;
  localparam logic [3:0] STATUS_ADDR = 4'd3;
  localparam logic [3:0] COEF_ADDR = 4'd4;

  logic write;
  logic read;

  assign write = cfg_sel & cfg_write;
  assign read = cfg_sel & ~cfg_write;

  // Gate each configuration register, and open every gate during reset so that
  // the synchronous clear reaches the flops
  logic step_enable;
  logic step_clk;

  assign step_enable = ~rst_n | (write & (cfg_addr == STEP_ADDR));

  avg_clock_gate u_step_gate (
    .clk(clk),
    .enable(step_enable),
    .test_en(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= cfg_wdata;
    end
  end

  logic offset_enable;
  logic offset_clk;

  assign offset_enable = ~rst_n | (write & (cfg_addr == OFFSET_ADDR));

  avg_clock_gate u_offset_gate (
    .clk(clk),
    .enable(offset_enable),
    .test_en(scan_en),
    .gated_clk(offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    if (!rst_n) begin
      offset <= '0;
    end else begin
      offset <= cfg_wdata;
    end
  end

  for (genvar j = 0; j < LANE_TAPS; j++) begin : coefficient_registers
    logic coefficient_enable;
    logic coefficient_clk;

    assign coefficient_enable = ~rst_n | (write & (cfg_addr == COEF_ADDR + 4'(j)));

    avg_clock_gate u_coefficient_gate (
      .clk(clk),
      .enable(coefficient_enable),
      .test_en(scan_en),
      .gated_clk(coefficient_clk)
    );

    logic [COEF_BITS-1:0] coefficient;

    always_ff @(posedge coefficient_clk) begin
      if (!rst_n) begin
        coefficient <= '0;
      end else begin
        coefficient <= cfg_wdata[COEF_BITS-1:0];
      end
    end

    assign coefficients[j] = coefficient;
  end

  // Arm the reload on a write of 1, and clear it when the NCO reloads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (write && cfg_addr == CONTROL_ADDR && cfg_wdata[0]) begin
      armed <= 1'b1;
    end else if (reload) begin
      armed <= 1'b0;
    end
  end

  // Register read data
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    case (cfg_addr)
      STEP_ADDR: read_word = step;
      OFFSET_ADDR: read_word = offset;
      CONTROL_ADDR: read_word = {31'd0, armed};
      STATUS_ADDR: read_word = {29'd0, running, overflow, underflow};
      default: begin
        for (int j = 0; j < LANE_TAPS; j++) begin
          if (cfg_addr == COEF_ADDR + 4'(j)) begin
            read_word = {{(32 - COEF_BITS){1'b0}}, coefficients[j]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (read) begin
      cfg_rdata <= read_word;
    end
  end

endmodule
