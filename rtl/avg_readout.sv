// Record readout

module avg_readout
  import avg_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_en,
  input  logic                              record_done,
  input  logic [1:0]                        record_slot,
  input  logic [SLOTS-1:0][LENGTH_BITS-1:0] record_length,
  output logic                              read_start,
  output logic [1:0]                        start_slot,
  output logic                              read_finish,
  output logic [1:0]                        read_slot,
  input  logic                              point_valid,
  input  logic [2:0]                        point_bank,
  output logic [BANKS-1:0]                  request_valid,
  output logic [BANKS-1:0][INDEX_BITS-4:0]  request_row,
  output logic [BANKS-1:0][1:0]             request_slot,
  input  logic [BANKS-1:0][SRAM_BITS-1:0]   read_data,
  input  logic [BANKS-1:0]                  read_valid,
  output logic [SRAM_BITS-1:0]              dma_data,
  output logic                              dma_valid,
  output logic                              dma_last,
  output logic [1:0]                        dma_slot,
  input  logic                              dma_ready
);

  // A request reaches its read cycle 3 cycles after it is made and its
  // word can leave on dma_* 6 cycles after that. A credit is held from the
  // cycle after the request until the cycle after the transfer, so one
  // word a cycle needs 10 credits: the skid buffer and the DMA register.
  localparam int CREDITS = 10;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int FIFO_DEPTH = CREDITS - 1;
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);

  // collection tree
  localparam int SIDES = 2;
  localparam int SIDE_BANKS = BANKS / SIDES;
  localparam int PAIRS = BANKS / 2;

  // records in the order they became full
  logic [SLOTS-1:0][1:0]     order_slot;
  logic [1:0]                order_head;
  logic [1:0]                order_tail;
  logic [$clog2(SLOTS+1)-1:0] order_count;
  logic                      active;

  assign read_start = !active && (order_count != '0);
  assign start_slot = order_slot[order_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      if (record_done) begin
        order_tail <= order_tail + 1'b1;
      end
      if (read_start) begin
        order_head <= order_head + 1'b1;
      end
      order_count <= order_count + record_done - read_start;
    end
  end

  always_ff @(posedge clk) begin
    if (record_done) begin
      order_slot[order_tail] <= record_slot;
    end
  end

  // record being read
  logic [LENGTH_BITS-1:0] length;
  logic [LENGTH_BITS-1:0] next_index;
  logic [LENGTH_BITS-1:0] out_index;
  logic [CREDIT_BITS-1:0] outstanding;
  logic                   issue;
  logic                   load;
  logic                   transfer;

  assign transfer = dma_valid && dma_ready;
  assign read_finish = transfer && dma_last;

  always_ff @(posedge clk) begin
    if (rst || read_finish) begin
      active <= 1'b0;
    end else if (read_start) begin
      active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_slot <= start_slot;
      length <= record_length[start_slot];
      next_index <= '0;
      out_index <= '0;
    end else begin
      if (issue) begin
        next_index <= next_index + 1'b1;
      end
      if (load) begin
        out_index <= out_index + 1'b1;
      end
    end
  end

  // Banks busy when a request made now would issue: a point read then, or
  // a write due from a point read 4 or 5 cycles before.
  logic [5:1]      history_valid;
  logic [5:1][2:0] history_bank;
  logic [2:0]      bank;
  logic            bank_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[4:1], point_valid};
    end
  end

  always_ff @(posedge clk) begin
    history_bank <= {history_bank[4:1], point_bank};
  end

  assign bank = next_index[2:0];
  assign bank_busy = (point_valid && (point_bank == bank))
                  || (history_valid[4] && (history_bank[4] == bank))
                  || (history_valid[5] && (history_bank[5] == bank));

  // issue against free credits
  assign issue = active && (next_index != length) && (outstanding != CREDIT_BITS'(CREDITS)) && !bank_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + issue - transfer;
    end
  end

  // request registers, one set per side of the die
  for (genvar h = 0; h < SIDES; h++) begin : request_side
    logic [SIDE_BANKS-1:0] select;
    logic [INDEX_BITS-4:0] row;
    logic [1:0]            slot;
    logic                  requested;

    assign requested = issue && (int'(bank) / SIDE_BANKS == h);

    always_ff @(posedge clk) begin
      for (int j = 0; j < SIDE_BANKS; j++) begin
        if (rst) begin
          select[j] <= 1'b0;
        end else begin
          select[j] <= issue && (bank == 3'(h * SIDE_BANKS + j));
        end
      end
    end

    // Load row and slot only for a request to this side. This also keeps
    // synthesis from merging the two sides' registers into one.
    always_ff @(posedge clk) begin
      if (requested) begin
        row <= next_index[INDEX_BITS-1:3];
        slot <= read_slot;
      end
    end

    for (genvar j = 0; j < SIDE_BANKS; j++) begin : fanout
      assign request_valid[h * SIDE_BANKS + j] = select[j];
      assign request_row[h * SIDE_BANKS + j] = row;
      assign request_slot[h * SIDE_BANKS + j] = slot;
    end
  end

  // collection, first merge above each pair of banks
  logic [PAIRS-1:0]                pair_valid;
  logic [PAIRS-1:0][SRAM_BITS-1:0] pair_word;

  for (genvar p = 0; p < PAIRS; p++) begin : collect_pair
    logic                 any_valid;
    logic                 valid;
    logic                 pair_clk;
    logic [SRAM_BITS-1:0] word;

    assign any_valid = read_valid[2 * p] || read_valid[2 * p + 1];

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= any_valid;
      end
    end

    avg_clock_gate u_gate (
      .clk(clk),
      .enable(any_valid),
      .test_en(test_en),
      .gated_clk(pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      word <= read_valid[2 * p] ? read_data[2 * p] : read_data[2 * p + 1];
    end

    assign pair_valid[p] = valid;
    assign pair_word[p] = word;
  end

  // collection, second merge on each side
  logic [SIDES-1:0]                side_valid;
  logic [SIDES-1:0][SRAM_BITS-1:0] side_word;

  for (genvar h = 0; h < SIDES; h++) begin : collect_side
    logic                 any_valid;
    logic                 valid;
    logic                 side_clk;
    logic [SRAM_BITS-1:0] word;

    assign any_valid = pair_valid[2 * h] || pair_valid[2 * h + 1];

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= any_valid;
      end
    end

    avg_clock_gate u_gate (
      .clk(clk),
      .enable(any_valid),
      .test_en(test_en),
      .gated_clk(side_clk)
    );

    always_ff @(posedge side_clk) begin
      word <= pair_valid[2 * h] ? pair_word[2 * h] : pair_word[2 * h + 1];
    end

    assign side_valid[h] = valid;
    assign side_word[h] = word;
  end

  // skid buffer with one-hot pointers
  logic [FIFO_DEPTH-1:0][SRAM_BITS-1:0] fifo_data;
  logic [FIFO_DEPTH-1:0]                write_select;
  logic [FIFO_DEPTH-1:0]                read_select;
  logic [COUNT_BITS-1:0]                fifo_count;
  logic                                 fifo_write;
  logic [SRAM_BITS-1:0]                 write_word;
  logic [SRAM_BITS-1:0]                 head_word;

  assign fifo_write = side_valid[0] || side_valid[1];
  assign write_word = side_valid[0] ? side_word[0] : side_word[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= FIFO_DEPTH'(1);
      read_select <= FIFO_DEPTH'(1);
      fifo_count <= '0;
    end else begin
      if (fifo_write) begin
        write_select <= {write_select[FIFO_DEPTH-2:0], write_select[FIFO_DEPTH-1]};
      end
      if (load) begin
        read_select <= {read_select[FIFO_DEPTH-2:0], read_select[FIFO_DEPTH-1]};
      end
      fifo_count <= fifo_count + fifo_write - load;
    end
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : entry
    logic                 entry_clk;
    logic [SRAM_BITS-1:0] word;

    avg_clock_gate u_gate (
      .clk(clk),
      .enable(fifo_write && write_select[e]),
      .test_en(test_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_word;
    end

    assign fifo_data[e] = word;
  end

  always_comb begin
    head_word = '0;
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      head_word = head_word | (fifo_data[e] & {SRAM_BITS{read_select[e]}});
    end
  end

  // DMA port registers
  assign load = (fifo_count != '0) && (!dma_valid || dma_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      dma_valid <= 1'b0;
    end else if (load) begin
      dma_valid <= 1'b1;
    end else if (dma_ready) begin
      dma_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      dma_data <= head_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dma_last <= 1'b0;
      dma_slot <= '0;
    end else begin
      // The word is the record's last when the next index reaches the
      // length, modulo 2^LENGTH_BITS as the index counts. Comparing the
      // incremented index keeps the decrement of a registered last index
      // off the path from the slot selection.
      if (load) begin
        dma_last <= LENGTH_BITS'(out_index + 1'b1) == length;
      end
      if (read_start) begin
        dma_slot <= start_slot;
      end
    end
  end

endmodule
