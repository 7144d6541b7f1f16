// Hit extraction: one candidate from each row read
//
// Two stages of 8-way tournaments pick, among the lanes that hit, the one with
// the greatest lateness and the lowest lane among equals: first within each
// group of 8 lanes, then over the group winners. The second stage also decides
// whether the row may use the FIFO now. A row with a hit that finds no room, or
// that was served while another row still waits unserved, is marked waiting,
// and served bits are cleared once no row waits unserved. A candidate that
// loses its write port at the merge leaves its row waiting and unserved.
module tmr_hit_extract
  import tmr_pkg::*;
#(
  localparam int ROW_BITS = $clog2(ROWS),
  localparam int READ_BITS = $clog2(SWEEP_CYCLES),
  localparam int LANE_BITS = $clog2(COMPARES),
  localparam int MACRO_BITS = $clog2(MACROS),
  localparam int SLOT_BITS = $clog2(SLOTS),
  localparam int LATENESS_WIDTH = TIME_WIDTH - 1,
  localparam int COUNT_BITS = $clog2(EXPIRY_FIFO_DEPTH + 1)
) (
  input  logic                                     clk,
  input  logic                                     reset,

  // lane results
  input  logic [COMPARES-1:0]                      lane_hit,
  input  logic [COMPARES-1:0][LATENESS_WIDTH-1:0]  lane_late,
  input  logic [COMPARES-1:0][CLASS_WIDTH-1:0]     lane_class,
  input  logic [READ_BITS-1:0]                     compared_index,

  // FIFO room
  input  logic [COUNT_BITS-1:0]                    fifo_count,

  // candidate that lost its write port
  input  logic                                     candidate_lost,

  // candidate
  output logic                                     candidate_valid,
  output logic                                     candidate_repeat,
  output logic [LATE_WIDTH-1:0]                    candidate_late,
  output logic [CLASS_WIDTH-1:0]                   candidate_class,
  output logic [MACRO_BITS-1:0]                    candidate_macro,
  output logic [SLOT_BITS-1:0]                     candidate_slot,
  output logic [ROW_BITS-1:0]                      candidate_row
);

  localparam int FAN_IN = 8;
  localparam int GROUPS = COMPARES / FAN_IN;

  typedef struct packed {
    logic                      valid;
    logic [LATENESS_WIDTH-1:0] late;
    logic [CLASS_WIDTH-1:0]    rate_class;
    logic [LANE_BITS-1:0]      lane;
  } record_t;

  localparam int KEY_WIDTH = 1 + LATENESS_WIDTH;
  localparam int RECORD_WIDTH = $bits(record_t);

  // Greatest {valid, late}; the lower position wins a tie.
  function automatic record_t most_late(input record_t [FAN_IN-1:0] records);
    record_t best [FAN_IN];
    for (int position = 0; position < FAN_IN; position++) begin
      best[position] = records[position];
    end
    for (int step = 1; step < FAN_IN; step = step * 2) begin
      for (int position = 0; position < FAN_IN; position = position + 2 * step) begin
        if (best[position + step][RECORD_WIDTH-1 -: KEY_WIDTH] > best[position][RECORD_WIDTH-1 -: KEY_WIDTH]) begin
          best[position] = best[position + step];
        end
      end
    end
    return best[0];
  endfunction

  record_t [GROUPS-1:0] group_best;
  logic    [GROUPS-1:0] group_valid;
  logic [READ_BITS-1:0] grouped_index;

  // group winners
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    record_t [FAN_IN-1:0] lanes;

    for (genvar position = 0; position < FAN_IN; position++) begin : g_lane
      localparam int LANE = group * FAN_IN + position;

      assign lanes[position] = {lane_hit[LANE], lane_late[LANE], lane_class[LANE], LANE_BITS'(LANE)};
    end

    always_ff @(posedge clk) begin
      group_best[group] <= most_late(lanes);
      if (reset) begin
        group_best[group].valid <= 1'b0;
      end
    end

    assign group_valid[group] = group_best[group].valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grouped_index <= '0;
    end else begin
      grouped_index <= compared_index;
    end
  end

  // row winner
  record_t [FAN_IN-1:0] groups;

  // The valid bit of the winner equals row_hit, which we take from a plain OR
  // to keep the tournament out of the take decision.
  /* verilator lint_off UNUSEDSIGNAL */
  record_t              best;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar position = 0; position < FAN_IN; position++) begin : g_pad
    if (position < GROUPS) begin : g_used
      assign groups[position] = group_best[position];
    end else begin : g_unused
      assign groups[position] = '0;
    end
  end

  assign best = most_late(groups);

  // row fairness and FIFO room
  // The candidate registered now is pushed at the next edge, so it still
  // counts against the room.
  logic [SWEEP_CYCLES-1:0] served;
  logic [SWEEP_CYCLES-1:0] waiting;
  logic                    row_hit;
  logic                    room;
  logic                    someone_waiting;
  logic                    take;
  logic [READ_BITS-1:0]    candidate_read;
  logic [SWEEP_CYCLES-1:0] lost;

  assign row_hit = |group_valid;
  assign room = COUNT_BITS'(fifo_count + COUNT_BITS'(candidate_valid)) < COUNT_BITS'(EXPIRY_FIFO_DEPTH);
  assign someone_waiting = |(waiting & ~served);
  assign take = row_hit & room & (~served[grouped_index] | ~someone_waiting);

  // A row read without a hit stops waiting. Otherwise a row whose entries were
  // rearmed while it waited would pass over every served row for good.
  always_ff @(posedge clk) begin
    if (reset) begin
      served <= '0;
      waiting <= '0;
    end else begin
      if (~someone_waiting) begin
        served <= '0;
      end
      if (take) begin
        served[grouped_index] <= 1'b1;
      end
      waiting[grouped_index] <= row_hit & ~take;
      if (candidate_lost) begin
        served[candidate_read] <= 1'b0;
        waiting[candidate_read] <= 1'b1;
      end
    end
  end

  // rows whose last candidate lost its port
  always_ff @(posedge clk) begin
    if (reset) begin
      lost <= '0;
    end else begin
      if (~row_hit) begin
        lost[grouped_index] <= 1'b0;
      end
      if (candidate_valid) begin
        lost[candidate_read] <= candidate_lost;
      end
    end
  end

  // candidate
  logic [MACRO_BITS-1:0] best_macro;

  if (READ_GROUPS == 1) begin : g_direct
    assign best_macro = best.lane[LANE_BITS-1:SLOT_BITS];
  end else begin : g_grouped
    assign best_macro = {grouped_index[READ_BITS-1:ROW_BITS], best.lane[LANE_BITS-1:SLOT_BITS]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (|best.late[LATENESS_WIDTH-1:LATE_WIDTH]) begin
      candidate_late <= '1;
    end else begin
      candidate_late <= best.late[LATE_WIDTH-1:0];
    end
    candidate_class <= best.rate_class;
    candidate_macro <= best_macro;
    candidate_slot <= best.lane[SLOT_BITS-1:0];
    candidate_row <= grouped_index[ROW_BITS-1:0];
    candidate_read <= grouped_index;
    candidate_repeat <= lost[grouped_index];
  end

endmodule
