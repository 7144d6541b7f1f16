// Timer partition: 4,096 entries in 16 register files
// warn_window and scan_in are not read in the base revision
/* verilator lint_off UNUSEDSIGNAL */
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
/* verilator lint_on UNUSEDSIGNAL */

  localparam int ROW_BITS = $clog2(ROWS);
  localparam int READ_BITS = $clog2(SWEEP_CYCLES);
  localparam int MACRO_BITS = $clog2(MACROS);
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int ROW_WIDTH = SLOTS * ENTRY_WIDTH;
  localparam int LATENESS_WIDTH = TIME_WIDTH - 1;
  localparam int COUNT_BITS = $clog2(EXPIRY_FIFO_DEPTH + 1);

  // input registers
  logic                          reset;
  logic [CLASSES*TIME_WIDTH-1:0] class_now;
  logic                          rearm_valid;
  logic                          rearm_disarm;
  logic [INDEX_WIDTH-1:0]        rearm_index;
  logic [ENTRY_WIDTH-3:0]        rearm_entry;
  logic                          credit;

  always_ff @(posedge core_clk) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      rearm_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      rearm_valid <= req_valid;
      credit <= exp_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    class_now <= class_time;
    rearm_disarm <= req_disarm;
    rearm_index <= req_index;
    rearm_entry <= req_entry;
  end

  // sweep
  logic [MACROS-1:0]    read_enable;
  logic [ROW_BITS-1:0]  read_addr;
  logic [READ_BITS-1:0] fetched_index;
  logic                 fetched_live;
  logic                 clearing;
  logic                 clear_loss;
  logic                 candidate_repeat;
  logic                 port_hold;

  tmr_sweep u_sweep (
    .clk           (core_clk),
    .reset         (reset),
    .read_enable   (read_enable),
    .read_addr     (read_addr),
    .fetched_index (fetched_index),
    .fetched_live  (fetched_live),
    .clearing      (clearing),
    .clear_loss       (clear_loss),
    .candidate_repeat (candidate_repeat),
    .port_hold        (port_hold),
    .req_hold         (req_hold)
  );

  // memories
  logic [MACROS-1:0][ROW_WIDTH-1:0] read_data;
  logic [MACROS-1:0]                write_enable;
  logic [MACROS-1:0][ROW_BITS-1:0]  write_addr;
  logic [MACROS-1:0][ROW_WIDTH-1:0] write_data;
  logic [MACROS-1:0][ROW_WIDTH-1:0] write_mask;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    tmr_sram_64x64 u_sram (
      .clk          (core_clk),
      .read_enable  (read_enable[macro]),
      .read_addr    (read_addr),
      .read_data    (read_data[macro]),
      .write_enable (write_enable[macro]),
      .write_addr   (write_addr[macro]),
      .write_data   (write_data[macro]),
      .write_mask   (write_mask[macro])
    );
  end

  // compare
  logic [COMPARES-1:0]                     lane_hit;
  logic [COMPARES-1:0][LATENESS_WIDTH-1:0] lane_late;
  logic [COMPARES-1:0][CLASS_WIDTH-1:0]    lane_class;
  logic [READ_BITS-1:0]                    compared_index;

  tmr_compare u_compare (
    .clk            (core_clk),
    .reset          (reset),
    .class_time     (class_now),
    .read_data      (read_data),
    .fetched_index  (fetched_index),
    .fetched_live   (fetched_live),
    .lane_hit       (lane_hit),
    .lane_late      (lane_late),
    .lane_class     (lane_class),
    .compared_index (compared_index)
  );

  // extraction
  logic [COUNT_BITS-1:0]  fifo_count;
  logic                   candidate_valid;
  logic [LATE_WIDTH-1:0]  candidate_late;
  logic [CLASS_WIDTH-1:0] candidate_class;
  logic [MACRO_BITS-1:0]  candidate_macro;
  logic [SLOT_BITS-1:0]   candidate_slot;
  logic [ROW_BITS-1:0]    candidate_row;

  tmr_hit_extract u_extract (
    .clk             (core_clk),
    .reset           (reset),
    .lane_hit        (lane_hit),
    .lane_late       (lane_late),
    .lane_class      (lane_class),
    .compared_index  (compared_index),
    .fifo_count      (fifo_count),
    .candidate_lost  (clear_loss),
    .candidate_valid (candidate_valid),
    .candidate_repeat (candidate_repeat),
    .candidate_late  (candidate_late),
    .candidate_class (candidate_class),
    .candidate_macro (candidate_macro),
    .candidate_slot  (candidate_slot),
    .candidate_row   (candidate_row)
  );

  // merge
  logic                 push;
  logic [EXP_WIDTH-1:0] push_data;

  tmr_write_merge u_merge (
    .clk             (core_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .clearing        (clearing),
    .clear_row       (read_addr),
    .rearm_valid     (rearm_valid),
    .rearm_disarm    (rearm_disarm),
    .rearm_index     (rearm_index),
    .rearm_entry     (rearm_entry),
    .candidate_valid (candidate_valid),
    .candidate_late  (candidate_late),
    .candidate_class (candidate_class),
    .candidate_macro (candidate_macro),
    .candidate_slot  (candidate_slot),
    .candidate_row   (candidate_row),
    .push            (push),
    .push_data       (push_data),
    .clear_loss      (clear_loss),
    .port_hold       (port_hold),
    .write_enable    (write_enable),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .write_mask      (write_mask)
  );

  // expiry stream
  tmr_expiry_fifo u_fifo (
    .clk       (core_clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .count     (fifo_count),
    .credit    (credit),
    .exp_valid (exp_valid),
    .exp_data  (exp_data)
  );

  // The flow stitches the chains and replaces this tie.
  assign scan_out = '0;

endmodule
