// Merge properties checked against the writes seen at the macro ports
module tmr_write_merge_props
  import tmr_pkg::*;
#(
  localparam int ROW_BITS = $clog2(ROWS),
  localparam int MACRO_BITS = $clog2(MACROS),
  localparam int SLOT_BITS = $clog2(SLOTS),
  localparam int ROW_WIDTH = SLOTS * ENTRY_WIDTH
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   clearing,
  input  logic [ROW_BITS-1:0]    clear_row,
  input  logic                   rearm_valid,
  input  logic                   rearm_disarm,
  input  logic [INDEX_WIDTH-1:0] rearm_index,
  input  logic [ENTRY_WIDTH-3:0] rearm_entry,
  input  logic                   candidate_valid,
  input  logic [LATE_WIDTH-1:0]  candidate_late,
  input  logic [CLASS_WIDTH-1:0] candidate_class,
  input  logic [MACRO_BITS-1:0]  candidate_macro,
  input  logic [SLOT_BITS-1:0]   candidate_slot,
  input  logic [ROW_BITS-1:0]    candidate_row
);

  // Edges from the read of a row to the merge of its candidate
  localparam int READ_TO_MERGE = 4;

  localparam logic [ENTRY_WIDTH-1:0] REARM_MASK = '1;
  localparam logic [ENTRY_WIDTH-1:0] CLEAR_MASK = ENTRY_WIDTH'(1) << ARMED_BIT;
  localparam logic [ENTRY_WIDTH-1:0] SPARE_MASK = ENTRY_WIDTH'(1) << SPARE_BIT;

  typedef struct packed {
    logic [MACRO_BITS-1:0] macro;
    logic [ROW_BITS-1:0]   row;
    logic [SLOT_BITS-1:0]  slot;
  } place_t;

  typedef struct packed {
    logic                   valid;
    place_t                 place;
    logic [ENTRY_WIDTH-1:0] data;
  } rearm_t;

  // Entry placement as the interface defines it for conn[14:3]
  function automatic place_t place_of(input logic [INDEX_WIDTH-1:0] index);
    place_t place;
    place.slot = index[INDEX_WIDTH-1 -: SLOT_BITS];
    place.macro = index[ROW_BITS +: MACRO_BITS];
    place.row = index[ROW_BITS-1:0] ^ index[INDEX_WIDTH-1:ROW_BITS];
    return place;
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] index_of(input place_t place);
    logic [INDEX_WIDTH-ROW_BITS-1:0] upper;
    upper = {place.slot, place.macro};
    return {upper, place.row ^ upper};
  endfunction

  // merge under test
  logic                             push;
  logic [EXP_WIDTH-1:0]             push_data;
  logic                             clear_loss;
  logic                             port_hold;
  logic [MACROS-1:0]                write_enable;
  logic [MACROS-1:0][ROW_BITS-1:0]  write_addr;
  logic [MACROS-1:0][ROW_WIDTH-1:0] write_data;
  logic [MACROS-1:0][ROW_WIDTH-1:0] write_mask;

  tmr_write_merge u_merge (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .clearing        (clearing),
    .clear_row       (clear_row),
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

  // requests of this cycle
  rearm_t arriving;
  place_t candidate;

  assign arriving.valid = rearm_valid & ~reset;
  assign arriving.place = place_of(rearm_index);
  assign arriving.data = rearm_disarm ? '0 : {1'b1, 1'b0, rearm_entry};
  assign candidate = '{macro: candidate_macro, row: candidate_row, slot: candidate_slot};

  // requests of the last cycle
  logic   last_reset = 1'b1;
  logic   last_clearing;
  logic [ROW_BITS-1:0] last_clear_row;
  rearm_t last_arriving;
  rearm_t last_held;
  logic   last_candidate_valid;
  place_t last_candidate;
  logic   last_push;
  logic   last_clear_loss;
  logic   last_port_hold;
  logic   last_superseded;
  logic   last_port_taken;
  rearm_t held;
  logic   held_first;
  logic [2:0] run_place;
  logic [2:0] last_run_place;
  logic   superseded;
  logic   port_taken;

  always_ff @(posedge clk) begin
    last_reset <= reset;
    last_clearing <= clearing;
    last_clear_row <= clear_row;
    last_arriving <= arriving;
    last_held <= held;
    last_run_place <= run_place;
    last_candidate_valid <= candidate_valid & ~reset;
    last_candidate <= candidate;
    last_push <= push;
    last_clear_loss <= clear_loss;
    last_port_hold <= port_hold;
    last_superseded <= superseded;
    last_port_taken <= port_taken;
  end

  // reset first
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // sweep order
  // The clearing pass starts from row 0 after reset and takes no requests. The
  // read address then steps once a cycle, and the candidate of the row read at
  // edge e merges at edge e + 4.
  always_comb begin
    if (started && last_reset) begin
      assume (clearing);
      assume (clear_row == '0);
    end
    if (started && !last_reset) begin
      assume (!clearing || last_clearing);
      assume (clear_row == last_clear_row + 1'b1);
    end
    if (clearing) begin
      assume (!rearm_valid && !candidate_valid);
    end
    if (candidate_valid) begin
      assume (candidate_row == clear_row - ROW_BITS'(READ_TO_MERGE));
    end
  end

  // write slots loaded at the last edge
  // Slots are compared at fixed positions and then picked by place, which keeps
  // the solver away from shifts across all 1,024 port bits.
  logic [MACROS-1:0][SLOTS-1:0] held_found;
  logic [MACROS-1:0][SLOTS-1:0] arriving_found;
  logic [MACROS-1:0][SLOTS-1:0] clear_found;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_found
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      localparam place_t HERE = '{macro: MACRO_BITS'(macro), row: '0, slot: SLOT_BITS'(slot)};

      logic [ENTRY_WIDTH-1:0] mask;
      logic [ENTRY_WIDTH-1:0] data;

      assign mask = write_mask[macro][slot * ENTRY_WIDTH +: ENTRY_WIDTH];
      assign data = write_data[macro][slot * ENTRY_WIDTH +: ENTRY_WIDTH];

      assign held_found[macro][slot] = last_held.valid
                                     & (last_held.place.macro == HERE.macro) & (last_held.place.slot == HERE.slot)
                                     & write_enable[macro] & (write_addr[macro] == last_held.place.row)
                                     & (mask == REARM_MASK) & (data == last_held.data);
      assign arriving_found[macro][slot] = last_arriving.valid
                                         & (last_arriving.place.macro == HERE.macro) & (last_arriving.place.slot == HERE.slot)
                                         & write_enable[macro] & (write_addr[macro] == last_arriving.place.row)
                                         & (mask == REARM_MASK) & (data == last_arriving.data);
      assign clear_found[macro][slot] = last_candidate_valid
                                      & (last_candidate.macro == HERE.macro) & (last_candidate.slot == HERE.slot)
                                      & write_enable[macro] & (write_addr[macro] == last_candidate.row)
                                      & ((mask | SPARE_MASK) == (CLEAR_MASK | SPARE_MASK)) & ~(|(mask & data));
    end
  end

  // Two rearms never share a write, so an arriving rearm in the macro of the
  // held one cannot have been written with it.
  logic held_written;
  logic arriving_written;
  logic clear_written;

  assign held_written = |held_found;
  assign arriving_written = (|arriving_found) & ~(last_held.valid & (last_held.place.macro == last_arriving.place.macro));
  assign clear_written = |clear_found;

  // rearm held now, and whether it is the first of a run in its macro
  assign held.valid = last_arriving.valid & ~arriving_written & ~last_reset;
  assign held.place = last_arriving.place;
  assign held.data = last_arriving.data;
  assign held_first = ~(last_held.valid & (last_held.place.macro == held.place.macro));

  // place of the held rearm in its run of held rearms in one macro, counted up to 4
  assign run_place = ~held.valid ? 3'd0
                   : held_first ? 3'd1
                   : (last_run_place == 3'd4) ? 3'd4 : last_run_place + 3'd1;

  // rearm writes of the last edges, newest first
  localparam int HISTORY = READ_TO_MERGE - 1;

  rearm_t [HISTORY-1:0] held_history;
  rearm_t [HISTORY-1:0] arriving_history;
  rearm_t               held_now;
  rearm_t               arriving_now;

  always_comb begin
    held_now = last_held;
    held_now.valid = last_held.valid & held_written & ~last_reset;
    arriving_now = last_arriving;
    arriving_now.valid = arriving_written & ~last_reset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_history <= '0;
      arriving_history <= '0;
    end else begin
      held_history <= {held_history[HISTORY-2:0], held_now};
      arriving_history <= {arriving_history[HISTORY-2:0], arriving_now};
    end
  end

  // Reference drop rules: a rearm of the entry loads at an edge from the read
  // to this merge, or arrives now, or the held rearm of another row owns the port.
  logic [HISTORY-1:0] history_match;

  for (genvar age = 0; age < HISTORY; age++) begin : g_history
    assign history_match[age] = (held_history[age].valid & (held_history[age].place == candidate))
                              | (arriving_history[age].valid & (arriving_history[age].place == candidate));
  end

  assign superseded = (|history_match)
                    | (held_now.valid & (held_now.place == candidate))
                    | (arriving_now.valid & (arriving_now.place == candidate))
                    | (held.valid & (held.place == candidate))
                    | (arriving.valid & (arriving.place == candidate));
  assign port_taken = held.valid & (held.place.macro == candidate.macro) & (held.place.row != candidate.row);

  // checks after every edge that was not a reset
  logic checking;

  assign checking = started & ~last_reset;

  // one write per macro port
  // Outside the pass every masked slot belongs to the held rearm, to the
  // arriving rearm when it was written, or to the pushed clear, and all of
  // them name the row on the port.
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_port
    localparam logic [MACRO_BITS-1:0] MACRO = MACRO_BITS'(macro);

    logic             held_here;
    logic             arriving_here;
    logic             clear_here;
    logic [SLOTS-1:0] rearm_slot;
    logic [SLOTS-1:0] clear_slot;
    logic [SLOTS-1:0] slot_ok;
    logic [SLOTS-1:0] field_slot;
    logic [SLOTS-1:0] spare_zero;
    logic             row_ok;

    assign held_here = held_now.valid & (held_now.place.macro == MACRO);
    assign arriving_here = arriving_now.valid & (arriving_now.place.macro == MACRO);
    assign clear_here = last_push & (last_candidate.macro == MACRO);

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic [ENTRY_WIDTH-1:0] mask;

      assign mask = write_mask[macro][slot * ENTRY_WIDTH +: ENTRY_WIDTH];
      assign rearm_slot[slot] = (held_here & (held_now.place.slot == SLOT_BITS'(slot)))
                              | (arriving_here & (arriving_now.place.slot == SLOT_BITS'(slot)));
      assign clear_slot[slot] = clear_here & (last_candidate.slot == SLOT_BITS'(slot));
      assign field_slot[slot] = |mask[SPARE_BIT-1:0];
      // the base revision always writes the spare bit as 0
      assign spare_zero[slot] = ~mask[SPARE_BIT] | ~write_data[macro][slot * ENTRY_WIDTH + SPARE_BIT];

      // A clear may also write the spare bit.
      assign slot_ok[slot] = rearm_slot[slot] ? mask == REARM_MASK
                           : clear_slot[slot] ? (mask | SPARE_MASK) == (CLEAR_MASK | SPARE_MASK)
                           : mask == '0;
    end

    assign row_ok = (~held_here | (write_addr[macro] == held_now.place.row))
                  & (~arriving_here | (write_addr[macro] == arriving_now.place.row))
                  & (~clear_here | (write_addr[macro] == last_candidate.row));

    always_comb begin
      if (checking && !last_clearing) begin
        port_one_rearm: assert ((field_slot & (field_slot - 1'b1)) == '0);
        port_no_idle_write: assert (write_enable[macro] == (|{rearm_slot, clear_slot}));
        if (write_enable[macro]) begin
          spare_written_zero: assert (&spare_zero);
          port_slot_masks: assert (&slot_ok);
          port_one_row: assert (row_ok);
        end
      end
      if (checking && last_clearing) begin
        pass_write: assert (write_enable[macro] && write_addr[macro] == last_clear_row
                            && write_mask[macro] == '1 && write_data[macro] == '0);
      end
    end
  end

  // held rearms, clear against rearm, expiry word
  always_comb begin
    if (checking) begin
      // The induction needs this link, because a held rearm can follow another
      // without end and the two views would otherwise drift apart.
      held_matches_merge: assert (u_merge.held_valid == held.valid);
      if (last_held.valid) begin
        held_written_next: assert (held_written);
      end
      held_at_most_one: assert (!(held.valid && last_held.valid && !held_written));
      if (last_candidate_valid && !last_superseded && !last_port_taken) begin
        clear_wins: assert (last_push && clear_written);
      end
      if (!last_clearing) begin
        push_iff_clear: assert (last_push == clear_written);
      end
      if (last_candidate_valid && last_superseded) begin
        dropped_when_superseded: assert (!last_push && !clear_written && !last_clear_loss);
      end
      if (last_port_taken) begin
        dropped_when_port_taken: assert (!last_push);
      end
      if (!last_superseded) begin
        clear_loss_when_lost: assert (last_clear_loss == (last_candidate_valid & last_port_taken));
      end
      hold_on_fourth: assert (last_port_hold == (run_place == 3'd4 && last_run_place == 3'd3));
      run_count_matches: assert (u_merge.run_count == ((run_place == 3'd0) ? 2'd0 : 2'(run_place - 3'd1)));
    end
    if (!reset && push) begin
      push_needs_candidate: assert (candidate_valid);
      push_word: assert (push_data == {1'b0, candidate_late, candidate_class, index_of(candidate)});
    end
  end

  // reachability of the cases above
  always_comb begin
    if (checking && !clearing && !reset) begin
      cover_port_taken: cover (candidate_valid && !superseded && port_taken);
      cover_read_edge_write: cover (candidate_valid && held_history[HISTORY-1].valid
                                    && held_history[HISTORY-1].place == candidate && history_match == 3'b100);
      cover_shared_row: cover (last_push && arriving_now.valid && arriving_now.place.macro == last_candidate.macro
                               && arriving_now.place.row == last_candidate.row);
      cover_held_by_clear: cover (last_push && held.valid && held.place.macro == last_candidate.macro);
      cover_two_writes: cover (held_now.valid && arriving_now.valid);
      cover_hold_on_fourth: cover (last_port_hold);
      cover_third_without_hold: cover (run_place == 3'd3 && !last_port_hold);
    end
  end

endmodule
