// Fenghuang-TMR shared constants
package tmr_pkg;

  // sizing
  localparam int COMPARES = 64;
  localparam int PARTITIONS = 8;
  localparam int MACROS = 16;
  localparam int SLOTS = 4;
  localparam int ROWS = 64;
  localparam int ENTRIES = MACROS * SLOTS * ROWS;
  localparam int SWEEP_CYCLES = ENTRIES / COMPARES;
  localparam int MACROS_PER_READ = COMPARES / SLOTS;
  localparam int READ_GROUPS = MACROS / MACROS_PER_READ;

  // class clocks
  localparam int CLASSES = 8;
  localparam int RATE_WIDTH = 16;
  localparam int ACC_WIDTH = RATE_WIDTH + $clog2(SWEEP_CYCLES);
  localparam int TIME_WIDTH = 11;
  localparam int TIMEOUT_WIDTH = 10;
  localparam int WINDOW_WIDTH = 10;
  localparam int LATE_WIDTH = 5;

  // entry fields
  localparam int ENTRY_WIDTH = 16;
  localparam int ARMED_BIT = 15;
  localparam int SPARE_BIT = 14;
  localparam int CLASS_WIDTH = 3;
  localparam int INDEX_WIDTH = 12;
  localparam int CONN_WIDTH = 15;

  // partition expiry stream
  localparam int EXP_WIDTH = 1 + LATE_WIDTH + CLASS_WIDTH + INDEX_WIDTH;
  localparam int EXPIRY_FIFO_DEPTH = 8;
  localparam int CREDITS = 8;

  // block ports
  localparam int REARM_WIDTH = 32;
  localparam int EXPIRY_WIDTH = 24;
  localparam int RXBUS_WIDTH = 576;
  localparam int SCAN_CHAINS = 8;

  // rearm pipeline, in edges after the one that accepts a word
  localparam int REARM_TO_PARTITION = 2;
  localparam int REARM_TO_MERGE = 3;
  // req_hold high after edge h blocks the rearm port at edge h + HOLD_TO_ACCEPT
  localparam int HOLD_TO_ACCEPT = 2;

endpackage
