// Taaffeite-AVG package

package avg_pkg;

  // sizing
  localparam int LANE_TAPS = 5;
  localparam int LANES = 8;
  localparam int BANKS = 8;
  localparam int SLOTS = 4;

  // word widths
  localparam int SAMPLE_BITS = 12;
  localparam int PHASE_BITS = 32;
  localparam int TRIG_BITS = 16;
  localparam int MIX_BITS = 18;
  localparam int COEF_BITS = 16;
  localparam int LANE_BITS = 24;
  localparam int POINT_BITS = 24;
  localparam int ACC_BITS = 32;

  // records
  localparam int MAX_POINTS = 1024;
  localparam int MIN_POINTS = 4;
  localparam int INDEX_BITS = 10;
  localparam int LENGTH_BITS = 11;
  localparam int SHOTS_BITS = 16;
  localparam int SRAM_WORDS = 256;
  localparam int SRAM_ADDR_BITS = 8;
  localparam int SRAM_BITS = 64;

  // core reset tail after the synchronizer, in core_clk cycles
  localparam int CORE_RESET_TAIL = 18;

  // alignment queues
  localparam int ALIGN_DEPTH = 8;
  localparam int ALIGN_MAX_DELAY = 3;

  // slot states
  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_ACCUMULATING = 2'd1;
  localparam logic [1:0] SLOT_FULL = 2'd2;
  localparam logic [1:0] SLOT_READING = 2'd3;

endpackage
