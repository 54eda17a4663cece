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
  output logic                              request_valid,
  output logic [INDEX_BITS-1:0]             request_index,
  output logic [1:0]                        request_slot,
  input  logic [BANKS-1:0][SRAM_BITS-1:0]   read_data,
  input  logic [BANKS-1:0]                  read_valid,
  output logic [SRAM_BITS-1:0]              dma_data,
  output logic                              dma_valid,
  output logic                              dma_last,
  output logic [1:0]                        dma_slot,
  input  logic                              dma_ready
);

  localparam int FIFO_DEPTH = 8;
  localparam int FIFO_BITS = $clog2(FIFO_DEPTH);

  // A read is issued 3 cycles after its request is made here and its word
  // can leave on dma_* 5 cycles after that, so 9 credits keep one word a
  // cycle going: the skid FIFO and the output register.
  localparam int CREDITS = FIFO_DEPTH + 1;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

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
  logic [LENGTH_BITS-1:0] last_index;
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
      last_index <= record_length[start_slot] - 1'b1;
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
      request_valid <= 1'b0;
      outstanding <= '0;
    end else begin
      request_valid <= issue;
      outstanding <= outstanding + issue - transfer;
    end
  end

  always_ff @(posedge clk) begin
    request_index <= next_index[INDEX_BITS-1:0];
    request_slot <= read_slot;
  end

  // collection from the banks, four at a time
  localparam int GROUPS = BANKS / 4;

  logic [GROUPS-1:0]                group_valid;
  logic [GROUPS-1:0][SRAM_BITS-1:0] group_data;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic [SRAM_BITS-1:0] collected;
    logic                 any_valid;
    logic                 group_clk;

    always_comb begin
      collected = '0;
      for (int b = 4 * g; b < 4 * g + 4; b++) begin
        collected = collected | (read_data[b] & {SRAM_BITS{read_valid[b]}});
      end
    end

    assign any_valid = |read_valid[4*g +: 4];

    always_ff @(posedge clk) begin
      if (rst) begin
        group_valid[g] <= 1'b0;
      end else begin
        group_valid[g] <= any_valid;
      end
    end

    avg_clock_gate u_gate (
      .clk(clk),
      .enable(any_valid),
      .test_en(test_en),
      .gated_clk(group_clk)
    );

    logic [SRAM_BITS-1:0] held;

    always_ff @(posedge group_clk) begin
      held <= collected;
    end

    assign group_data[g] = held;
  end

  // skid FIFO
  logic [FIFO_DEPTH-1:0][SRAM_BITS-1:0] fifo_data;
  logic [FIFO_BITS-1:0]                 write_pointer;
  logic [FIFO_BITS-1:0]                 read_pointer;
  logic [FIFO_BITS:0]                   fifo_count;
  logic                                 fifo_write;
  logic [SRAM_BITS-1:0]                 write_word;

  assign fifo_write = |group_valid;

  always_comb begin
    write_word = group_data[0];
    for (int g = 1; g < GROUPS; g++) begin
      if (group_valid[g]) begin
        write_word = group_data[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (load) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + fifo_write - load;
    end
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : entry
    logic entry_clk;

    avg_clock_gate u_gate (
      .clk(clk),
      .enable(fifo_write && (write_pointer == FIFO_BITS'(e))),
      .test_en(test_en),
      .gated_clk(entry_clk)
    );

    logic [SRAM_BITS-1:0] word;

    always_ff @(posedge entry_clk) begin
      word <= write_word;
    end

    assign fifo_data[e] = word;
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
      dma_data <= fifo_data[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dma_last <= 1'b0;
      dma_slot <= '0;
    end else begin
      if (load) begin
        dma_last <= out_index == last_index;
      end
      if (read_start) begin
        dma_slot <= start_slot;
      end
    end
  end

endmodule
