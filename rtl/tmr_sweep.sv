// Row sweep, clearing pass and rearm hold of one partition
//
// The read counter steps every cycle and never stalls. Its low six bits are the
// row address of every macro, and at 32 compares its top bit picks the group of
// macros that is read. The first 64 counts after reset are the clearing pass,
// whose reads are not live. req_hold covers reset, the pass, one cycle to end a
// run of held rearms, and two cycles one sweep after a row's clear lost its
// write port a second time.
module tmr_sweep
  import tmr_pkg::*;
#(
  localparam int ROW_BITS = $clog2(ROWS),
  localparam int READ_BITS = $clog2(SWEEP_CYCLES)
) (
  input  logic                 clk,
  input  logic                 reset,

  // memory reads
  output logic [MACROS-1:0]    read_enable,
  output logic [ROW_BITS-1:0]  read_addr,
  output logic [READ_BITS-1:0] fetched_index,
  output logic                 fetched_live,

  // clearing pass
  output logic                 clearing,

  // rearm hold
  input  logic                 clear_loss,
  input  logic                 candidate_repeat,
  input  logic                 port_hold,
  output logic                 req_hold
);

  // req_hold after edge h stops the merge at h + HOLD_TO_ACCEPT + REARM_TO_MERGE
  localparam int HOLD_LEAD = HOLD_TO_ACCEPT + REARM_TO_MERGE + 1;

  logic [READ_BITS-1:0] read_index;
  logic                 record_pending;
  logic [READ_BITS-1:0] record_mark;
  logic                 record_loss;
  logic                 hold_start;
  logic                 hold_tail;

  // read counter and clearing pass
  always_ff @(posedge clk) begin
    if (reset) begin
      read_index <= '0;
      clearing <= 1'b1;
    end else begin
      read_index <= read_index + 1'b1;
      if (read_addr == ROW_BITS'(ROWS - 1)) begin
        clearing <= 1'b0;
      end
    end
  end

  assign read_addr = read_index[ROW_BITS-1:0];

  // read enables
  if (READ_GROUPS == 1) begin : g_all_macros
    assign read_enable = '1;
  end else begin : g_one_group
    for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
      assign read_enable[macro] = read_index[READ_BITS-1:ROW_BITS] == (READ_BITS - ROW_BITS)'(macro / MACROS_PER_READ);
    end
  end

  // row now on the read data
  // A row read during the pass is written only after that read, so it is not live.
  always_ff @(posedge clk) begin
    if (reset) begin
      fetched_index <= '0;
      fetched_live <= 1'b0;
    end else begin
      fetched_index <= read_index;
      fetched_live <= ~clearing;
    end
  end

  // lost clear record
  // A row whose clear loses its port again at its next read is recorded. We
  // keep the counter of the merge edge where the clear lost. The counter
  // returns to that value at the same row's next merge, one sweep later, and
  // we blank that merge and the one before it. Further losses are ignored
  // until then, so the hold comes at most once a sweep.
  assign record_loss = clear_loss & candidate_repeat;
  assign hold_start = record_pending & (read_index == record_mark - READ_BITS'(HOLD_LEAD));

  always_ff @(posedge clk) begin
    if (record_loss & ~record_pending) begin
      record_mark <= read_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_pending <= 1'b0;
      hold_tail <= 1'b0;
      req_hold <= 1'b1;
    end else begin
      if (record_loss & ~record_pending) begin
        record_pending <= 1'b1;
      end else if (read_index == record_mark) begin
        record_pending <= 1'b0;
      end
      hold_tail <= hold_start;
      req_hold <= clearing | hold_start | hold_tail | port_hold;
    end
  end

endmodule
