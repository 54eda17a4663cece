// Configuration registers

module avg_regs
  import avg_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              link_rst,
  input  logic                              test_en,

  // crossing from the AHB side
  input  logic                              request,
  input  logic [11:2]                       request_address,
  input  logic                              request_write,
  input  logic [31:0]                       request_wdata,
  output logic                              acknowledge,
  output logic                              alive,
  output logic [31:0]                       response_rdata,
  output logic                              response_error,

  // alignment
  input  logic                              stream_ready,
  input  logic                              align_retry,
  input  logic                              align_lost,
  input  logic                              aligned_frame,
  output logic [LANES-1:0][1:0]             align_delay,

  // accumulator
  output logic [SLOTS-1:0][LENGTH_BITS-1:0] slot_length,
  output logic [SLOTS-1:0][SHOTS_BITS-1:0]  slot_shots,
  input  logic [SLOTS-1:0][1:0]             slot_state,
  input  logic [SLOTS-1:0][SHOTS_BITS-1:0]  slot_count,
  input  logic                              trigger_accepted,
  input  logic                              trigger_rejected,
  input  logic                              stream_lost,

  // lane register ports
  output logic [LANES-1:0]                  cfg_sel,
  output logic                              cfg_write,
  output logic [3:0]                        cfg_addr,
  output logic [31:0]                       cfg_wdata,
  input  logic [LANES-1:0][31:0]            cfg_rdata
);

  localparam logic [31:0] DESIGN_ID = 32'h4156_4731;
  localparam logic [3:0] LANE_CONTROL = 4'd2;
  localparam logic [3:0] LANE_STATUS = 4'd3;
  localparam logic [3:0] LANE_LAST = 4'(4 + LANE_TAPS - 1);

  // Lane read data is taken three cycles after cfg_sel leaves this block,
  // one more than the lane needs
  localparam logic [1:0] LANE_WAIT_LAST = 2'd2;

  typedef enum logic [2:0] {
    DRAIN,
    IDLE,
    DECODE,
    EXECUTE,
    LANE_WAIT,
    RESPOND
  } state_t;

  state_t state;
  state_t state_next;

  logic request_seen;

  avg_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  // capture the transfer
  logic        capture;
  logic        capture_clk;
  logic [11:2] address;
  logic        write;
  logic [31:0] wdata;

  assign capture = state == IDLE && request_seen;

  avg_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture),
    .test_en(test_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    address <= request_address;
    write <= request_write;
    wdata <= request_wdata;
  end

  // decode
  logic                   core_space;
  logic                   slot_space;
  logic                   lane_space;
  logic [3:0]             core_index;
  logic [1:0]             slot;
  logic [1:0]             slot_field;
  logic [2:0]             lane_index;
  logic [3:0]             lane_register;
  logic                   hit_id;
  logic                   hit_control;
  logic                   hit_status;
  logic                   hit_delay;
  logic                   hit_accepted;
  logic                   hit_rejected;
  logic                   hit_retries;
  logic                   hit_length;
  logic                   hit_shots;
  logic                   hit_state;
  logic                   hit_lane;
  logic                   mapped;
  logic                   read_only;
  logic                   length_valid;
  logic                   shots_valid;
  logic                   fault;
  logic [LENGTH_BITS-1:0] length_value;
  logic [SHOTS_BITS-1:0]  shots_value;

  assign core_space = address[11:6] == 6'd0;
  assign slot_space = address[11:6] == 6'd1;
  assign lane_space = address[11:9] == 3'b010;
  assign core_index = address[5:2];
  assign slot = address[5:4];
  assign slot_field = address[3:2];
  assign lane_index = address[8:6];
  assign lane_register = address[5:2];

  assign hit_id = core_space && core_index == 4'd0;
  assign hit_control = core_space && core_index == 4'd1;
  assign hit_status = core_space && core_index == 4'd2;
  assign hit_delay = core_space && core_index == 4'd3;
  assign hit_accepted = core_space && core_index == 4'd4;
  assign hit_rejected = core_space && core_index == 4'd5;
  assign hit_retries = core_space && core_index == 4'd6;
  assign hit_length = slot_space && slot_field == 2'd0;
  assign hit_shots = slot_space && slot_field == 2'd1;
  assign hit_state = slot_space && slot_field == 2'd2;
  assign hit_lane = lane_space && lane_register <= LANE_LAST;

  assign mapped = hit_id || hit_control || hit_status || hit_delay || hit_accepted || hit_rejected || hit_retries || hit_length || hit_shots || hit_state || hit_lane;
  assign read_only = hit_id || hit_status || hit_accepted || hit_rejected || hit_retries || hit_state || (hit_lane && lane_register == LANE_STATUS);

  assign length_value = wdata[LENGTH_BITS-1:0];
  assign shots_value = wdata[SHOTS_BITS-1:0];
  assign length_valid = wdata >= 32'(MIN_POINTS) && wdata <= 32'(MAX_POINTS);
  assign shots_valid = wdata != '0 && wdata[31:SHOTS_BITS] == '0;

  // A transfer that reaches this side while the core domain is still in reset
  // is refused here, since the crossing itself leaves reset before the tail ends
  assign fault = rst || !mapped || (write && read_only) || (write && hit_length && !length_valid) || (write && hit_shots && !shots_valid);

  // register the decode
  logic       decoded_fault;
  logic       decoded_lane;
  logic       decoded_control;
  logic       decoded_delay;
  logic       decoded_length;
  logic       decoded_shots;
  logic [1:0] decoded_slot;

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      decoded_fault <= fault;
      decoded_lane <= hit_lane && !fault;
      decoded_control <= write && hit_control && !fault;
      decoded_delay <= write && hit_delay && !fault;
      decoded_length <= write && hit_length && !fault;
      decoded_shots <= write && hit_shots && !fault;
      decoded_slot <= slot;
    end
  end

  // execute
  logic execute;
  logic slot_busy;
  logic refused;
  logic arm_fire;
  logic lane_issue;
  logic sync_pending;

  assign execute = state == EXECUTE;
  assign slot_busy = slot_state[decoded_slot] != SLOT_EMPTY;
  assign refused = (decoded_length || decoded_shots) && slot_busy;
  assign arm_fire = sync_pending && aligned_frame;
  assign lane_issue = execute && decoded_lane && !arm_fire;

  // crossing state
  logic [1:0] lane_wait;

  always_comb begin
    state_next = state;
    case (state)
      DRAIN: begin
        if (!request_seen) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (request_seen) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        state_next = EXECUTE;
      end
      EXECUTE: begin
        if (lane_issue) begin
          state_next = LANE_WAIT;
        end else if (!decoded_lane) begin
          state_next = RESPOND;
        end
      end
      LANE_WAIT: begin
        if (lane_wait == LANE_WAIT_LAST) begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        if (!request_seen) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = DRAIN;
      end
    endcase
  end

  // Come out of reset draining, and raise alive only once the request is low,
  // so that a request from before the reset is never served
  always_ff @(posedge clk) begin
    if (link_rst) begin
      state <= DRAIN;
      acknowledge <= 1'b0;
      alive <= 1'b0;
      lane_wait <= '0;
    end else begin
      state <= state_next;
      acknowledge <= state_next == RESPOND;
      alive <= state_next != DRAIN;
      if (state == LANE_WAIT) begin
        lane_wait <= lane_wait + 1'b1;
      end else begin
        lane_wait <= '0;
      end
    end
  end

  // Keep the response out of reset, so that it holds for the AHB side even
  // when a reset clears the acknowledge
  logic        lane_read_done;
  logic        response_enable;
  logic        response_clk;
  logic [31:0] read_value;

  assign lane_read_done = state == LANE_WAIT && lane_wait == LANE_WAIT_LAST && !write;
  assign response_enable = state == DECODE || lane_read_done;

  avg_clock_gate u_response_gate (
    .clk(clk),
    .enable(response_enable),
    .test_en(test_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (lane_read_done) begin
      response_rdata <= cfg_rdata[lane_index];
    end else begin
      response_rdata <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (execute && !decoded_lane) begin
      response_error <= decoded_fault || refused;
    end else if (state == LANE_WAIT) begin
      response_error <= 1'b0;
    end
  end

  // read selection
  logic align_lost_sticky;
  logic stream_lost_sticky;
  logic [31:0] accepted_count;
  logic [31:0] rejected_count;
  logic [31:0] retry_count;
  logic [31:0] status_value;

  assign status_value = {8'd0, slot_state, 13'd0, stream_lost_sticky, align_lost_sticky, stream_ready};

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value |= DESIGN_ID;
    end
    if (hit_control) begin
      read_value |= 32'(sync_pending);
    end
    if (hit_status) begin
      read_value |= status_value;
    end
    if (hit_delay) begin
      read_value |= 32'(align_delay);
    end
    if (hit_accepted) begin
      read_value |= accepted_count;
    end
    if (hit_rejected) begin
      read_value |= rejected_count;
    end
    if (hit_retries) begin
      read_value |= retry_count;
    end
    if (hit_length) begin
      read_value |= 32'(slot_length[slot]);
    end
    if (hit_shots) begin
      read_value |= 32'(slot_shots[slot]);
    end
    if (hit_state) begin
      read_value |= {slot_count[slot], 14'd0, slot_state[slot]};
    end
  end

  // NCO reload request, cleared when the lanes are armed
  always_ff @(posedge clk) begin
    if (rst) begin
      sync_pending <= 1'b0;
    end else if (execute && decoded_control && wdata[0]) begin
      sync_pending <= 1'b1;
    end else if (arm_fire) begin
      sync_pending <= 1'b0;
    end
  end

  // alignment delays
  logic delay_enable;
  logic delay_clk;

  assign delay_enable = rst || (execute && decoded_delay);

  avg_clock_gate u_delay_gate (
    .clk(clk),
    .enable(delay_enable),
    .test_en(test_en),
    .gated_clk(delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    if (rst) begin
      align_delay <= '0;
    end else begin
      align_delay <= wdata[2*LANES-1:0];
    end
  end

  // Slot registers take a write only in the cycle in which the slot is seen
  // empty, so that a trigger accepted in that cycle latches the old value
  for (genvar s = 0; s < SLOTS; s++) begin : slot_registers
    logic length_enable;
    logic shots_enable;
    logic length_clk;
    logic shots_clk;

    assign length_enable = rst || (execute && decoded_length && decoded_slot == 2'(s) && !slot_busy);
    assign shots_enable = rst || (execute && decoded_shots && decoded_slot == 2'(s) && !slot_busy);

    avg_clock_gate u_length_gate (
      .clk(clk),
      .enable(length_enable),
      .test_en(test_en),
      .gated_clk(length_clk)
    );

    avg_clock_gate u_shots_gate (
      .clk(clk),
      .enable(shots_enable),
      .test_en(test_en),
      .gated_clk(shots_clk)
    );

    logic [LENGTH_BITS-1:0] length;
    logic [SHOTS_BITS-1:0]  shots;

    always_ff @(posedge length_clk) begin
      if (rst) begin
        length <= LENGTH_BITS'(16);
      end else begin
        length <= length_value;
      end
    end

    always_ff @(posedge shots_clk) begin
      if (rst) begin
        shots <= SHOTS_BITS'(1);
      end else begin
        shots <= shots_value;
      end
    end

    assign slot_length[s] = length;
    assign slot_shots[s] = shots;
  end

  // event counters
  logic accepted_clk;
  logic rejected_clk;
  logic retry_clk;

  avg_clock_gate u_accepted_gate (
    .clk(clk),
    .enable(rst || trigger_accepted),
    .test_en(test_en),
    .gated_clk(accepted_clk)
  );

  avg_clock_gate u_rejected_gate (
    .clk(clk),
    .enable(rst || trigger_rejected),
    .test_en(test_en),
    .gated_clk(rejected_clk)
  );

  avg_clock_gate u_retry_gate (
    .clk(clk),
    .enable(rst || align_retry),
    .test_en(test_en),
    .gated_clk(retry_clk)
  );

  always_ff @(posedge accepted_clk) begin
    if (rst) begin
      accepted_count <= '0;
    end else begin
      accepted_count <= accepted_count + 1'b1;
    end
  end

  always_ff @(posedge rejected_clk) begin
    if (rst) begin
      rejected_count <= '0;
    end else begin
      rejected_count <= rejected_count + 1'b1;
    end
  end

  always_ff @(posedge retry_clk) begin
    if (rst) begin
      retry_count <= '0;
    end else begin
      retry_count <= retry_count + 1'b1;
    end
  end

  // sticky status
  always_ff @(posedge clk) begin
    if (rst) begin
      align_lost_sticky <= 1'b0;
      stream_lost_sticky <= 1'b0;
    end else begin
      align_lost_sticky <= align_lost_sticky || align_lost;
      stream_lost_sticky <= stream_lost_sticky || stream_lost;
    end
  end

  // lane register port, also used to arm all eight lanes at once
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_sel <= '0;
    end else if (arm_fire) begin
      cfg_sel <= '1;
    end else if (lane_issue) begin
      cfg_sel <= LANES'(1) << lane_index;
    end else begin
      cfg_sel <= '0;
    end
  end

  logic port_clk;

  avg_clock_gate u_port_gate (
    .clk(clk),
    .enable(arm_fire || lane_issue),
    .test_en(test_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (arm_fire) begin
      cfg_write <= 1'b1;
      cfg_addr <= LANE_CONTROL;
      cfg_wdata <= 32'd1;
    end else begin
      cfg_write <= write;
      cfg_addr <= lane_register;
      cfg_wdata <= wdata;
    end
  end

endmodule
