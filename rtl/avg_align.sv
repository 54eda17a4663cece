// Lane alignment

module avg_align
  import avg_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            test_en,
  input  logic [LANES-1:0][LANE_BITS-1:0] lane_i,
  input  logic [LANES-1:0][LANE_BITS-1:0] lane_q,
  input  logic [LANES-1:0]                lane_frame,
  input  logic [LANES-1:0]                lane_valid,
  input  logic [LANES-1:0][1:0]           delay,
  output logic [LANES-1:0][LANE_BITS-1:0] word_i,
  output logic [LANES-1:0][LANE_BITS-1:0] word_q,
  output logic                            word_valid,
  output logic                            stream_ready,
  output logic                            retry,
  output logic                            lost,
  output logic                            frame
);

  localparam int POINTER_BITS = $clog2(ALIGN_DEPTH);
  localparam int WORD_BITS = 2 * LANE_BITS;

  // The earliest queue is full ALIGN_DEPTH - 1 cycles after its frame word, so
  // an attempt that has not gathered every lane by then is abandoned
  localparam logic [POINTER_BITS-1:0] LAST_WAIT = POINTER_BITS'(ALIGN_DEPTH - 1);

  logic                    aligned;
  logic                    flush;
  logic                    popped;
  logic [POINTER_BITS-1:0] window;
  logic [LANES-1:0]        started_next;
  logic [LANES-1:0]        missing;
  logic [LANES-1:0]        head_frame;
  logic                    all_started;
  logic                    any_started;
  logic                    broken;
  logic                    mismatch;
  logic                    timeout;
  logic                    abandon;
  logic                    lose;
  logic                    take;

  for (genvar k = 0; k < LANES; k++) begin : lane
    logic                    started;
    logic                    hunting;
    logic                    arrive;
    logic                    write;
    logic [POINTER_BITS-1:0] write_slot;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [WORD_BITS:0]      stored [ALIGN_DEPTH];
    logic [WORD_BITS:0]      head;
    logic [WORD_BITS-1:0]    stage [ALIGN_MAX_DELAY+1];
    logic [WORD_BITS-1:0]    popped_word;
    logic                    popped_frame;

    // hunt for the frame word, also in the flush cycle
    assign hunting = flush || !started;
    assign arrive = lane_valid[k] && lane_frame[k] && hunting;
    assign started_next[k] = arrive || (started && !flush);
    assign missing[k] = started && !flush && !lane_valid[k];

    // queue write
    assign write = lane_valid[k] && started_next[k];
    assign write_slot = flush ? '0 : write_pointer;

    for (genvar j = 0; j < ALIGN_DEPTH; j++) begin : entry
      logic               entry_clk;
      logic [WORD_BITS:0] word;

      avg_clock_gate u_gate (
        .clk(clk),
        .enable(write && write_slot == POINTER_BITS'(j)),
        .test_en(test_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= {lane_frame[k], lane_q[k], lane_i[k]};
      end

      assign stored[j] = word;
    end

    assign head = stored[read_pointer];

    // queue pointers
    always_ff @(posedge clk) begin
      if (rst) begin
        started <= 1'b0;
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        started <= started_next[k];
        write_pointer <= write_slot + POINTER_BITS'(write);
        if (flush) begin
          read_pointer <= '0;
        end else if (aligned) begin
          read_pointer <= read_pointer + 1'b1;
        end
      end
    end

    // Enter the popped word at stage d of the delay line, so that stage 0 is a
    // register and the sum tree starts from flops. The stages fill with zeros
    // while the stream is down.
    assign popped_word = aligned ? head[WORD_BITS-1:0] : '0;

    always_ff @(posedge clk) begin
      for (int d = 0; d < ALIGN_MAX_DELAY; d++) begin
        if (delay[k] == 2'(d)) begin
          stage[d] <= popped_word;
        end else begin
          stage[d] <= stage[d+1];
        end
      end
      if (delay[k] == 2'(ALIGN_MAX_DELAY)) begin
        stage[ALIGN_MAX_DELAY] <= popped_word;
      end else begin
        stage[ALIGN_MAX_DELAY] <= '0;
      end
      popped_frame <= aligned && head[WORD_BITS];
    end

    assign head_frame[k] = popped_frame;
    assign word_i[k] = stage[0][LANE_BITS-1:0];
    assign word_q[k] = stage[0][WORD_BITS-1:LANE_BITS];
  end

  // gather, release and loss
  assign all_started = &started_next;
  assign any_started = |started_next;
  assign broken = |missing;
  assign mismatch = popped && head_frame != '0 && head_frame != '1;
  assign timeout = window == LAST_WAIT && !all_started;
  assign abandon = !aligned && (broken || timeout);
  assign lose = aligned && (broken || mismatch);
  assign take = !aligned && all_started && !broken;

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned <= 1'b0;
      flush <= 1'b0;
      popped <= 1'b0;
      window <= '0;
      retry <= 1'b0;
      lost <= 1'b0;
      frame <= 1'b0;
    end else begin
      aligned <= take || (aligned && !lose);
      flush <= abandon || lose;
      popped <= aligned;
      if (any_started && !all_started && !abandon) begin
        window <= window + 1'b1;
      end else begin
        window <= '0;
      end
      retry <= abandon;
      lost <= lose;
      frame <= popped && aligned && !mismatch && head_frame[0];
    end
  end

  // stream status
  assign word_valid = popped && aligned && !mismatch;
  assign stream_ready = aligned;

endmodule
