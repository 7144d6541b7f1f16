// Wrap-around compare of every lane against the time of its class
module tmr_compare
  import tmr_pkg::*;
#(
  localparam int ROW_BITS = $clog2(ROWS),
  localparam int READ_BITS = $clog2(SWEEP_CYCLES),
  localparam int ROW_WIDTH = SLOTS * ENTRY_WIDTH,
  localparam int LATENESS_WIDTH = TIME_WIDTH - 1
) (
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic [CLASSES*TIME_WIDTH-1:0]            class_time,

  // row on the read data
  input  logic [MACROS-1:0][ROW_WIDTH-1:0]         read_data,
  input  logic [READ_BITS-1:0]                     fetched_index,
  input  logic                                     fetched_live,

  // lane results
  output logic [COMPARES-1:0]                      lane_hit,
  output logic [COMPARES-1:0][LATENESS_WIDTH-1:0]  lane_late,
  output logic [COMPARES-1:0][CLASS_WIDTH-1:0]     lane_class,
  output logic [READ_BITS-1:0]                     compared_index
);

  for (genvar lane = 0; lane < COMPARES; lane++) begin : g_lane
    logic [ENTRY_WIDTH-1:0] entry;
    logic [CLASS_WIDTH-1:0] entry_class;
    logic [TIME_WIDTH-1:0]  deadline;
    logic [TIME_WIDTH-1:0]  now;
    logic [TIME_WIDTH-1:0]  elapsed;

    // lane entry
    // At 32 compares the macros of the other group still hold their last
    // read, so the lane takes the group that was read.
    if (READ_GROUPS == 1) begin : g_direct
      assign entry = read_data[lane / SLOTS][(lane % SLOTS) * ENTRY_WIDTH +: ENTRY_WIDTH];
    end else begin : g_grouped
      logic [READ_BITS-ROW_BITS-1:0] group;
      logic [$clog2(MACROS)-1:0]     macro;

      assign group = fetched_index[READ_BITS-1:ROW_BITS];
      assign macro = {group, ($clog2(MACROS_PER_READ))'(lane / SLOTS)};
      assign entry = read_data[macro][(lane % SLOTS) * ENTRY_WIDTH +: ENTRY_WIDTH];
    end

    // compare
    assign entry_class = entry[TIME_WIDTH +: CLASS_WIDTH];
    assign deadline = entry[TIME_WIDTH-1:0];
    assign now = class_time[entry_class * TIME_WIDTH +: TIME_WIDTH];
    assign elapsed = now - deadline;

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_hit[lane] <= 1'b0;
      end else begin
        lane_hit[lane] <= entry[ARMED_BIT] & ~elapsed[TIME_WIDTH-1] & fetched_live;
      end
    end

    always_ff @(posedge clk) begin
      lane_late[lane] <= elapsed[LATENESS_WIDTH-1:0];
      lane_class[lane] <= entry_class;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      compared_index <= '0;
    end else begin
      compared_index <= fetched_index;
    end
  end

endmodule
