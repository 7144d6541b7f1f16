// Write-port merge of rearms, disarms and clears into masked macro writes
//
// Each macro takes one write a cycle, loaded here at a rising edge and written
// by the macro at the falling edge. A rearm held from the last edge goes first,
// then the clear of the candidate, then a new rearm, and a clear shares the
// write of a rearm to its own row. A rearm that loses is held for one edge. A
// candidate is pushed and cleared together, or dropped when a rearm of its entry
// has loaded since its read or when a held rearm of another row owns its port.
// A run of held rearms that reaches its fourth rearm asks for a gap in the
// rearm stream, so that held rearms own a port for at most eight merges.
module tmr_write_merge
  import tmr_pkg::*;
#(
  localparam int ROW_BITS = $clog2(ROWS),
  localparam int MACRO_BITS = $clog2(MACROS),
  localparam int SLOT_BITS = $clog2(SLOTS),
  localparam int ROW_WIDTH = SLOTS * ENTRY_WIDTH
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  // clearing pass
  input  logic                                clearing,
  input  logic [ROW_BITS-1:0]                 clear_row,

  // rearm from the partition input register
  input  logic                                rearm_valid,
  input  logic                                rearm_disarm,
  input  logic [INDEX_WIDTH-1:0]              rearm_index,
  input  logic [ENTRY_WIDTH-3:0]              rearm_entry,

  // candidate
  input  logic                                candidate_valid,
  input  logic [LATE_WIDTH-1:0]               candidate_late,
  input  logic [CLASS_WIDTH-1:0]              candidate_class,
  input  logic [MACRO_BITS-1:0]               candidate_macro,
  input  logic [SLOT_BITS-1:0]                candidate_slot,
  input  logic [ROW_BITS-1:0]                 candidate_row,

  // expiry FIFO
  output logic                                push,
  output logic [EXP_WIDTH-1:0]                push_data,

  // clear that lost its port, and gap request
  output logic                                clear_loss,
  output logic                                port_hold,

  // macro write ports
  output logic [MACROS-1:0]                   write_enable,
  output logic [MACROS-1:0][ROW_BITS-1:0]     write_addr,
  output logic [MACROS-1:0][ROW_WIDTH-1:0]    write_data,
  output logic [MACROS-1:0][ROW_WIDTH-1:0]    write_mask
);

  localparam int FIELD_WIDTH = ENTRY_WIDTH - 1;
  localparam int HISTORY = 5;
  localparam int RUN_GAP = 4;

  // new rearm
  logic [SLOT_BITS-1:0]   rearm_slot;
  logic [MACRO_BITS-1:0]  rearm_macro;
  logic [ROW_BITS-1:0]    rearm_row;
  logic                   rearm_armed;
  logic [FIELD_WIDTH-1:0] rearm_fields;

  assign rearm_slot = rearm_index[INDEX_WIDTH-1 -: SLOT_BITS];
  assign rearm_macro = rearm_index[ROW_BITS +: MACRO_BITS];
  assign rearm_row = rearm_index[ROW_BITS-1:0] ^ rearm_index[INDEX_WIDTH-1:ROW_BITS];
  assign rearm_armed = ~rearm_disarm;
  assign rearm_fields = rearm_disarm ? '0 : {1'b0, rearm_entry};

  // rearms of the last edges, newest first
  // Entry 0 is also the held rearm when it lost its port. The oldest entry is
  // kept only if it was held, because only then did it load after the read.
  logic [HISTORY-1:0]                  recent_valid;
  logic [HISTORY-1:0][INDEX_WIDTH-1:0] recent_index;
  logic [HISTORY-2:0]                  recent_held;
  logic [1:0]                          run_count;
  logic                                held_armed;
  logic [FIELD_WIDTH-1:0]              held_fields;

  logic                  held_valid;
  logic [SLOT_BITS-1:0]  held_slot;
  logic [MACRO_BITS-1:0] held_macro;
  logic [ROW_BITS-1:0]   held_row;

  assign held_valid = recent_held[0];
  assign held_slot = recent_index[0][INDEX_WIDTH-1 -: SLOT_BITS];
  assign held_macro = recent_index[0][ROW_BITS +: MACRO_BITS];
  assign held_row = recent_index[0][ROW_BITS-1:0] ^ recent_index[0][INDEX_WIDTH-1:ROW_BITS];

  // candidate connection bits
  logic [INDEX_WIDTH-1:0] candidate_index;

  assign candidate_index = {candidate_slot, candidate_macro, candidate_row ^ {candidate_slot, candidate_macro}};

  // rearm of the candidate entry since its read
  logic [HISTORY-1:0] recent_match;
  logic               superseded;

  for (genvar age = 0; age < HISTORY; age++) begin : g_match
    assign recent_match[age] = recent_valid[age] & (recent_index[age] == candidate_index);
  end

  assign superseded = (|recent_match) | (rearm_valid & (rearm_index == candidate_index));

  // port decisions
  logic clear_wanted;
  logic clear_lost;
  logic rearm_blocked;
  logic rearm_load;
  logic rearm_wait;

  assign clear_wanted = candidate_valid & ~superseded;
  assign clear_lost = held_valid & (held_macro == candidate_macro) & (held_row != candidate_row);
  assign push = clear_wanted & ~clear_lost;
  assign clear_loss = clear_wanted & clear_lost;

  // A new rearm never shares a write with the held one, because the two may
  // carry different fields and the data register has one field set.
  assign rearm_blocked = (held_valid & (held_macro == rearm_macro))
                       | (push & (candidate_macro == rearm_macro) & (candidate_row != rearm_row));
  assign rearm_load = rearm_valid & ~rearm_blocked;
  assign rearm_wait = rearm_valid & rearm_blocked;

  // A rearm held behind a clear starts a run of held rearms in its macro, which
  // a rearm into that macro at every edge would keep going. When the fourth
  // rearm of a run has to wait, we ask for a gap, which reaches the merge five
  // edges later and ends the run. Only a stream into one macro makes such a
  // run: rearms spread over the connections put four words in a row into one
  // macro of one partition too rarely to cost the rearm port anything.
  // run_count is the held rearm's place in its run less one, held at 3.
  logic held_same_macro;
  logic run_goes_on;

  assign held_same_macro = held_valid & (held_macro == rearm_macro);
  assign run_goes_on = rearm_wait & held_same_macro;
  assign port_hold = run_goes_on & (run_count == 2'(RUN_GAP - 2));

  // rearm history
  always_ff @(posedge clk) begin
    if (reset) begin
      recent_valid <= '0;
      recent_held <= '0;
    end else begin
      recent_valid <= {recent_valid[HISTORY-2] & recent_held[HISTORY-2], recent_valid[HISTORY-3:0], rearm_valid};
      recent_held <= {recent_held[HISTORY-3:0], rearm_wait};
    end
  end

  always_ff @(posedge clk) begin
    recent_index <= {recent_index[HISTORY-2:0], rearm_index};
    held_armed <= rearm_armed;
    held_fields <= rearm_fields;
    run_count <= ~run_goes_on ? 2'd0 : (&run_count) ? run_count : run_count + 2'd1;
  end

  // expiry word
  assign push_data = {1'b0, candidate_late, candidate_class, candidate_index};

  // write registers per macro
  // A write carries at most one rearm, so the bank keeps one field set for all
  // four slots, an armed bit per slot, and two mask bits per slot (armed bit and
  // the other fields). The macro pins are wired from these.
  // During reset the bank takes the clearing pass values, so the gate enable
  // that carries the reset also leaves every bank in a known state.
  logic pass;

  assign pass = reset | clearing;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_port
    logic                   held_here;
    logic                   clear_here;
    logic                   rearm_here;
    logic                   load;
    logic                   bank_clk;
    logic [SLOT_BITS-1:0]   source_slot;
    logic [ROW_BITS-1:0]    next_addr;
    logic [SLOTS-1:0]       next_armed;
    logic [FIELD_WIDTH-1:0] next_fields;
    logic [SLOTS-1:0]       next_armed_mask;
    logic [SLOTS-1:0]       next_field_mask;
    logic [ROW_BITS-1:0]    bank_addr;
    logic [SLOTS-1:0]       bank_armed;
    logic [FIELD_WIDTH-1:0] bank_fields;
    logic [SLOTS-1:0]       bank_armed_mask;
    logic [SLOTS-1:0]       bank_field_mask;

    assign held_here = held_valid & (held_macro == MACRO_BITS'(macro));
    assign clear_here = push & (candidate_macro == MACRO_BITS'(macro));
    assign rearm_here = held_here | (rearm_load & (rearm_macro == MACRO_BITS'(macro)));
    assign load = pass | clear_here | rearm_here;
    assign source_slot = held_here ? held_slot : rearm_slot;

    // next write
    always_comb begin
      next_addr = candidate_row;
      next_armed = '0;
      next_fields = held_here ? held_fields : rearm_fields;
      next_armed_mask = '0;
      next_field_mask = '0;
      if (clear_here) begin
        next_armed_mask[candidate_slot] = 1'b1;
      end
      if (rearm_here) begin
        next_addr = held_here ? held_row : rearm_row;
        next_armed[source_slot] = held_here ? held_armed : rearm_armed;
        next_armed_mask[source_slot] = 1'b1;
        next_field_mask[source_slot] = 1'b1;
      end
      if (pass) begin
        next_addr = clear_row;
        next_armed = '0;
        next_fields = '0;
        next_armed_mask = '1;
        next_field_mask = '1;
      end
    end

    tmr_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_addr <= next_addr;
      bank_armed <= next_armed;
      bank_fields <= next_fields;
      bank_armed_mask <= next_armed_mask;
      bank_field_mask <= next_field_mask;
    end

    // write enable, not gated
    always_ff @(posedge clk) begin
      if (reset) begin
        write_enable[macro] <= 1'b0;
      end else begin
        write_enable[macro] <= load;
      end
    end

    // macro pins
    assign write_addr[macro] = bank_addr;
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign write_data[macro][slot * ENTRY_WIDTH +: ENTRY_WIDTH] = {bank_armed[slot], bank_fields};
      assign write_mask[macro][slot * ENTRY_WIDTH +: ENTRY_WIDTH] = {bank_armed_mask[slot], {FIELD_WIDTH{bank_field_mask[slot]}}};
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (reset) !(clearing && (rearm_valid || candidate_valid)));

endmodule
