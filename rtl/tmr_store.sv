// Retransmission timer store
module tmr_store
  import tmr_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,

  // rearm requests
  input  logic                     rearm_valid,
  output logic                     rearm_ready,
  input  logic [REARM_WIDTH-1:0]   rearm_data,

  // expiry reports
  output logic                     expiry_valid,
  input  logic                     expiry_ready,
  output logic [EXPIRY_WIDTH-1:0]  expiry_data,

  // receive bus passing through
  input  logic [RXBUS_WIDTH-1:0]   rxbus_in,
  output logic [RXBUS_WIDTH-1:0]   rxbus_out,

  // APB4
  input  logic                     apb_pclk,
  input  logic                     apb_presetn,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  input  logic [3:0]               apb_pstrb,
  input  logic [2:0]               apb_pprot,
  output logic                     apb_pready,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pslverr,

  // scan
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // core reset
  logic reset_ahead;
  logic reset;

  tmr_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .reset_ahead (reset_ahead),
    .reset       (reset)
  );

  // Each partition registers rst_n once more, so it enters and leaves reset
  // two edges after the top.
  logic partition_rst_n;

  always_ff @(posedge core_clk) begin
    partition_rst_n <= ~reset;
  end

  // APB protection is not checked
  logic unused_protection;

  assign unused_protection = ^apb_pprot;

  // class clocks
  logic [CLASSES-1:0][RATE_WIDTH-1:0] rate;
  logic [CLASSES-1:0][TIME_WIDTH-1:0] class_time;

  for (genvar k = 0; k < CLASSES; k++) begin : g_class
    tmr_class_clock u_class_clock (
      .core_clk   (core_clk),
      .reset      (reset),
      .rate       (rate[k]),
      .class_time (class_time[k])
    );
  end

  // rearm front end
  logic [PARTITIONS-1:0]                  req_valid;
  logic [PARTITIONS-1:0]                  req_disarm;
  logic [PARTITIONS-1:0][INDEX_WIDTH-1:0] req_index;
  logic [PARTITIONS-1:0][ENTRY_WIDTH-3:0] req_entry;
  logic [PARTITIONS-1:0]                  req_hold;
  logic                                   dropped;
  logic                                   clear_done;

  tmr_rearm_front u_rearm_front (
    .core_clk    (core_clk),
    .reset_ahead (reset_ahead),
    .reset       (reset),
    .scan_en     (scan_en),
    .rearm_valid (rearm_valid),
    .rearm_ready (rearm_ready),
    .rearm_data  (rearm_data),
    .class_time  (class_time),
    .req_valid   (req_valid),
    .req_disarm  (req_disarm),
    .req_index   (req_index),
    .req_entry   (req_entry),
    .req_hold    (req_hold),
    .dropped     (dropped),
    .clear_done  (clear_done)
  );

  // expiry merge
  logic [PARTITIONS-1:0]                exp_valid;
  logic [PARTITIONS-1:0][EXP_WIDTH-1:0] exp_data;
  logic [PARTITIONS-1:0]                exp_credit;

  tmr_expiry_merge u_expiry_merge (
    .core_clk     (core_clk),
    .reset_ahead  (reset_ahead),
    .reset        (reset),
    .scan_en      (scan_en),
    .exp_valid    (exp_valid),
    .exp_data     (exp_data),
    .exp_credit   (exp_credit),
    .expiry_valid (expiry_valid),
    .expiry_ready (expiry_ready),
    .expiry_data  (expiry_data)
  );

  // APB bridge and registers
  logic        access;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;
  logic [31:0] read_data;
  logic        read_error;

  tmr_apb_bridge u_apb_bridge (
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pready     (apb_pready),
    .apb_prdata     (apb_prdata),
    .apb_pslverr    (apb_pslverr),
    .core_clk       (core_clk),
    .reset          (reset),
    .clear_done     (clear_done),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_strobe  (access_strobe),
    .read_data      (read_data),
    .error          (read_error)
  );

  tmr_regs u_regs (
    .core_clk   (core_clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .access     (access),
    .write      (access_write),
    .address    (access_address),
    .write_data (access_data),
    .strobe     (access_strobe),
    .read_data  (read_data),
    .error      (read_error),
    .dropped    (dropped),
    .clear_done (clear_done),
    .class_time (class_time),
    .rate       (rate)
  );

  // through bus
  tmr_rxbus_pipe u_rxbus_pipe (
    .core_clk  (core_clk),
    .rxbus_in  (rxbus_in),
    .rxbus_out (rxbus_out)
  );

  // warning windows are zero in the base revision
  logic [CLASSES-1:0][WINDOW_WIDTH-1:0] warn_window;

  assign warn_window = '0;

  // Scan runs from scan_in through the partitions in floorplan order, with a
  // lockup latch between neighbours because each partition has its own clock
  // tree. The flow stitches the top's own flops in between u_part7 and scan_out.
  logic [PARTITIONS-1:0][SCAN_CHAINS-1:0] part_scan_in;
  logic [PARTITIONS-1:0][SCAN_CHAINS-1:0] part_scan_out;

  assign part_scan_in[0] = scan_in;
  assign scan_out = part_scan_out[PARTITIONS-1];

  tmr_partition u_part0 (
    .core_clk    (core_clk),
    .rst_n       (partition_rst_n),
    .class_time  (class_time),
    .warn_window (warn_window),
    .req_valid   (req_valid[0]),
    .req_disarm  (req_disarm[0]),
    .req_index   (req_index[0]),
    .req_entry   (req_entry[0]),
    .req_hold    (req_hold[0]),
    .exp_valid   (exp_valid[0]),
    .exp_data    (exp_data[0]),
    .exp_credit  (exp_credit[0]),
    .scan_en     (scan_en),
    .scan_in     (part_scan_in[0]),
    .scan_out    (part_scan_out[0])
  );

  tmr_scan_lockup #(
    .WIDTH (SCAN_CHAINS)
  ) scan_lockup_part1 (
    .clk      (core_clk),
    .scan_in  (part_scan_out[0]),
    .scan_out (part_scan_in[1])
  );

  tmr_partition u_part1 (
    .core_clk    (core_clk),
    .rst_n       (partition_rst_n),
    .class_time  (class_time),
    .warn_window (warn_window),
    .req_valid   (req_valid[1]),
    .req_disarm  (req_disarm[1]),
    .req_index   (req_index[1]),
    .req_entry   (req_entry[1]),
    .req_hold    (req_hold[1]),
    .exp_valid   (exp_valid[1]),
    .exp_data    (exp_data[1]),
    .exp_credit  (exp_credit[1]),
    .scan_en     (scan_en),
    .scan_in     (part_scan_in[1]),
    .scan_out    (part_scan_out[1])
  );

  tmr_scan_lockup #(
    .WIDTH (SCAN_CHAINS)
  ) scan_lockup_part2 (
    .clk      (core_clk),
    .scan_in  (part_scan_out[1]),
    .scan_out (part_scan_in[2])
  );

  tmr_partition u_part2 (
    .core_clk    (core_clk),
    .rst_n       (partition_rst_n),
    .class_time  (class_time),
    .warn_window (warn_window),
    .req_valid   (req_valid[2]),
    .req_disarm  (req_disarm[2]),
    .req_index   (req_index[2]),
    .req_entry   (req_entry[2]),
    .req_hold    (req_hold[2]),
    .exp_valid   (exp_valid[2]),
    .exp_data    (exp_data[2]),
    .exp_credit  (exp_credit[2]),
    .scan_en     (scan_en),
    .scan_in     (part_scan_in[2]),
    .scan_out    (part_scan_out[2])
  );

  tmr_scan_lockup #(
    .WIDTH (SCAN_CHAINS)
  ) scan_lockup_part3 (
    .clk      (core_clk),
    .scan_in  (part_scan_out[2]),
    .scan_out (part_scan_in[3])
  );

  tmr_partition u_part3 (
    .core_clk    (core_clk),
    .rst_n       (partition_rst_n),
    .class_time  (class_time),
    .warn_window (warn_window),
    .req_valid   (req_valid[3]),
    .req_disarm  (req_disarm[3]),
    .req_index   (req_index[3]),
    .req_entry   (req_entry[3]),
    .req_hold    (req_hold[3]),
    .exp_valid   (exp_valid[3]),
    .exp_data    (exp_data[3]),
    .exp_credit  (exp_credit[3]),
    .scan_en     (scan_en),
    .scan_in     (part_scan_in[3]),
    .scan_out    (part_scan_out[3])
  );

  tmr_scan_lockup #(
    .WIDTH (SCAN_CHAINS)
  ) scan_lockup_part4 (
    .clk      (core_clk),
    .scan_in  (part_scan_out[3]),
    .scan_out (part_scan_in[4])
  );

  tmr_partition u_part4 (
    .core_clk    (core_clk),
    .rst_n       (partition_rst_n),
    .class_time  (class_time),
    .warn_window (warn_window),
    .req_valid   (req_valid[4]),
    .req_disarm  (req_disarm[4]),
    .req_index   (req_index[4]),
    .req_entry   (req_entry[4]),
    .req_hold    (req_hold[4]),
    .exp_valid   (exp_valid[4]),
    .exp_data    (exp_data[4]),
    .exp_credit  (exp_credit[4]),
    .scan_en     (scan_en),
    .scan_in     (part_scan_in[4]),
    .scan_out    (part_scan_out[4])
  );

  tmr_scan_lockup #(
    .WIDTH (SCAN_CHAINS)
  ) scan_lockup_part5 (
    .clk      (core_clk),
    .scan_in  (part_scan_out[4]),
    .scan_out (part_scan_in[5])
  );

  tmr_partition u_part5 (
    .core_clk    (core_clk),
    .rst_n       (partition_rst_n),
    .class_time  (class_time),
    .warn_window (warn_window),
    .req_valid   (req_valid[5]),
    .req_disarm  (req_disarm[5]),
    .req_index   (req_index[5]),
    .req_entry   (req_entry[5]),
    .req_hold    (req_hold[5]),
    .exp_valid   (exp_valid[5]),
    .exp_data    (exp_data[5]),
    .exp_credit  (exp_credit[5]),
    .scan_en     (scan_en),
    .scan_in     (part_scan_in[5]),
    .scan_out    (part_scan_out[5])
  );

  tmr_scan_lockup #(
    .WIDTH (SCAN_CHAINS)
  ) scan_lockup_part6 (
    .clk      (core_clk),
    .scan_in  (part_scan_out[5]),
    .scan_out (part_scan_in[6])
  );

  tmr_partition u_part6 (
    .core_clk    (core_clk),
    .rst_n       (partition_rst_n),
    .class_time  (class_time),
    .warn_window (warn_window),
    .req_valid   (req_valid[6]),
    .req_disarm  (req_disarm[6]),
    .req_index   (req_index[6]),
    .req_entry   (req_entry[6]),
    .req_hold    (req_hold[6]),
    .exp_valid   (exp_valid[6]),
    .exp_data    (exp_data[6]),
    .exp_credit  (exp_credit[6]),
    .scan_en     (scan_en),
    .scan_in     (part_scan_in[6]),
    .scan_out    (part_scan_out[6])
  );

  tmr_scan_lockup #(
    .WIDTH (SCAN_CHAINS)
  ) scan_lockup_part7 (
    .clk      (core_clk),
    .scan_in  (part_scan_out[6]),
    .scan_out (part_scan_in[7])
  );

  tmr_partition u_part7 (
    .core_clk    (core_clk),
    .rst_n       (partition_rst_n),
    .class_time  (class_time),
    .warn_window (warn_window),
    .req_valid   (req_valid[7]),
    .req_disarm  (req_disarm[7]),
    .req_index   (req_index[7]),
    .req_entry   (req_entry[7]),
    .req_hold    (req_hold[7]),
    .exp_valid   (exp_valid[7]),
    .exp_data    (exp_data[7]),
    .exp_credit  (exp_credit[7]),
    .scan_en     (scan_en),
    .scan_in     (part_scan_in[7]),
    .scan_out    (part_scan_out[7])
  );

endmodule
