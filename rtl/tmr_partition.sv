// Timer partition: 4,096 entries in 16 register files
module tmr_partition
  import tmr_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              rst_n,

  // class times and warning windows, one field per class
  input  logic [CLASSES*TIME_WIDTH-1:0]     class_time,
  input  logic [CLASSES*WINDOW_WIDTH-1:0]   warn_window,

  // rearm requests
  input  logic                              req_valid,
  input  logic                              req_disarm,
  input  logic [INDEX_WIDTH-1:0]            req_index,
  input  logic [ENTRY_WIDTH-3:0]            req_entry,
  output logic                              req_hold,

  // expiry stream
  output logic                              exp_valid,
  output logic [EXP_WIDTH-1:0]              exp_data,
  input  logic                              exp_credit,

  // scan
  input  logic                              scan_en,
  input  logic [SCAN_CHAINS-1:0]            scan_in,
  output logic [SCAN_CHAINS-1:0]            scan_out
);

endmodule
