// AHB-Lite subordinate

module avg_ahb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        request,
  output logic [11:2] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic        alive,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_START,
    WAIT_ACKNOWLEDGE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  state_t state_next;

  // core flags
  logic acknowledge_seen;
  logic alive_seen;

  avg_sync #(
    .WIDTH(2)
  ) u_sync (
    .clk(clk),
    .d({alive, acknowledge}),
    .q({alive_seen, acknowledge_seen})
  );

  // address phase
  logic ready;
  logic active;
  logic selected;
  logic size_fault;

  assign ready = state == IDLE || state == ERROR_SECOND;
  assign active = htrans == 2'b10 || htrans == 2'b11;
  assign selected = ready && hsel && hready && active;
  assign size_fault = hsize != 3'd2 || haddr[1:0] != 2'b00;

  // A new request waits until the previous handshake, possibly one left over
  // from before hresetn, has returned to zero
  logic start;
  logic finish;

  assign start = rst_n && state == WAIT_START && alive_seen && !request && !acknowledge_seen;
  assign finish = state == WAIT_ACKNOWLEDGE && acknowledge_seen;

  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_SECOND: begin
        if (selected && size_fault) begin
          state_next = ERROR_FIRST;
        end else if (selected) begin
          state_next = WAIT_START;
        end else begin
          state_next = IDLE;
        end
      end
      WAIT_START: begin
        if (!alive_seen) begin
          state_next = ERROR_FIRST;
        end else if (start) begin
          state_next = WAIT_ACKNOWLEDGE;
        end
      end
      WAIT_ACKNOWLEDGE: begin
        if (acknowledge_seen && response_error) begin
          state_next = ERROR_FIRST;
        end else if (acknowledge_seen) begin
          state_next = IDLE;
        end else if (!alive_seen) begin
          state_next = ERROR_FIRST;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      state <= state_next;
      hreadyout <= state_next == IDLE || state_next == ERROR_SECOND;
      hresp <= state_next == ERROR_FIRST || state_next == ERROR_SECOND;
    end
  end

  // transfer held for the data phase
  logic        transfer_clk;
  logic [11:2] transfer_address;
  logic        transfer_write;

  avg_clock_gate u_transfer_gate (
    .clk(clk),
    .enable(selected),
    .test_en(test_en),
    .gated_clk(transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_address <= haddr[11:2];
    transfer_write <= hwrite;
  end

  // Leave the request, address, data and write out of hresetn, so that a
  // request already passed to the core stays whole until it is acknowledged
  logic request_clk;

  avg_clock_gate u_request_gate (
    .clk(clk),
    .enable(start),
    .test_en(test_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= transfer_address;
    request_write <= transfer_write;
    request_wdata <= hwdata;
  end

  always_ff @(posedge clk) begin
    if (acknowledge_seen || !alive_seen) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end
  end

  // read data, taken from core flops that hold while the acknowledge is high
  logic read_enable;
  logic read_clk;

  assign read_enable = !rst_n || (finish && !request_write);

  avg_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_en(test_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else begin
      hrdata <= response_rdata;
    end
  end

endmodule
