// Shot scheduler

module avg_sched
  import avg_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              stream_ready,
  input  logic                              pp_trigger,
  input  logic [1:0]                        pp_step,
  input  logic [1:0]                        pp_slot,
  input  logic [SLOTS-1:0][LENGTH_BITS-1:0] slot_length,
  input  logic [SLOTS-1:0][SHOTS_BITS-1:0]  slot_shots,
  output logic [SLOTS-1:0][1:0]             slot_state,
  output logic [SLOTS-1:0][SHOTS_BITS-1:0]  slot_count,
  output logic [SLOTS-1:0][LENGTH_BITS-1:0] record_length,
  output logic                              trigger_accepted,
  output logic                              trigger_rejected,
  output logic                              point_valid,
  output logic [INDEX_BITS-1:0]             point_index,
  output logic [1:0]                        point_slot,
  output logic                              point_first,
  output logic [1:0]                        point_step,
  output logic                              record_done,
  output logic [1:0]                        record_slot,
  input  logic                              read_start,
  input  logic [1:0]                        start_slot,
  input  logic                              read_finish,
  input  logic [1:0]                        read_slot
);

  // Cycles from a record's last point here to its record_done. The point
  // reaches its bank's read issue 3 cycles later and its write is issued
  // at most 5 cycles after that.
  localparam int DONE_DELAY = 9;

  // pulse programmer port registers
  logic       trigger;
  logic       trigger_ready;
  logic [1:0] trigger_step;
  logic [1:0] trigger_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      trigger <= 1'b0;
    end else begin
      trigger <= pp_trigger;
    end
  end

  always_ff @(posedge clk) begin
    trigger_ready <= stream_ready;
    trigger_step <= pp_step;
    trigger_slot <= pp_slot;
  end

  // per-slot view of an accepted trigger
  logic [SLOTS-1:0][SHOTS_BITS-1:0] shots_per_record;
  logic [SLOTS-1:0]                 slot_open;
  logic [SLOTS-1:0]                 slot_new;
  logic [SLOTS-1:0]                 slot_closes;
  logic [SLOTS-1:0][SHOTS_BITS-1:0] next_count;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_new[s] = slot_state[s] == SLOT_EMPTY;
      slot_open[s] = slot_new[s] || (slot_state[s] == SLOT_ACCUMULATING);
      next_count[s] = slot_new[s] ? SHOTS_BITS'(1) : slot_count[s] + 1'b1;
      if (slot_new[s]) begin
        slot_closes[s] = slot_shots[s] == SHOTS_BITS'(1);
      end else begin
        slot_closes[s] = next_count[s] == shots_per_record[s];
      end
    end
  end

  // acceptance
  logic shot_last;
  logic accept;

  assign accept = trigger && trigger_ready && slot_open[trigger_slot] && (!point_valid || shot_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      trigger_accepted <= 1'b0;
      trigger_rejected <= 1'b0;
    end else begin
      trigger_accepted <= accept;
      trigger_rejected <= trigger && !accept;
    end
  end

  // slot states
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        slot_state[s] <= SLOT_EMPTY;
        slot_count[s] <= '0;
      end else if (accept && (trigger_slot == 2'(s))) begin
        slot_state[s] <= slot_closes[s] ? SLOT_FULL : SLOT_ACCUMULATING;
        slot_count[s] <= next_count[s];
      end else if (read_start && (start_slot == 2'(s))) begin
        slot_state[s] <= SLOT_READING;
      end else if (read_finish && (read_slot == 2'(s))) begin
        slot_state[s] <= SLOT_EMPTY;
        slot_count[s] <= '0;
      end
    end
  end

  // Latch length and shots at a record's first shot. A register write in
  // the same cycle lands after this, so the record keeps the old value.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (accept && (trigger_slot == 2'(s)) && slot_new[s]) begin
        record_length[s] <= slot_length[s];
        shots_per_record[s] <= slot_shots[s];
      end
    end
  end

  // running shot, one point per cycle
  // points_left counts the points still to come, the current one included,
  // so that a new shot loads the length itself and no decrement follows the
  // slot selection. With 2 left, the next point is the shot's last.
  logic [LENGTH_BITS-1:0] points_left;
  logic [LENGTH_BITS-1:0] shot_length;
  logic                   shot_closes;

  assign shot_length = slot_new[trigger_slot] ? slot_length[trigger_slot] : record_length[trigger_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      point_valid <= 1'b0;
    end else if (accept) begin
      point_valid <= 1'b1;
    end else if (shot_last) begin
      point_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      point_index <= '0;
      point_slot <= trigger_slot;
      point_first <= slot_new[trigger_slot];
      point_step <= trigger_step;
      shot_closes <= slot_closes[trigger_slot];
    end else if (point_valid) begin
      point_index <= point_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || accept) begin
      shot_last <= 1'b0;
    end else begin
      shot_last <= point_valid && !shot_last && (points_left == LENGTH_BITS'(2));
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      points_left <= shot_length;
    end else if (point_valid) begin
      points_left <= points_left - 1'b1;
    end
  end

  // record done once its last write has been issued
  logic [DONE_DELAY-1:0]      done_line;
  logic [DONE_DELAY-1:0][1:0] done_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_line <= '0;
    end else begin
      done_line <= {done_line[DONE_DELAY-2:0], point_valid && shot_last && shot_closes};
    end
  end

  always_ff @(posedge clk) begin
    done_slot <= {done_slot[DONE_DELAY-2:0], point_slot};
  end

  assign record_done = done_line[DONE_DELAY-1];
  assign record_slot = done_slot[DONE_DELAY-1];

endmodule
