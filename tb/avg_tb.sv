// Averager top-level testbench

`timescale 1ns/1ps

module avg_tb;

  import avg_pkg::*;

  localparam int FRAME = 256;
  localparam int SCRIPT_WORDS = 131072;
  localparam int STREAM_WORDS = 20480;
  localparam int QUEUE = 256;
  localparam int BATCH = 64;
  localparam int MAX_ERRORS = 8;
  localparam logic [31:0] ID_VALUE = 32'h41564731;

  // script opcodes
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_POLL = 8'h03;
  localparam logic [7:0] OP_WAIT = 8'h04;
  localparam logic [7:0] OP_GROUP = 8'h05;
  localparam logic [7:0] OP_RECORD = 8'h06;
  localparam logic [7:0] OP_DRAIN = 8'h07;
  localparam logic [7:0] OP_READY = 8'h08;
  localparam logic [7:0] OP_CALIBRATE = 8'h09;
  localparam logic [7:0] OP_TABLE = 8'h0A;
  localparam logic [7:0] OP_PRINT = 8'h0B;
  localparam logic [7:0] OP_SECTION = 8'h0C;
  localparam logic [7:0] OP_CHECK_DMA = 8'h0D;
  localparam logic [7:0] OP_RACE = 8'h0E;
  localparam logic [7:0] OP_END = 8'h0F;
  localparam logic [7:0] OP_FRAME_PHASE = 8'h10;
  localparam logic [7:0] OP_SCAN_HOLD = 8'h11;
  localparam logic [7:0] OP_RELOAD = 8'h12;

  // record kinds
  localparam int RECORD_NORMAL = 0;
  localparam int RECORD_LOST = 1;
  localparam int RECORD_RACE = 2;

  // register addresses
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_ALIGN_DELAY = 12'h00C;
  localparam logic [11:0] ADDRESS_ACCEPTED = 12'h010;
  localparam logic [11:0] ADDRESS_REJECTED = 12'h014;

  // Ports
  logic        core_clk;
  logic        core_rst_n;
  logic [7:0]  rx_fclk;
  logic [95:0] rx_data;
  logic [7:0]  rx_frame;
  logic        pp_trigger;
  logic [1:0]  pp_step;
  logic [1:0]  pp_slot;
  logic [63:0] dma_data;
  logic        dma_valid;
  logic        dma_last;
  logic [1:0]  dma_slot;
  logic        dma_ready;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic        hmastlock;
  logic        hready;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_clk;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  avg_top dut (.*);

  // Run state
  string  test_name;
  real    period_ns;
  longint cycle;
  int     errors;
  bit     clocks_go;
  bit     judging;
  longint watchdog_cycles;

  logic [31:0] script_memory [SCRIPT_WORDS];
  logic [31:0] stream_memory [STREAM_WORDS];

  bit finished = 1'b0;

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("%s: done at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic string answer(input logic response);
    return response ? "ERROR" : "OKAY";
  endfunction

  task automatic fail(input string message);
    $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  // Clocks

  logic [7:0] rx_enable_request;
  int         rx_edge_budget [8];
  int         rx_wander_ps [8];
  real        rx_phase [8];
  longint     rx_count [8];
  longint     rx_extra_frame [8];
  int         stimulus_now;
  int         stimulus_next;
  longint     stimulus_switch;

  initial begin
    core_clk = 1'b0;
    hclk = 1'b0;
    scan_clk = 1'b0;
    wait (clocks_go);
    // Scale hclk with core_clk so that it keeps its 2.5 ns at the nominal period
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      forever #(period_ns * 2.5 / 0.8889 / 2.0) hclk = ~hclk;
    join_none
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  for (genvar k = 0; k < 8; k++) begin : converter
    logic        source;
    logic        enable;
    logic [11:0] sample;
    logic        frame;
    int          applied_ps;

    initial begin
      source = 1'b0;
      enable = 1'b0;
      sample = '0;
      frame = 1'b0;
      applied_ps = 0;
      wait (clocks_go);
      #(rx_phase[k] * period_ns);
      forever begin
        int trim;
        trim = rx_wander_ps[k] - applied_ps;
        applied_ps = rx_wander_ps[k];
        #(period_ns / 2.0 + trim / 1000.0);
        source = ~source;
      end
    end

    // Drive each sample half a period before its capture edge
    always @(negedge source) begin
      longint n;
      int     index;
      n = rx_count[k];
      index = n >= stimulus_switch ? stimulus_next : stimulus_now;
      enable <= rx_enable_request[k] && rx_edge_budget[k] != 0;
      sample = stream_memory[(index + 1) * 4096 + k * FRAME + int'(n % FRAME)][11:0];
      frame = n % FRAME == 0 || n == rx_extra_frame[k];
      rx_count[k] = n + 1;
    end

    // Count down a budget of edges, where one is set
    always @(posedge rx_fclk[k]) begin
      if (rx_edge_budget[k] > 0) begin
        rx_edge_budget[k]--;
      end
    end

    assign rx_fclk[k] = source & enable;
    assign rx_data[12 * k +: 12] = sample;
    assign rx_frame[k] = frame;
  end

  // Reset windows in which dma_valid must stay low

  longint quiet_from;
  longint quiet_until;
  longint release_edge;
  bit     reset_flush;

  task automatic core_reset_assert(input real fraction = 0.3);
    @(posedge core_clk);
    #(period_ns * fraction);
    core_rst_n = 1'b0;
    quiet_from = cycle + 2;
    quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    reset_flush = 1'b1;
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    release_edge = cycle;
    quiet_until = cycle + 20;
    calibrated = 1'b0;
    stream_free = 0;
  endtask

  // Pulse core_rst_n, releasing it at a chosen offset from the frame
  task automatic core_reset_pulse(input int low_cycles, input int release_phase, input real fraction = 0.3);
    core_reset_assert(fraction);
    repeat (low_cycles) @(posedge core_clk);
    while (int'(cycle % FRAME) != release_phase) @(posedge core_clk);
    core_reset_release();
    while (cycle <= release_edge + 24) @(posedge core_clk);
  endtask

  // The edge that first samples core_rst_n low may still move a word, and no
  // later edge may until the core domain has left reset.
  bit     reset_sampled;
  longint reset_sampled_edge;

  always @(posedge core_clk) begin
    if (judging) begin
      if (!core_rst_n && !reset_sampled) begin
        reset_sampled = 1'b1;
        reset_sampled_edge = cycle;
      end else if (core_rst_n && reset_sampled && cycle > quiet_until) begin
        reset_sampled = 1'b0;
      end
      if (reset_sampled && cycle > reset_sampled_edge && dma_valid && dma_ready) begin
        fail($sformatf("dma word transferred after the edge at cycle %0d sampled core_rst_n low", reset_sampled_edge));
      end
    end
  end

  task automatic power_on(input longint release_cycle);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    quiet_from = 2;
    quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    repeat (3) @(negedge hclk);
    judging = 1'b1;
    hresetn = 1'b1;
    while (cycle < release_cycle) @(posedge core_clk);
    core_reset_release();
    while (cycle <= release_edge + 24) @(posedge core_clk);
  endtask

  // Expected records, in readout order
  int     expect_kind [QUEUE];
  int     expect_first [QUEUE];
  int     expect_second [QUEUE];
  int     expect_head;
  int     expect_tail;
  int     records_done;
  longint record_done_cycle [4096];

  localparam int SINK_CHECK = 0;
  localparam int SINK_CAPTURE = 1;

  int          sink_mode;
  bit          record_open;
  int          record_kind;
  int          record_first;
  int          record_second;
  int          record_word;
  logic [1:0]  record_slot;
  bit          record_zero_tail;
  bit          record_viable [2];
  int          record_mismatches;
  int          race_outcome;
  logic [63:0] capture [1024];
  int          capture_length;
  logic [1:0]  capture_slot;
  bit          capture_done;

  function automatic logic [63:0] expected_word(input int base, input int index);
    return {script_memory[base + 3 + 2 * index], script_memory[base + 2 + 2 * index]};
  endfunction

  function automatic string word_text(input logic [63:0] word);
    return $sformatf("I %0d Q %0d", $signed(word[31:0]), $signed(word[63:32]));
  endfunction

  task automatic check_word(input logic [63:0] data, input logic last);
    int base;
    int length;
    logic [63:0] expected;
    base = record_first;
    length = script_memory[base + 1];
    if (record_word == 0 && record_slot != script_memory[base][1:0]) begin
      fail($sformatf("record %0d: dma_slot %0d, expected %0d", records_done, record_slot, script_memory[base][1:0]));
    end
    if (record_word >= length) begin
      fail($sformatf("record %0d: word %0d beyond its %0d words", records_done, record_word, length));
      return;
    end
    expected = expected_word(base, record_word);
    if (record_kind == RECORD_LOST) begin
      // After the stream is lost the shot goes on with zero points
      if (!record_zero_tail && data != expected && data == '0) begin
        record_zero_tail = 1'b1;
      end
      if (record_zero_tail) begin
        expected = '0;
      end
    end
    if (data != expected && record_mismatches < 3) begin
      record_mismatches++;
      fail($sformatf("record %0d slot %0d word %0d: expected %s, seen %s", records_done, record_slot,
                     record_word, word_text(expected), word_text(data)));
    end
    if (last != (record_word == length - 1)) begin
      fail($sformatf("record %0d word %0d: dma_last %0d, the record has %0d words", records_done,
                     record_word, last, length));
    end
  endtask

  task automatic check_race_word(input logic [63:0] data, input logic last);
    for (int alternative = 0; alternative < 2; alternative++) begin
      int base;
      int length;
      base = alternative == 0 ? record_first : record_second;
      length = script_memory[base + 1];
      if (record_word >= length || record_slot != script_memory[base][1:0]) begin
        record_viable[alternative] = 1'b0;
      end else if (data != expected_word(base, record_word) || last != (record_word == length - 1)) begin
        record_viable[alternative] = 1'b0;
      end
    end
    if (!record_viable[0] && !record_viable[1] && record_mismatches == 0) begin
      record_mismatches++;
      fail($sformatf("record %0d word %0d: %s matches neither the old nor the new length's record",
                     records_done, record_word, word_text(data)));
    end
  endtask

  task automatic take_word(input logic [63:0] data, input logic last, input logic [1:0] slot);
    if (!record_open) begin
      record_open = 1'b1;
      record_slot = slot;
      record_word = 0;
      record_zero_tail = 1'b0;
      record_mismatches = 0;
      record_viable[0] = 1'b1;
      record_viable[1] = 1'b1;
      record_kind = -1;
      if (sink_mode == SINK_CHECK) begin
        if (expect_head == expect_tail) begin
          fail($sformatf("dma word %s on slot %0d with no record due", word_text(data), slot));
        end else begin
          record_kind = expect_kind[expect_head % QUEUE];
          record_first = expect_first[expect_head % QUEUE];
          record_second = expect_second[expect_head % QUEUE];
          expect_head++;
        end
      end
    end else if (slot != record_slot) begin
      fail($sformatf("dma_slot changed from %0d to %0d within a record", record_slot, slot));
    end

    if (sink_mode == SINK_CAPTURE) begin
      if (record_word < 1024) begin
        capture[record_word] = data;
      end
    end else if (record_kind == RECORD_RACE) begin
      check_race_word(data, last);
    end else if (record_kind >= 0) begin
      check_word(data, last);
    end
    record_word++;

    if (last) begin
      record_open = 1'b0;
      record_done_cycle[records_done % 4096] = cycle;
      records_done++;
      if (sink_mode == SINK_CAPTURE) begin
        capture_length = record_word;
        capture_slot = record_slot;
        capture_done = 1'b1;
      end
      if (record_kind == RECORD_RACE) begin
        race_outcome = record_viable[0] ? 0 : record_viable[1] ? 1 : -1;
      end
      if (record_kind == RECORD_LOST && !record_zero_tail) begin
        fail($sformatf("record %0d ran through the loss of the stream without zero points", records_done - 1));
      end
    end
  endtask

  // Check the DMA outputs in every cycle
  bit          dma_held;
  logic [63:0] held_data;
  logic        held_last;
  logic [1:0]  held_slot;

  // Readout rate, over a record read with dma_ready high and no shot running
  longint trigger_seen;
  bit     rate_open;
  longint rate_first;
  longint rate_last;
  int     rate_words;

  int     rate_figure = -1;
  bit     idle_valid_seen;

  // Words held at the port after a long stall. The stall must cover ten
  // requests that wait out the accumulate stream's bank cycles, and their
  // nine-cycle trip to the port.
  localparam int CREDITS = 10;
  localparam int LONG_STALL = 64;

  int stall_cycles;
  int burst_stall;
  int burst_due;
  int bursts_seen;

  function automatic bit shots_quiet();
    return cycle > stream_free + 40 && cycle > trigger_seen + 40;
  endfunction

  task automatic measure_rate(input logic last);
    int length;
    int rate;
    if (sink_mode != SINK_CHECK || record_kind != RECORD_NORMAL) begin
      return;
    end
    length = script_memory[record_first + 1];
    if (length < 64) begin
      return;
    end
    if (!rate_open && shots_quiet() && dma_mode == DMA_HIGH) begin
      rate_open = 1'b1;
      rate_first = cycle;
      rate_words = 0;
    end
    if (rate_open) begin
      rate_words++;
      rate_last = cycle;
    end
    if (last && rate_open) begin
      rate_open = 1'b0;
      if (rate_words >= 64) begin
        rate = 1000 * rate_words / int'(rate_last - rate_first + 1);
        $display("%s: readout of slot %0d sent %0d words in %0d cycles with dma_ready high", test_name, record_slot,
                 rate_words, rate_last - rate_first + 1);
        if (rate_figure < 0 || rate < rate_figure) begin
          rate_figure = rate;
        end
      end
    end
  endtask

  // Words of the open or next record still to come, counting the one on the port
  function automatic int words_due();
    if (sink_mode != SINK_CHECK) begin
      return 0;
    end
    if (record_open) begin
      if (record_kind != RECORD_NORMAL && record_kind != RECORD_LOST) begin
        return 0;
      end
      return script_memory[record_first + 1] - record_word;
    end
    if (expect_head == expect_tail || expect_kind[expect_head % QUEUE] == RECORD_RACE) begin
      return 0;
    end
    return script_memory[expect_first[expect_head % QUEUE] + 1];
  endfunction

  always @(posedge core_clk) begin
    if (pp_trigger) begin
      trigger_seen = cycle;
    end
    if (reset_flush) begin
      reset_flush = 1'b0;
      dma_held = 1'b0;
      record_open = 1'b0;
      rate_open = 1'b0;
      stall_cycles = 0;
      burst_due = 0;
      expect_head = expect_tail;
    end
    if (judging) begin
      if (cycle >= quiet_from && cycle <= quiet_until && dma_valid) begin
        fail("dma_valid high while the core domain is in reset");
      end
      if (dma_held && core_rst_n) begin
        if (!dma_valid) begin
          fail("dma_valid fell before dma_ready took the word");
        end else if (dma_data != held_data || dma_last != held_last || dma_slot != held_slot) begin
          fail($sformatf("dma word changed while stalled: %s last %0d slot %0d became %s last %0d slot %0d",
                         word_text(held_data), held_last, held_slot, word_text(dma_data), dma_last, dma_slot));
        end
      end

      // Report a word offered with no record due once, not in every cycle
      if (dma_valid && core_rst_n && cycle > quiet_until && sink_mode == SINK_CHECK && !record_open &&
          expect_head == expect_tail) begin
        if (!idle_valid_seen) begin
          fail($sformatf("dma_valid high with no record due: %s last %0d slot %0d", word_text(dma_data), dma_last,
                         dma_slot));
        end
        idle_valid_seen = 1'b1;
      end else begin
        idle_valid_seen = 1'b0;
      end

      if (rate_open && (!dma_ready || !shots_quiet())) begin
        rate_open = 1'b0;
      end

      // After a long stall every credit holds a word, and each of the next ten ready cycles must move one
      if (dma_valid && !dma_ready && core_rst_n) begin
        stall_cycles++;
      end else begin
        if (stall_cycles >= LONG_STALL && dma_ready && core_rst_n && words_due() >= CREDITS) begin
          burst_due = CREDITS;
          burst_stall = stall_cycles;
        end
        stall_cycles = 0;
      end
      if (burst_due > 0 && dma_ready && core_rst_n) begin
        if (!dma_valid) begin
          fail($sformatf("dma_valid low in a ready cycle with %0d of the %0d words held in a stall still due",
                         burst_due, CREDITS));
          burst_due = 0;
        end else begin
          burst_due--;
          if (burst_due == 0) begin
            bursts_seen++;
            $display("%s: %0d words back to back after a stall of %0d cycles", test_name, CREDITS, burst_stall);
          end
        end
      end
      if (dma_valid && dma_ready && core_rst_n && !(cycle >= quiet_from && cycle <= quiet_until)) begin
        take_word(dma_data, dma_last, dma_slot);
        measure_rate(dma_last);
      end
      dma_held = dma_valid && !dma_ready && core_rst_n;
      held_data = dma_data;
      held_last = dma_last;
      held_slot = dma_slot;
    end
  end

  // DMA engine

  localparam int DMA_LOW = 0;
  localparam int DMA_HIGH = 1;
  localparam int DMA_RANDOM = 2;
  localparam int DMA_TOGGLE = 3;
  localparam int DMA_LAST_LOW = 4;
  localparam int DMA_BOUNDARY = 5;

  int          dma_mode;
  logic [15:0] dma_lfsr;
  int          ready_patterns [$];
  bit          last_waited;
  int          boundary_waited;
  int          boundary_stall;
  int          boundary_stalls;

  always @(negedge core_clk) begin
    bit boundary;
    dma_lfsr <= {dma_lfsr[14:0], dma_lfsr[15] ^ dma_lfsr[13] ^ dma_lfsr[12] ^ dma_lfsr[10]};
    case (dma_mode)
      DMA_LOW: dma_ready <= 1'b0;
      DMA_HIGH: dma_ready <= 1'b1;
      DMA_TOGGLE: dma_ready <= !dma_ready;

      // Hold off each last word for exactly one cycle
      DMA_LAST_LOW: begin
        if (dma_valid && dma_last && !last_waited) begin
          dma_ready <= 1'b0;
          last_waited = 1'b1;
        end else begin
          dma_ready <= 1'b1;
          last_waited = 1'b0;
        end
      end

      // Stall 1 to 12 cycles on the first word and the last three words of every record
      DMA_BOUNDARY: begin
        boundary = dma_valid && (dma_last || !record_open || (words_due() >= 1 && words_due() <= 3));
        if (boundary && boundary_waited < boundary_stall) begin
          dma_ready <= 1'b0;
          boundary_waited++;
        end else if (boundary) begin
          dma_ready <= 1'b1;
          boundary_waited = 0;
          boundary_stall = boundary_stall % 12 + 1;
          boundary_stalls++;
        end else begin
          dma_ready <= dma_lfsr[1:0] != 2'b00;
        end
      end
      default: dma_ready <= dma_lfsr[1:0] != 2'b00;
    endcase
  end

  // AHB-Lite manager

  logic [11:0] transfer_address [BATCH];
  logic        transfer_write [BATCH];
  logic [31:0] transfer_data [BATCH];
  logic [2:0]  transfer_size [BATCH];
  logic [1:0]  transfer_trans [BATCH];
  logic        transfer_deselect [BATCH];
  logic        transfer_stalled [BATCH];
  logic        transfer_response [BATCH];
  logic [31:0] transfer_read [BATCH];
  longint      transfer_start [BATCH];
  longint      transfer_end [BATCH];
  bit          hready_hold;

  assign hready = hready_hold ? 1'b0 : hreadyout;

  task automatic ahb_idle();
    hsel = 1'(($urandom) & 1);
    htrans = 2'b00;
    haddr = 12'($urandom);
    hwrite = 1'($urandom);
    hsize = 3'd2;
    hburst = 3'($urandom);
    hprot = 4'($urandom);
    hmastlock = 1'b0;
    hready_hold = 1'b0;
  endtask

  task automatic ahb_address(input int index);
    hsel = !transfer_deselect[index];
    htrans = transfer_trans[index];
    haddr = transfer_address[index];
    hwrite = transfer_write[index];
    hsize = transfer_size[index];
    hburst = 3'($urandom);
    hprot = 4'($urandom);
    hmastlock = 1'($urandom);
    hready_hold = transfer_stalled[index];
  endtask

  function automatic bit ahb_moves(input int index);
    return !transfer_deselect[index] && transfer_trans[index][1] && !transfer_stalled[index];
  endfunction

  // Run transfers back to back, each address phase overlapping the previous data phase
  task automatic ahb_batch(input int count);
    int address_index;
    int data_index;
    int waits;
    address_index = 0;
    data_index = -1;
    waits = 0;
    @(negedge hclk);
    ahb_address(0);
    forever begin
      @(posedge hclk);
      if (hready_hold) begin
        transfer_response[address_index] = 1'b0;
        transfer_start[address_index] = cycle;
        transfer_end[address_index] = cycle;
        address_index++;
      end else if (hready) begin
        if (data_index >= 0) begin
          transfer_response[data_index] = hresp;
          transfer_read[data_index] = hrdata;
          transfer_end[data_index] = cycle;
        end
        data_index = -1;
        if (address_index < count) begin
          transfer_start[address_index] = cycle;
          transfer_response[address_index] = 1'b0;
          transfer_end[address_index] = cycle;
          if (ahb_moves(address_index)) begin
            data_index = address_index;
          end
          address_index++;
        end
        waits = 0;
      end else begin
        waits++;
        if (waits > 400) begin
          fail($sformatf("hreadyout low for 400 hclk cycles on address %03h", transfer_address[data_index]));
          break;
        end
      end
      if (address_index >= count && data_index < 0) begin
        break;
      end
      @(negedge hclk);
      hwdata = data_index >= 0 ? transfer_data[data_index] : $urandom;
      if (hready || hready_hold) begin
        if (address_index < count) begin
          ahb_address(address_index);
        end else begin
          ahb_idle();
        end
      end
    end
    @(negedge hclk);
    ahb_idle();
    hwdata = $urandom;
  endtask

  task automatic ahb_single(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic response, output logic [31:0] read_data);
    transfer_address[0] = address;
    transfer_write[0] = write;
    transfer_data[0] = data;
    transfer_size[0] = 3'd2;
    transfer_trans[0] = 2'b10;
    transfer_deselect[0] = 1'b0;
    transfer_stalled[0] = 1'b0;
    ahb_batch(1);
    response = transfer_response[0];
    read_data = transfer_read[0];
  endtask

  task automatic ahb_expect(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic response, input logic [31:0] mask);
    logic        seen_response;
    logic [31:0] seen;
    ahb_single(write, address, data, seen_response, seen);
    if (seen_response != response) begin
      fail($sformatf("%s %03h: response %s, expected %s", write ? "write" : "read", address,
                     answer(seen_response), answer(response)));
    end else if (!write && !response && (seen & mask) != (data & mask)) begin
      fail($sformatf("read %03h: %08h, expected %08h under mask %08h", address, seen, data & mask, mask));
    end
  endtask

  // Check the AHB outputs in every hclk cycle
  bit ahb_data_phase;
  bit ahb_error_first;
  bit ahb_read_seen;
  int ahb_reset_edges;

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (judging && ahb_reset_edges > 0 && (!hreadyout || hresp)) begin
        fail("hreadyout low or hresp high while hresetn is asserted");
      end
      ahb_reset_edges++;
      ahb_data_phase = 1'b0;
      ahb_error_first = 1'b0;
      ahb_read_seen = 1'b0;
    end else begin
      ahb_reset_edges = 0;
      if (judging && !ahb_read_seen && hrdata != '0) begin
        fail($sformatf("hrdata %08h before the first read after hresetn", hrdata));
      end
      if (judging) begin
        if (!ahb_data_phase) begin
          if (!hreadyout || hresp) begin
            fail("hreadyout low or hresp high with no transfer in its data phase");
          end
        end else if (ahb_error_first) begin
          if (!hreadyout || !hresp) begin
            fail("ERROR response not held for its second cycle");
          end
        end else if (hresp && hreadyout) begin
          fail("ERROR response without its first, waiting cycle");
        end
      end
      ahb_error_first = ahb_data_phase && hresp && !hreadyout;
      if (hready) begin
        ahb_data_phase = hsel && htrans[1];
        ahb_read_seen |= hsel && htrans[1] && !hwrite;
      end
    end
  end

  // Pulse programmer

  longint stream_free;
  longint stream_offset;
  bit     calibrated;
  int     stream_index;
  longint measure_first = -1;
  longint measure_end = 0;
  longint measure_points = 0;

  task automatic trigger_idle();
    pp_trigger = 1'b0;
    pp_step = 2'($urandom);
    pp_slot = 2'($urandom);
  endtask

  // First cycle at or after a start that puts a shot on a given stream phase
  function automatic longint phase_cycle(input longint start, input int phase);
    longint candidate;
    candidate = start;
    while (int'((candidate + stream_offset) % FRAME) != phase) begin
      candidate++;
    end
    return candidate;
  endfunction

  task automatic fire_group(input int address);
    int     count;
    bit     any_phase;
    bit     measured;
    int     phase;
    longint target;
    count = script_memory[address][15:0];
    any_phase = script_memory[address][16];
    measured = script_memory[address][17];
    phase = script_memory[address + 1];
    if (!any_phase && !calibrated) begin
      fail("group before calibration");
    end

    @(negedge core_clk);
    target = cycle + 1 > stream_free ? cycle + 1 : stream_free;
    if (!any_phase) begin
      target = phase_cycle(target, phase);
    end
    for (int i = 0; i < count; i++) begin
      logic [31:0] entry;
      int          need;
      int          length;
      entry = script_memory[address + 3 + 2 * i];
      if (i > 0) begin
        target += script_memory[address + 2 + 2 * i];
      end
      while (cycle < target) begin
        trigger_idle();
        @(negedge core_clk);
      end
      if (cycle != target) begin
        fail($sformatf("trigger %0d of the group missed its cycle", i));
      end

      // The plan reuses a slot only after its record was read
      need = entry[31:16];
      if (need > 0 && (records_done < need || record_done_cycle[(need - 1) % 4096] + 4 > cycle)) begin
        fail($sformatf("slot %0d reused at the planned trigger before record %0d was read", entry[1:0], need - 1));
      end

      pp_trigger = 1'b1;
      pp_step = entry[3:2];
      pp_slot = entry[1:0];
      length = entry[14:4];
      if (entry[15]) begin
        stream_free = target + length;
        if (measured) begin
          if (measure_first < 0) begin
            measure_first = target;
          end
          measure_end = target + length;
          measure_points += length;
        end
      end
      @(negedge core_clk);
    end
    trigger_idle();
  endtask

  // Match a single-shot record against the stream to find the trigger's stream phase
  task automatic calibrate(input int slot, input int length);
    longint fired;
    int     match_count;
    int     found;
    sink_mode = SINK_CAPTURE;
    capture_done = 1'b0;
    @(negedge core_clk);
    while (cycle < stream_free) @(negedge core_clk);
    fired = cycle;
    pp_trigger = 1'b1;
    pp_step = 2'd0;
    pp_slot = 2'(slot);
    @(negedge core_clk);
    trigger_idle();
    stream_free = fired + length;
    for (int waited = 0; !capture_done; waited++) begin
      if (waited > 4000) begin
        fail("no calibration record within 4000 cycles");
        sink_mode = SINK_CHECK;
        return;
      end
      @(negedge core_clk);
    end
    sink_mode = SINK_CHECK;
    if (capture_length != length || capture_slot != 2'(slot)) begin
      fail($sformatf("calibration record: %0d words on slot %0d, expected %0d on slot %0d", capture_length,
                     capture_slot, length, slot));
      return;
    end
    match_count = 0;
    found = 0;
    for (int phase = 0; phase < FRAME; phase++) begin
      bit same;
      same = 1'b1;
      for (int i = 0; i < length && same; i++) begin
        int point;
        point = (stream_index + 1) * 4096 + 2048 + 2 * ((phase + i) % FRAME);
        same = capture[i] == {stream_memory[point + 1], stream_memory[point]};
      end
      if (same) begin
        match_count++;
        found = phase;
      end
    end
    if (match_count != 1) begin
      fail($sformatf("calibration record matches the stream at %0d phases; first words %s, %s", match_count,
                     word_text(capture[0]), word_text(capture[1])));
      return;
    end
    stream_offset = (found - fired % FRAME + FRAME) % FRAME;
    calibrated = 1'b1;
    $display("%s: stream phase %0d at trigger cycle %0d", test_name, found, fired);
  endtask

  // Converter stimulus changes on a frame boundary on every lane at once
  task automatic switch_stimulus(input int index);
    longint boundary;
    boundary = (rx_count[0] / FRAME + 2) * FRAME;
    stimulus_next = index;
    stimulus_switch = boundary;
    for (int k = 0; k < 8; k++) begin
      while (rx_count[k] <= boundary) @(negedge core_clk);
    end
    stimulus_now = index;
    stimulus_switch = 64'h7FFF_FFFF_FFFF_FFFF;
    stream_index = index;
  endtask

  // A length write that races the record's first trigger
  task automatic race(input int address);
    int          delta;
    logic [11:0] register;
    logic [31:0] value;
    int          phase;
    int          step;
    int          old_record;
    int          new_record;
    int          old_length;
    longint      target;
    logic        response;
    logic [31:0] seen;
    delta = script_memory[address][23:0];
    register = script_memory[address + 1][11:0];
    value = script_memory[address + 2];
    phase = script_memory[address + 3];
    step = script_memory[address + 4];
    old_record = address + 5;
    old_length = script_memory[old_record + 1];
    new_record = old_record + 2 + 2 * old_length;

    expect_kind[expect_tail % QUEUE] = RECORD_RACE;
    expect_first[expect_tail % QUEUE] = old_record;
    expect_second[expect_tail % QUEUE] = new_record;
    expect_tail++;
    race_outcome = -2;

    @(negedge core_clk);
    target = cycle + delta + 4 > stream_free ? cycle + delta + 4 : stream_free;
    target = phase_cycle(target, phase);
    fork
      begin
        while (cycle < target - delta) @(negedge core_clk);
        ahb_single(1'b1, register, value, response, seen);
      end
      begin
        while (cycle < target) begin
          trigger_idle();
          @(negedge core_clk);
        end
        pp_trigger = 1'b1;
        pp_step = 2'(step);
        pp_slot = script_memory[old_record][1:0];
        @(negedge core_clk);
        trigger_idle();
        stream_free = target + (old_length > script_memory[new_record + 1] ? old_length : script_memory[new_record + 1]);
      end
    join
    drain(4000);

    // An ERROR means the trigger came first and the record kept the old length
    if (response && race_outcome != 0) begin
      fail($sformatf("length write %0d cycles before the trigger got ERROR but the record took the new length", delta));
    end
    ahb_expect(1'b0, register, response ? 32'(old_length) : value, 1'b0, 32'h7FF);
    $display("%s: write %0d cycles ahead: %s, record of %0d words", test_name, delta, answer(response),
             race_outcome == 0 ? old_length : script_memory[new_record + 1]);
  endtask

  // Enter scan mode with scan_clk held low while the functional clocks run on.
  // Every flop must hold, so the lane FIFOs neither fill nor drain, and a
  // trigger and a register write in the meantime are never seen. The mode
  // changes with core_clk and hclk low to avoid a stray edge on either root.
  task automatic scan_hold(input int cycles, input logic [11:0] address, input logic [31:0] data);
    longint      entered;
    logic        response;
    logic [31:0] seen;
    @(negedge hclk);
    @(negedge core_clk);
    scan_mode = 1'b1;
    entered = cycle;
    $display("%s: scan mode with scan_clk stopped from cycle %0d", test_name, entered);

    // Offer a trigger and a write that must go unseen
    @(negedge core_clk);
    pp_trigger = 1'b1;
    pp_step = 2'd0;
    pp_slot = 2'd0;
    @(negedge core_clk);
    trigger_idle();
    ahb_single(1'b1, address, data, response, seen);

    // Leave at a falling core_clk edge with hclk low
    while (cycle < entered + cycles || hclk) @(negedge core_clk);
    scan_mode = 1'b0;
    $display("%s: functional mode again at cycle %0d", test_name, cycle);
  endtask

  // Request NCO_SYNC in mid-frame and wait until just before the frame that reloads.
  // The lanes arm on the next frame that the aligned stream delivers and reload on
  // the frame after it, so a group that follows lands in the reload frame.
  task automatic reload_frame(input int phase);
    longint requested;
    if (!calibrated) begin
      fail("reload before calibration");
    end
    @(negedge core_clk);
    requested = phase_cycle(cycle + 1, phase);
    while (cycle < requested) @(negedge core_clk);
    ahb_expect(1'b1, ADDRESS_CONTROL, 32'd1, 1'b0, 0);
    while (cycle < requested - phase + 2 * FRAME - 4) @(negedge core_clk);
    $display("%s: NCO_SYNC at cycle %0d, reload frame from cycle %0d", test_name, requested,
             requested - phase + 2 * FRAME);
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (expect_head != expect_tail || record_open) begin
      if (waited++ > limit) begin
        fail($sformatf("%0d records still due after %0d cycles", expect_tail - expect_head, limit));
        expect_head = expect_tail;
        record_open = 1'b0;
        return;
      end
      @(negedge core_clk);
    end
  endtask

  // Take the test's own dma_ready patterns in turn where the script asks for a random one
  int pattern_records;

  task automatic set_ready_pattern(input int mode);
    string names [6] = '{"low", "high", "random", "toggling every cycle", "low on each last word",
                         "low around record ends"};
    if (dma_mode == DMA_BOUNDARY) begin
      $display("%s: %0d records ended with dma_ready %s, %0d words held back", test_name,
               records_done - pattern_records, names[dma_mode], boundary_stalls);
    end else if (dma_mode >= DMA_TOGGLE) begin
      $display("%s: %0d records ended with dma_ready %s", test_name, records_done - pattern_records,
               names[dma_mode]);
    end
    if (dma_mode >= DMA_TOGGLE && records_done == pattern_records) begin
      fail($sformatf("no record ended with dma_ready %s", names[dma_mode]));
    end
    dma_mode = mode;
    if (mode == DMA_RANDOM && ready_patterns.size() > 0) begin
      dma_mode = ready_patterns.pop_front();
      $display("%s: dma_ready %s", test_name, names[dma_mode]);
    end
    pattern_records = records_done;
    last_waited = 1'b0;
    boundary_waited = 0;
    boundary_stalls = 0;
  endtask

  // Script interpreter

  int  script_counter;
  bit  script_background;
  bit  script_done = 1'b0;

  function automatic string script_text(input int address);
    string text;
    int    length;
    text = "";
    length = 0;
    for (int i = 0; i < 32; i++) begin
      logic [7:0] character;
      character = script_memory[address + i / 4][8 * (3 - i % 4) +: 8];
      text = {text, string'(character)};
      if (character != " ") begin
        length = i + 1;
      end
    end
    return text.substr(0, length - 1);
  endfunction

  // Gather an access and those chained to it into one batch
  task automatic script_access();
    int count;
    bit chained;
    int first;
    first = script_counter;
    count = 0;
    do begin
      logic [31:0] word;
      word = script_memory[script_counter];
      transfer_size[count] = word[2:0];
      transfer_trans[count] = word[4:3];
      transfer_deselect[count] = word[6];
      transfer_stalled[count] = word[7];
      transfer_write[count] = word[8];
      chained = word[9];
      transfer_address[count] = script_memory[script_counter + 1][11:0];
      transfer_data[count] = script_memory[script_counter + 2];
      count++;
      script_counter += 4;
    end while (chained && count < BATCH);
    if (script_background) begin
      fail("register access in a background section");
    end
    ahb_batch(count);

    for (int i = 0; i < count; i++) begin
      logic [31:0] word;
      logic [31:0] mask;
      bit          error;
      word = script_memory[first + 4 * i];
      mask = script_memory[first + 4 * i + 3];
      error = word[5];
      if (transfer_response[i] != error) begin
        fail($sformatf("%s %03h: response %s, expected %s", transfer_write[i] ? "write" : "read",
                       transfer_address[i], answer(transfer_response[i]), answer(error)));
      end else if (!transfer_write[i] && !error && (transfer_read[i] & mask) != transfer_data[i]) begin
        fail($sformatf("read %03h: %08h, expected %08h under mask %08h", transfer_address[i], transfer_read[i],
                       transfer_data[i], mask));
      end
    end
  endtask

  task automatic script_poll(input int tries);
    logic [11:0] address;
    logic [31:0] mask;
    logic [31:0] value;
    logic        response;
    logic [31:0] seen;
    address = script_memory[script_counter + 1][11:0];
    mask = script_memory[script_counter + 2];
    value = script_memory[script_counter + 3];
    script_counter += 4;
    for (int i = 0; i < tries; i++) begin
      ahb_single(1'b0, address, 0, response, seen);
      if (!response && (seen & mask) == value) begin
        return;
      end
    end
    fail($sformatf("poll of %03h gave up after %0d reads at %08h, waiting for %08h under mask %08h", address,
                   tries, seen, value, mask));
  endtask

  // Run the script to its next section or its end
  task automatic run_script();
    forever begin
      logic [31:0] word;
      logic [7:0]  code;
      int          argument;
      word = script_memory[script_counter];
      code = word[31:24];
      argument = word[23:0];
      case (code)
        OP_WRITE, OP_READ: begin
          script_access();
        end
        OP_POLL: begin
          script_poll(argument);
        end
        OP_WAIT: begin
          repeat (argument) @(negedge core_clk);
          script_counter++;
        end
        OP_GROUP: begin
          fire_group(script_counter);
          script_counter += 2 + 2 * argument[15:0];
        end
        OP_RECORD: begin
          expect_kind[expect_tail % QUEUE] = argument[16] ? RECORD_LOST : RECORD_NORMAL;
          expect_first[expect_tail % QUEUE] = script_counter + 1;
          expect_tail++;
          script_counter += 3 + 2 * script_memory[script_counter + 2];
        end
        OP_DRAIN: begin
          drain(argument);
          script_counter++;
        end
        OP_READY: begin
          set_ready_pattern(argument);
          script_counter++;
        end
        OP_CALIBRATE: begin
          if (script_background) begin
            fail("calibration in a background section");
          end
          calibrate(argument, script_memory[script_counter + 1]);
          script_counter += 2;
        end
        OP_TABLE: begin
          switch_stimulus(argument);
          script_counter++;
        end
        OP_PRINT: begin
          $display("%s: %s", test_name, script_text(script_counter + 1));
          script_counter += 9;
        end
        OP_SECTION: begin
          script_counter++;
          return;
        end
        OP_CHECK_DMA: begin
          @(posedge core_clk);
          if (dma_valid != argument[0] || (argument[0] && dma_slot != argument[2:1])) begin
            fail($sformatf("dma_valid %0d on slot %0d, expected %0d on slot %0d", dma_valid, dma_slot,
                           argument[0], argument[2:1]));
          end
          script_counter++;
        end
        OP_RACE: begin
          int old_length;
          int new_length;
          old_length = script_memory[script_counter + 6];
          new_length = script_memory[script_counter + 8 + 2 * old_length];
          race(script_counter);
          script_counter += 9 + 2 * old_length + 2 * new_length;
        end
        OP_FRAME_PHASE: begin
          @(negedge core_clk);
          while (int'(cycle % FRAME) != argument) @(negedge core_clk);
          script_counter++;
        end
        OP_SCAN_HOLD: begin
          scan_hold(argument, script_memory[script_counter + 1][11:0], script_memory[script_counter + 2]);
          script_counter += 3;
        end
        OP_RELOAD: begin
          reload_frame(argument);
          script_counter++;
        end
        OP_END: begin
          script_done = 1'b1;
          return;
        end
        default: begin
          fail($sformatf("script word %0d holds %08h, not an operation", script_counter, word));
          script_done = 1'b1;
          return;
        end
      endcase
    end
  endtask


  // Special steps of the tests

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Converter clocks drift a fraction of a period and back
  task automatic wander(input int lane, input int direction, input int range_ps);
    for (int i = 0; i < range_ps; i++) begin
      rx_wander_ps[lane] += direction;
      wait_cycles(3);
    end
    for (int i = 0; i < range_ps; i++) begin
      rx_wander_ps[lane] -= direction;
      wait_cycles(3);
    end
  endtask

  // AHB transfers around a core reset: ERROR while it lasts, then served
  longint around_start [256];
  longint around_end [256];
  logic   around_response [256];
  logic [31:0] around_read [256];
  logic   around_write [256];
  logic [11:0] around_address [256];
  logic [31:0] around_data [256];
  int     around_count;
  bit     around_stop;

  task automatic transfers_around_reset();
    around_count = 0;
    while (!around_stop && around_count < 252) begin
      for (int i = 0; i < 4; i++) begin
        transfer_size[i] = 3'd2;
        transfer_trans[i] = 2'b10;
        transfer_deselect[i] = 1'b0;
        transfer_stalled[i] = 1'b0;
        transfer_write[i] = i == 0;
        transfer_address[i] = i == 2 ? ADDRESS_ID : 12'h060;
        transfer_data[i] = 32'(4 + (around_count * 7 + 13) % 1000);
      end
      ahb_batch(4);
      for (int i = 0; i < 4; i++) begin
        around_start[around_count] = transfer_start[i];
        around_end[around_count] = transfer_end[i];
        around_response[around_count] = transfer_response[i];
        around_read[around_count] = transfer_read[i];
        around_write[around_count] = transfer_write[i];
        around_address[around_count] = transfer_address[i];
        around_data[around_count] = transfer_data[i];
        around_count++;
      end
    end
  endtask

  // A response already crossing back when core_rst_n asserts may still be
  // OKAY, and then carries the state from before the reset. The crossing
  // takes up to four hclk cycles, so that window is allowed either answer.
  task automatic check_transfers_around_reset(input longint asserted, input longint leaves);
    longint      window_end;
    logic [31:0] length;
    bit          reset_seen;
    bit          served;
    int          errors_seen;
    int          served_seen;
    window_end = asserted + 12;
    length = around_data[0];
    reset_seen = 1'b0;
    served = 1'b0;
    errors_seen = 0;
    served_seen = 0;
    for (int i = 0; i < around_count; i++) begin
      if ($test$plusargs("verbose")) begin
        $display("%s: transfer %0d %s %03h cycles %0d to %0d %s %08h", test_name, i, around_write[i] ? "write" : "read",
                 around_address[i], around_start[i], around_end[i], answer(around_response[i]),
                 around_write[i] ? around_data[i] : around_read[i]);
      end
      if (!reset_seen && (around_response[i] || around_end[i] > window_end)) begin
        reset_seen = 1'b1;
        length = 32'd16;
      end
      if (around_response[i]) begin
        errors_seen++;
        if (around_end[i] <= asserted) begin
          fail($sformatf("transfer %0d got ERROR before core_rst_n asserted", i));
        end else if (served) begin
          fail($sformatf("transfer %0d got ERROR after an earlier one was served", i));
        end else if (around_start[i] > leaves + 12) begin
          fail($sformatf("transfer %0d started at cycle %0d, after the core left reset at %0d, and got ERROR", i,
                         around_start[i], leaves));
        end
      end else begin
        if (around_end[i] > window_end) begin
          served = 1'b1;
          served_seen++;
          if (around_end[i] < leaves) begin
            fail($sformatf("transfer %0d answered OKAY at cycle %0d, before the core left reset at %0d", i,
                           around_end[i], leaves));
          end
        end
        if (around_write[i]) begin
          length = around_data[i];
        end else if (around_address[i] == ADDRESS_ID && around_read[i] != ID_VALUE) begin
          fail($sformatf("transfer %0d read ID as %08h", i, around_read[i]));
        end else if (around_address[i] != ADDRESS_ID && around_read[i][10:0] != length[10:0]) begin
          fail($sformatf("transfer %0d read SLOT_LENGTH[2] as %0d, expected %0d", i, around_read[i][10:0], length));
        end
      end
    end
    $display("%s: %0d transfers around the reset, %0d ERROR, %0d served after it", test_name, around_count,
             errors_seen, served_seen);
    if (errors_seen == 0 || served_seen == 0) begin
      fail("the transfers did not span the reset");
    end
  endtask

  // Reset with transfers running, and triggers that must be ignored
  task automatic reset_with_transfers(input int offset);
    longint asserted;
    around_stop = 1'b0;
    fork
      transfers_around_reset();
      begin
        repeat (offset) @(negedge hclk);
        core_reset_assert();
        asserted = cycle;
        fork
          begin
            while (core_rst_n == 1'b0 || cycle <= release_edge + 17) begin
              pp_trigger = 1'b1;
              pp_step = 2'($urandom);
              pp_slot = 2'($urandom);
              @(negedge core_clk);
            end
            trigger_idle();
          end
          begin
            repeat (25) @(posedge core_clk);
            core_reset_release();
          end
        join
        while (cycle < release_edge + 100) @(posedge core_clk);
        around_stop = 1'b1;
      end
    join
    $display("%s: core_rst_n asserted in cycle %0d, released for edge %0d", test_name, asserted, release_edge);
    check_transfers_around_reset(asserted, release_edge + 20);
  endtask

  // Wait for the stream, then fire one shot into a slot of this length and capture its record
  task automatic start_record(input logic [1:0] slot, input int length);
    logic        response;
    logic [31:0] seen;
    int          waited;
    waited = 0;
    do begin
      ahb_single(1'b0, ADDRESS_STATUS, 0, response, seen);
      waited++;
    end while ((response || !seen[0]) && waited < 200);
    ahb_expect(1'b1, 12'(12'h040 + 16 * slot), 32'(length), 1'b0, 0);
    sink_mode = SINK_CAPTURE;
    capture_done = 1'b0;
    @(negedge core_clk);
    pp_trigger = 1'b1;
    pp_step = 2'd0;
    pp_slot = slot;
    @(negedge core_clk);
    trigger_idle();
  endtask

  // Core reset while dma_valid and dma_ready are both high in the middle of a record
  task automatic reset_during_transfer();
    int waited;
    $display("%s: a 256-word record read with dma_ready high", test_name);
    start_record(2'd1, 256);

    waited = 0;
    while (!(record_open && record_word >= 100) && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 2000) begin
      fail("the record for the reset during a transfer did not come");
    end
    core_reset_assert();
    sink_mode = SINK_CHECK;
    $display("%s: core reset after %0d words, dma_valid %0d and dma_ready %0d", test_name, record_word, dma_valid,
             dma_ready);
    if (!dma_valid || !dma_ready) begin
      fail("the core reset did not meet a word being transferred");
    end
    repeat (6) @(posedge core_clk);
    while (int'(cycle % FRAME) != 40) @(posedge core_clk);
    core_reset_release();

    // Any word now would be stale, and the record checker has none due
    wait_cycles(300);
    $display("%s: no word on dma_* for 300 cycles after the reset", test_name);
  endtask

  task automatic test_core_reset();
    longint polls_start [64];
    longint polls_end [64];
    bit     polls_ready [64];
    int     poll_count;
    longint trigger_cycles [1024];
    int     trigger_count;
    bit     stop;
    int     bursts;
    logic        response;
    logic [31:0] seen;

    power_on(40);
    run_script();

    // Stall the readout, then release it for a burst of the held words
    $display("%s: dma_ready low with a record being read", test_name);
    dma_mode = DMA_LOW;
    wait_cycles(150);
    bursts = bursts_seen;
    dma_mode = DMA_HIGH;
    wait_cycles(CREDITS + 4);
    if (bursts_seen == bursts) begin
      fail("dma_ready rose after the stall without a burst of held words");
    end

    // Stall again until every credit holds a word
    dma_mode = DMA_LOW;
    wait_cycles(150);
    $display("%s: dma_valid %0d, %0d words of the record untaken", test_name, dma_valid, words_due());
    if (!dma_valid || words_due() < CREDITS) begin
      fail("no stalled record with ten words to come when the reset asserts");
    end

    // Reset in mid-traffic with ten words outstanding, and take words from the first cycle after it
    $display("%s: core reset in mid-traffic", test_name);
    fork
      reset_with_transfers(12);
      begin
        @(negedge core_rst_n);
        dma_mode = DMA_HIGH;
      end
    join

    // Then at other points of a transfer
    for (int offset = 3; offset < 18; offset += 4) begin
      wait_cycles(40);
      reset_with_transfers(offset);
    end
    reset_during_transfer();
    ahb_expect(1'b1, 12'h060, 32'd16, 1'b0, 32'h7FF);
    run_script();

    // The first trigger after the stream is ready is accepted
    $display("%s: triggers while the stream comes up", test_name);
    core_reset_pulse(6, 10);
    ahb_expect(1'b1, 12'h040, 32'd4, 1'b0, 0);
    ahb_expect(1'b1, 12'h044, 32'd65535, 1'b0, 0);
    poll_count = 0;
    trigger_count = 0;
    stop = 1'b0;
    fork
      begin
        int ready_seen;
        ready_seen = 0;
        while (ready_seen < 3 && poll_count < 64) begin
          ahb_single(1'b0, ADDRESS_STATUS, 0, response, seen);
          polls_start[poll_count] = transfer_start[0];
          polls_end[poll_count] = transfer_end[0];
          polls_ready[poll_count] = !response && seen[0];
          if (polls_ready[poll_count]) begin
            ready_seen++;
          end else if (ready_seen > 0) begin
            fail("STREAM_READY fell after it rose");
          end
          poll_count++;
        end
        stop = 1'b1;
      end
      begin
        @(negedge core_clk);
        while (!stop && trigger_count < 1024) begin
          trigger_cycles[trigger_count] = cycle;
          trigger_count++;
          pp_trigger = 1'b1;
          pp_step = 2'($urandom);
          pp_slot = 2'd0;
          @(negedge core_clk);
          trigger_idle();
          wait_cycles(3);
        end
      end
    join
    begin
      int first_ready;
      longint ready_by;
      longint not_ready_at;
      int must_accept;
      int may_accept;
      logic [31:0] accepted;
      logic [31:0] rejected;
      first_ready = -1;
      for (int i = 0; i < poll_count && first_ready < 0; i++) begin
        if (polls_ready[i]) begin
          first_ready = i;
        end
      end
      if (first_ready <= 0) begin
        fail("the stream was ready before the first poll, or never");
      end else begin
        ready_by = polls_end[first_ready];
        not_ready_at = polls_start[first_ready - 1];
        must_accept = 0;
        may_accept = 0;
        for (int i = 0; i < trigger_count; i++) begin
          must_accept += trigger_cycles[i] > ready_by ? 1 : 0;
          may_accept += trigger_cycles[i] >= not_ready_at ? 1 : 0;
        end
        ahb_single(1'b0, ADDRESS_ACCEPTED, 0, response, accepted);
        ahb_single(1'b0, ADDRESS_REJECTED, 0, response, rejected);
        $display("%s: %0d triggers, %0d accepted, %0d rejected, %0d to %0d accepted expected", test_name,
                 trigger_count, accepted, rejected, must_accept, may_accept);
        if (accepted + rejected != trigger_count) begin
          fail($sformatf("%0d triggers counted as %0d accepted and %0d rejected", trigger_count, accepted, rejected));
        end
        if (accepted < must_accept || accepted > may_accept) begin
          fail($sformatf("%0d triggers accepted, expected %0d to %0d from STATUS", accepted, must_accept, may_accept));
        end
        ahb_expect(1'b0, 12'h048, accepted << 16 | 32'd1, 1'b0, 32'hFFFF0003);
      end
    end

    // Reset at random phases with dma_ready high
    reset_stream();

    // Start again from a clean reset
    core_reset_pulse(6, 40);
    run_script();
  endtask

  // hresetn at several points of a transfer, with shots and readout running
  task automatic reset_ahb_during(input int phase, input logic write, input logic [31:0] value,
                                  inout logic [31:0] length);
    logic        finished;
    logic        response;
    logic [31:0] seen;
    logic [31:0] again;

    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = write ? 12'h070 : ADDRESS_ID;
    hwrite = write;
    hsize = 3'd2;
    @(negedge hclk);
    ahb_idle();
    hwdata = value;
    finished = 1'b0;
    for (int i = 0; i < phase; i++) begin
      @(posedge hclk);
      if (hreadyout && !finished) begin
        finished = 1'b1;
        if (hresp) begin
          fail("transfer before the AHB reset got ERROR");
        end
      end
      @(negedge hclk);
      if (finished) begin
        hwdata = $urandom;
      end
    end

    // Reset, then a transfer in the first cycle after the release
    hresetn = 1'b0;
    hwdata = $urandom;
    repeat (1 + phase % 2) @(negedge hclk);
    fork
      begin
        @(negedge hclk);
        hresetn = 1'b1;
      end
      ahb_single(1'b0, 12'h070, 0, response, seen);
    join
    if (response) begin
      fail($sformatf("first transfer after hresetn (phase %0d) got ERROR", phase));
    end
    if (write && finished && seen[10:0] != value[10:0]) begin
      fail($sformatf("SLOT_LENGTH[3] reads %0d after a completed write of %0d", seen[10:0], value[10:0]));
    end else if (write && seen[10:0] != value[10:0] && seen[10:0] != length[10:0]) begin
      fail($sformatf("SLOT_LENGTH[3] reads %0d, neither the old %0d nor the written %0d", seen[10:0], length[10:0],
                     value[10:0]));
    end else if (!write && seen[10:0] != length[10:0]) begin
      fail($sformatf("SLOT_LENGTH[3] reads %0d after a read was cut, expected %0d", seen[10:0], length[10:0]));
    end
    ahb_single(1'b0, 12'h070, 0, response, again);
    if (again[10:0] != seen[10:0]) begin
      fail($sformatf("SLOT_LENGTH[3] changed from %0d to %0d after the reset", seen[10:0], again[10:0]));
    end
    length = {21'd0, seen[10:0]};
  endtask

  task automatic ahb_reset_sweep();
    logic        response;
    logic [31:0] length;
    logic [31:0] delays;
    logic [31:0] seen;
    ahb_single(1'b0, 12'h070, 0, response, length);
    ahb_single(1'b0, ADDRESS_ALIGN_DELAY, 0, response, delays);
    for (int phase = 0; phase < 16; phase++) begin
      reset_ahb_during(phase, 1'b1, 32'(200 + 37 * phase), length);
      reset_ahb_during(phase, 1'b0, 0, length);
      ahb_expect(1'b0, ADDRESS_ALIGN_DELAY, delays, 1'b0, 32'hFFFF);
    end
    $display("%s: AHB reset at 16 points of a write and of a read", test_name);

    // A reset with the bus idle, then a write in the first cycle after it
    @(negedge hclk);
    hresetn = 1'b0;
    fork
      begin
        @(negedge hclk);
        hresetn = 1'b1;
      end
      ahb_expect(1'b1, 12'h070, 32'd32, 1'b0, 0);
    join
    ahb_expect(1'b0, 12'h070, 32'd32, 1'b0, 32'h7FF);
  endtask

  task automatic test_ahb_reset();
    power_on(40);
    run_script();
    script_background = 1'b1;
    fork
      run_script();
      ahb_reset_sweep();
    join
    script_background = 1'b0;
    run_script();
  endtask

  // Tests

  task automatic test_plain();
    power_on(40);
    run_script();
  endtask

  // Stop lane 0 alone first, so that its missing words must turn the shot to zeros
  task automatic stop_converter_clocks();
    wait_cycles(60);
    $display("%s: lane 0 clock stops", test_name);
    rx_enable_request[0] = 1'b0;
    wait_cycles(40);
    $display("%s: every converter clock stops", test_name);
    rx_enable_request = 8'h00;
  endtask

  // Delay every converter clock by a total of this many picoseconds, 2 ps per cycle
  task automatic converter_clocks_fall_behind(input int total_ps);
    $display("%s: converter clocks fall %0d ps behind", test_name, total_ps);
    for (int i = 0; i < total_ps; i += 2) begin
      for (int k = 0; k < 8; k++) begin
        rx_wander_ps[k] += 2;
      end
      wait_cycles(1);
    end
  endtask

  // The measured shot stream, then lane checks that end with the converter clocks stopped
  task automatic test_workload();
    power_on(40);
    run_script();

    // Let the converter clocks fall two periods behind during the lane records
    fork
      run_script();
      converter_clocks_fall_behind(1800);
    join

    // Stop every converter clock in mid-shot, then reset the core with them stopped
    stop_converter_clocks();
    run_script();
    $display("%s: core reset with every converter clock stopped", test_name);
    core_reset_pulse(6, 40);
    run_script();
  endtask

  task automatic test_phases();
    power_on(40);
    run_script();
    fork
      run_script();
      wander(2, 1, 400);
      wander(5, -1, 400);
    join
  endtask

  // Give every stopped converter clock exactly this many rising edges
  task automatic rx_edges(input int count);
    bit running;
    for (int k = 0; k < 8; k++) begin
      rx_edge_budget[k] = count;
    end
    rx_enable_request = 8'hFF;
    do begin
      @(negedge core_clk);
      running = 1'b0;
      for (int k = 0; k < 8; k++) begin
        running |= rx_edge_budget[k] != 0;
      end
    end while (running);
    rx_enable_request = 8'h00;
    for (int k = 0; k < 8; k++) begin
      rx_edge_budget[k] = -1;
    end
  endtask

  task automatic expect_lane_status(input logic [31:0] value, input logic [31:0] mask);
    for (int k = 0; k < 8; k++) begin
      ahb_expect(1'b0, 12'(12'h40C + 64 * k), value, 1'b0, mask);
    end
  endtask

  // The rx side leaves reset on the second edge and the FIFO starts at four
  // entries, so five edges leave every lane idle and a sixth starts it dry.
  // Run this test from a random power-up state too: a lane whose rx reset
  // synchronizer missed the core reset starts on stale pointers.
  task automatic rx_start_edges();
    $display("%s: no converter clock edge after the core reset", test_name);
    wait_cycles(30);
    expect_lane_status(32'h0, 32'h7);
    $display("%s: five converter clock edges after the core reset", test_name);
    rx_edges(5);
    wait_cycles(30);
    expect_lane_status(32'h0, 32'h7);
    $display("%s: a sixth edge starts every FIFO, which runs dry", test_name);
    rx_edges(1);
    wait_cycles(30);
    expect_lane_status(32'h1, 32'h3);
    core_reset_pulse(6, 40);
  endtask

  task automatic test_rx_late_stop();
    rx_enable_request = 8'h00;
    power_on(40);
    rx_start_edges();
    $display("%s: converter clocks start after the core reset, lane 4 later", test_name);
    rx_enable_request = 8'hEF;
    run_script();
    $display("%s: lane 4 clock starts", test_name);
    rx_enable_request[4] = 1'b1;
    run_script();

    stop_converter_clocks();
    run_script();
    rx_enable_request = 8'hFF;
    wait_cycles(20);
    core_reset_pulse(6, 40);
    run_script();
  endtask

  task automatic test_rx_stop_reset();
    power_on(40);
    run_script();
    $display("%s: lane 3 clock stops, then core reset", test_name);
    rx_enable_request[3] = 1'b0;
    wait_cycles(40);
    core_reset_pulse(10, 40);
    wait_cycles(100);
    run_script();
    $display("%s: lane 3 clock starts", test_name);
    rx_enable_request[3] = 1'b1;
    run_script();

    // Every converter clock gains eleven samples on core_clk
    $display("%s: converter clocks run fast", test_name);
    for (int i = 0; i < 100; i++) begin
      for (int k = 0; k < 8; k++) begin
        rx_wander_ps[k] -= 100;
      end
      wait_cycles(1);
    end
    run_script();
  endtask

  // Core resets at random points of a cycle while records stream with dma_ready high
  localparam int STREAM_RESETS = 6;
  localparam int STREAM_LENGTH = 400;

  task automatic reset_stream();
    logic [1:0] slot;
    int         waited;
    $display("%s: core resets at random points of a cycle while records stream", test_name);
    dma_mode = DMA_HIGH;

    for (int round = 0; round < STREAM_RESETS; round++) begin
      int  words;
      real lead;
      slot = 2'($urandom);
      words = 45 + int'($urandom % 11);
      lead = 0.05 + 0.9 * real'($urandom % 1000) / 1000.0;
      start_record(slot, STREAM_LENGTH);
      waited = 0;
      while (!(record_open && record_word >= words) && waited < 2000) begin
        @(negedge core_clk);
        waited++;
      end
      if (waited >= 2000) begin
        fail($sformatf("record on slot %0d did not reach word %0d", slot, words));
        return;
      end

      // Treat any word between the reset and the next record as stale
      $display("%s: reset %0d with %0d words of slot %0d read, core_rst_n falls %0d ps before an edge", test_name,
               round, record_word, slot, int'(lead * period_ns * 1000.0));
      sink_mode = SINK_CHECK;
      core_reset_pulse(4 + int'($urandom % 8), int'($urandom % FRAME), 1.0 - lead);
      $display("%s: reset %0d sampled at cycle %0d, released for cycle %0d", test_name, round, reset_sampled_edge,
               release_edge);
    end

    // Read one whole record after the last reset
    slot = 2'($urandom);
    start_record(slot, STREAM_LENGTH);
    waited = 0;
    while (!capture_done && waited < 4000) begin
      @(negedge core_clk);
      waited++;
    end
    sink_mode = SINK_CHECK;
    if (!capture_done) begin
      fail($sformatf("no record on slot %0d within 4000 cycles after the last reset", slot));
    end else if (capture_length != STREAM_LENGTH || capture_slot != slot) begin
      fail($sformatf("record after the last reset: %0d words on slot %0d, expected %0d on slot %0d", capture_length,
                     capture_slot, STREAM_LENGTH, slot));
    end else begin
      $display("%s: %0d words of slot %0d read after the last reset", test_name, capture_length, capture_slot);
    end
  endtask

  task automatic test_align_retry();
    // Lane 6 starts after the others have taken frame 512
    rx_enable_request[6] = 1'b0;
    power_on(2 * FRAME - 60);
    run_script();
    while (cycle < 2 * FRAME + 20) @(negedge core_clk);
    $display("%s: lane 6 clock starts", test_name);
    rx_enable_request[6] = 1'b1;
    run_script();

    // A frame strobe on lane 5 alone breaks the alignment
    rx_extra_frame[5] = (rx_count[5] / FRAME + 1) * FRAME + 100;
    $display("%s: stray frame on lane 5 at sample %0d", test_name, rx_extra_frame[5]);
    run_script();
  endtask

  // Load the cases, run the test and report
  task automatic run_test();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
    end
    $display("%s: core_clk %0.4f ns", test_name, period_ns);

    // Load the stimulus and the script
    for (int i = 0; i < STREAM_WORDS; i++) begin
      stream_memory[i] = '0;
    end
    for (int i = 0; i < SCRIPT_WORDS; i++) begin
      script_memory[i] = '0;
    end
    $readmemh("tests/cases/stream.hex", stream_memory);
    $readmemh({"tests/cases/", test_name, ".hex"}, script_memory);
    if (stream_memory[0] != FRAME || stream_memory[1] != LANE_TAPS) begin
      $display("ERROR %s: tests/cases holds a frame of %0d and %0d taps, the bench %0d and %0d; run model/avg_model.py",
               test_name, stream_memory[0], stream_memory[1], FRAME, LANE_TAPS);
      errors++;
      finish_run();
    end

    // Converter clock phases against core_clk
    for (int k = 0; k < 8; k++) begin
      rx_phase[k] = (0.05 + 0.37 * k) - $floor(0.05 + 0.37 * k);
    end
    if (test_name == "phases") begin
      rx_phase[0] = 0.001 / period_ns;
      rx_phase[1] = 1.0 - 0.001 / period_ns;
      rx_phase[2] = 0.5;
      rx_phase[3] = 0.125;
      rx_phase[4] = 0.25;
      rx_phase[5] = 0.375;
      rx_phase[6] = 0.625;
      rx_phase[7] = 0.875;
    end
    watchdog_cycles = test_name == "nco_sync" ? 60000 : 40000;
    if (test_name == "lengths") begin
      ready_patterns = '{DMA_BOUNDARY, DMA_TOGGLE, DMA_LAST_LOW, DMA_BOUNDARY};
    end else if (test_name == "backpressure") begin
      ready_patterns = '{DMA_BOUNDARY};
    end
    clocks_go = 1'b1;

    case (test_name)
      "workload": test_workload();
      "lengths", "backpressure", "slot_regs", "nco_sync", "registers": test_plain();
      "phases": test_phases();
      "rx_late_stop": test_rx_late_stop();
      "rx_stop_reset": test_rx_stop_reset();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "align_retry": test_align_retry();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (!script_done) begin
      fail("the script did not reach its end");
    end

    // Throughput of the back-to-back shot stream, counted only when every record checked
    if (measure_first >= 0) begin
      if (errors > 0) begin
        measure_points = 0;
      end
      $display("FIGURE points_per_kcycle %0d", 1000 * measure_points / (measure_end - measure_first));
      $display("FIGURE shot_stream_start_ns %0d", longint'(measure_first * period_ns));
      $display("FIGURE shot_stream_end_ns %0d", longint'(measure_end * period_ns));
    end

    // Readout rate, one word per cycle while dma_ready stays high
    if (rate_figure >= 0) begin
      $display("FIGURE readout_words_per_kcycle %0d", rate_figure);
      if (rate_figure < 1000) begin
        fail($sformatf("readout sent %0d words per kilocycle with dma_ready high, expected 1000", rate_figure));
      end
    end
    finish_run();
  endtask

  // Watchdog
  initial begin
    wait (clocks_go);
    while (cycle < watchdog_cycles) @(posedge core_clk);
    fail($sformatf("watchdog: the test has not ended after %0d cycles", watchdog_cycles));
    finish_run();
  end

  initial begin
    // Bench state
    cycle = 0;
    errors = 0;
    judging = 1'b0;
    clocks_go = 1'b0;
    script_counter = 0;
    script_background = 1'b0;
    stimulus_now = 0;
    stimulus_next = 0;
    stimulus_switch = 64'h7FFF_FFFF_FFFF_FFFF;
    stream_index = 0;
    stream_free = 0;
    stream_offset = 0;
    calibrated = 1'b0;
    expect_head = 0;
    expect_tail = 0;
    records_done = 0;
    sink_mode = SINK_CHECK;
    record_open = 1'b0;
    reset_flush = 1'b0;
    dma_held = 1'b0;
    dma_mode = DMA_HIGH;
    dma_lfsr = 16'hACE1;
    last_waited = 1'b0;
    boundary_waited = 0;
    boundary_stall = 1;
    boundary_stalls = 0;
    pattern_records = 0;
    trigger_seen = -1000;
    rate_open = 1'b0;
    idle_valid_seen = 1'b0;
    stall_cycles = 0;
    burst_stall = 0;
    burst_due = 0;
    bursts_seen = 0;
    ahb_data_phase = 1'b0;
    ahb_error_first = 1'b0;
    ahb_read_seen = 1'b0;
    ahb_reset_edges = 0;
    release_edge = 0;
    reset_sampled = 1'b0;
    reset_sampled_edge = 0;
    quiet_from = 0;
    quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    rx_enable_request = 8'hFF;
    for (int k = 0; k < 8; k++) begin
      rx_edge_budget[k] = -1;
      rx_wander_ps[k] = 0;
      rx_count[k] = 0;
      rx_extra_frame[k] = -1;
      rx_phase[k] = 0.0;
    end
    for (int i = 0; i < 4096; i++) begin
      record_done_cycle[i] = 0;
    end

    // Inputs at rest
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    pp_trigger = 1'b0;
    pp_step = 2'd0;
    pp_slot = 2'd0;
    dma_ready = 1'b0;
    hwdata = '0;
    ahb_idle();
    hsel = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    run_test();
  end

endmodule
