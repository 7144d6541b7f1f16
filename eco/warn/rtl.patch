diff -ruN a/rtl/tmr_compare.sv b/rtl/tmr_compare.sv
--- a/rtl/tmr_compare.sv
+++ b/rtl/tmr_compare.sv
@@ -1,4 +1,5 @@
-// Wrap-around compare of every lane against the time of its class
+// Wrap-around compare of every lane against the time of its class and the far end of its
+// warning window
 module tmr_compare
   import tmr_pkg::*;
 #(
@@ -10,6 +11,7 @@
   input  logic                                     clk,
   input  logic                                     reset,
   input  logic [CLASSES*TIME_WIDTH-1:0]            class_time,
+  input  logic [CLASSES*TIME_WIDTH-1:0]            class_edge,
 
   // row on the read data
   input  logic [MACROS-1:0][ROW_WIDTH-1:0]         read_data,
@@ -18,17 +20,22 @@
 
   // lane results
   output logic [COMPARES-1:0]                      lane_hit,
+  output logic [COMPARES-1:0]                      lane_warn,
   output logic [COMPARES-1:0][LATENESS_WIDTH-1:0]  lane_late,
   output logic [COMPARES-1:0][CLASS_WIDTH-1:0]     lane_class,
   output logic [READ_BITS-1:0]                     compared_index
 );
 
   for (genvar lane = 0; lane < COMPARES; lane++) begin : g_lane
-    logic [ENTRY_WIDTH-1:0] entry;
-    logic [CLASS_WIDTH-1:0] entry_class;
-    logic [TIME_WIDTH-1:0]  deadline;
-    logic [TIME_WIDTH-1:0]  now;
-    logic [TIME_WIDTH-1:0]  elapsed;
+    logic [ENTRY_WIDTH-1:0]  entry;
+    logic [CLASS_WIDTH-1:0]  entry_class;
+    logic [CLASSES-1:0]      class_hot;
+    logic [TIME_WIDTH-1:0]   deadline;
+    logic [TIME_WIDTH-1:0]   now;
+    logic [TIME_WIDTH-1:0]   far_end;
+    logic [TIME_WIDTH-1:0]   elapsed;
+    logic                    beyond;
+    logic                    in_window;
 
     // lane entry
     // At 32 compares the macros of the other group still hold their last
@@ -44,17 +51,53 @@
       assign entry = read_data[macro][(lane % SLOTS) * ENTRY_WIDTH +: ENTRY_WIDTH];
     end
 
-    // compare
     assign entry_class = entry[TIME_WIDTH +: CLASS_WIDTH];
     assign deadline = entry[TIME_WIDTH-1:0];
-    assign now = class_time[entry_class * TIME_WIDTH +: TIME_WIDTH];
-    assign elapsed = now - deadline;
+
+    // class time and window end
+    // One decode of the class drives both selects as AND-OR terms, which
+    // synthesizes to less area than two indexed part-selects.
+    always_comb begin
+      now = '0;
+      far_end = '0;
+      for (int k = 0; k < CLASSES; k++) begin
+        class_hot[k] = entry_class == CLASS_WIDTH'(k);
+        now = now | ({TIME_WIDTH{class_hot[k]}} & class_time[k * TIME_WIDTH +: TIME_WIDTH]);
+        far_end = far_end | ({TIME_WIDTH{class_hot[k]}} & class_edge[k * TIME_WIDTH +: TIME_WIDTH]);
+      end
+    end
+
+    // lateness and window test
+    // The subtract is written as a ripple chain, because it came out smaller
+    // than the operator at synthesis, and the window's subtract beside it has
+    // the same form; the two run side by side. For an entry that has not expired (elapsed
+    // negative), far_end - deadline is its window less its remaining ticks,
+    // which is negative exactly when the remaining time exceeds the window, so
+    // the entry is in its window when that sign is clear: remaining time from
+    // 1 to the window.
+    logic [TIME_WIDTH:0] borrow;
+    logic [TIME_WIDTH:0] edge_borrow;
+
+    assign borrow[0] = 1'b1;
+    assign edge_borrow[0] = 1'b1;
+    for (genvar position = 0; position < TIME_WIDTH; position++) begin : g_subtract
+      assign elapsed[position] = now[position] ^ ~deadline[position] ^ borrow[position];
+      assign borrow[position + 1] = (now[position] & ~deadline[position])
+                                  | (borrow[position] & (now[position] | ~deadline[position]));
+      assign edge_borrow[position + 1] = (far_end[position] & ~deadline[position])
+                                       | (edge_borrow[position] & (far_end[position] | ~deadline[position]));
+    end
+
+    assign beyond = far_end[TIME_WIDTH-1] ^ ~deadline[TIME_WIDTH-1] ^ edge_borrow[TIME_WIDTH-1];
+    assign in_window = elapsed[TIME_WIDTH-1] & ~beyond;
 
     always_ff @(posedge clk) begin
       if (reset) begin
         lane_hit[lane] <= 1'b0;
+        lane_warn[lane] <= 1'b0;
       end else begin
         lane_hit[lane] <= entry[ARMED_BIT] & ~elapsed[TIME_WIDTH-1] & fetched_live;
+        lane_warn[lane] <= entry[ARMED_BIT] & ~entry[SPARE_BIT] & in_window & fetched_live;
       end
     end
 
diff -ruN a/rtl/tmr_expiry_fifo.sv b/rtl/tmr_expiry_fifo.sv
--- a/rtl/tmr_expiry_fifo.sv
+++ b/rtl/tmr_expiry_fifo.sv
@@ -2,29 +2,29 @@
 module tmr_expiry_fifo
   import tmr_pkg::*;
 #(
-  localparam int COUNT_BITS = $clog2(EXPIRY_FIFO_DEPTH + 1)
+  localparam int COUNT_BITS = $clog2(EXPIRY_FIFO_DEPTH + 1),
+  localparam int CREDIT_BITS = $clog2(CREDITS + 1)
 ) (
-  input  logic                  clk,
-  input  logic                  reset,
-  input  logic                  scan_en,
+  input  logic                   clk,
+  input  logic                   reset,
+  input  logic                   scan_en,
 
   // from the merge
-  input  logic                  push,
-  input  logic [EXP_WIDTH-1:0]  push_data,
-  output logic [COUNT_BITS-1:0] count,
+  input  logic                   push,
+  input  logic [EXP_WIDTH-1:0]   push_data,
+  output logic [COUNT_BITS-1:0]  count,
+  output logic [CREDIT_BITS-1:0] credits,
 
   // stream
-  input  logic                  credit,
-  output logic                  exp_valid,
-  output logic [EXP_WIDTH-1:0]  exp_data
+  input  logic                   credit,
+  output logic                   exp_valid,
+  output logic [EXP_WIDTH-1:0]   exp_data
 );
 
   localparam int POINTER_BITS = $clog2(EXPIRY_FIFO_DEPTH);
-  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
 
   logic [POINTER_BITS-1:0] write_pointer;
   logic [POINTER_BITS-1:0] read_pointer;
-  logic [CREDIT_BITS-1:0]  credits;
   logic                    send;
 
   logic [EXPIRY_FIFO_DEPTH-1:0][EXP_WIDTH-1:0] storage;
diff -ruN a/rtl/tmr_hit_extract.sv b/rtl/tmr_hit_extract.sv
--- a/rtl/tmr_hit_extract.sv
+++ b/rtl/tmr_hit_extract.sv
@@ -5,8 +5,13 @@
 // group of 8 lanes, then over the group winners. The second stage also decides
 // whether the row may use the FIFO now. A row with a hit that finds no room, or
 // that was served while another row still waits unserved, is marked waiting,
-// and served bits are cleared once no row waits unserved. A candidate that
-// loses its write port at the merge leaves its row waiting and unserved.
+// and served bits are cleared once no row waits unserved. An expiry candidate
+// that loses its write port at the merge leaves its row waiting and unserved.
+// Lanes inside their warning window take part in the same tournaments below
+// every hit, so a row offers its most urgent warning only when nothing in it
+// has expired. A warning is taken only while fewer than four words of the
+// partition are queued or unacknowledged, and its hand-off counts as the row's
+// service.
 module tmr_hit_extract
   import tmr_pkg::*;
 #(
@@ -16,19 +21,22 @@
   localparam int MACRO_BITS = $clog2(MACROS),
   localparam int SLOT_BITS = $clog2(SLOTS),
   localparam int LATENESS_WIDTH = TIME_WIDTH - 1,
-  localparam int COUNT_BITS = $clog2(EXPIRY_FIFO_DEPTH + 1)
+  localparam int COUNT_BITS = $clog2(EXPIRY_FIFO_DEPTH + 1),
+  localparam int CREDIT_BITS = $clog2(CREDITS + 1)
 ) (
   input  logic                                     clk,
   input  logic                                     reset,
 
   // lane results
   input  logic [COMPARES-1:0]                      lane_hit,
+  input  logic [COMPARES-1:0]                      lane_warn,
   input  logic [COMPARES-1:0][LATENESS_WIDTH-1:0]  lane_late,
   input  logic [COMPARES-1:0][CLASS_WIDTH-1:0]     lane_class,
   input  logic [READ_BITS-1:0]                     compared_index,
 
-  // FIFO room
+  // FIFO room and credits held
   input  logic [COUNT_BITS-1:0]                    fifo_count,
+  input  logic [CREDIT_BITS-1:0]                   fifo_credits,
 
   // candidate that lost its write port
   input  logic                                     candidate_lost,
@@ -36,6 +44,7 @@
   // candidate
   output logic                                     candidate_valid,
   output logic                                     candidate_repeat,
+  output logic                                     candidate_warn,
   output logic [LATE_WIDTH-1:0]                    candidate_late,
   output logic [CLASS_WIDTH-1:0]                   candidate_class,
   output logic [MACRO_BITS-1:0]                    candidate_macro,
@@ -48,15 +57,19 @@
 
   typedef struct packed {
     logic                      valid;
+    logic                      warn;
     logic [LATENESS_WIDTH-1:0] late;
     logic [CLASS_WIDTH-1:0]    rate_class;
     logic [LANE_BITS-1:0]      lane;
   } record_t;
 
-  localparam int KEY_WIDTH = 1 + LATENESS_WIDTH;
+  // A lane in its window carries the low bits of (T - deadline), which are
+  // 1024 less its remaining ticks, so among warnings the greatest key is the
+  // most urgent.
+  localparam int KEY_WIDTH = 2 + LATENESS_WIDTH;
   localparam int RECORD_WIDTH = $bits(record_t);
 
-  // Greatest {valid, late}; the lower position wins a tie.
+  // Greatest {valid, warn, late}; the lower position wins a tie.
   function automatic record_t most_late(input record_t [FAN_IN-1:0] records);
     record_t best [FAN_IN];
     for (int position = 0; position < FAN_IN; position++) begin
@@ -74,6 +87,7 @@
 
   record_t [GROUPS-1:0] group_best;
   logic    [GROUPS-1:0] group_valid;
+  logic    [GROUPS-1:0] group_warn;
   logic [READ_BITS-1:0] grouped_index;
 
   // group winners
@@ -83,17 +97,19 @@
     for (genvar position = 0; position < FAN_IN; position++) begin : g_lane
       localparam int LANE = group * FAN_IN + position;
 
-      assign lanes[position] = {lane_hit[LANE], lane_late[LANE], lane_class[LANE], LANE_BITS'(LANE)};
+      assign lanes[position] = {lane_hit[LANE], lane_warn[LANE], lane_late[LANE], lane_class[LANE], LANE_BITS'(LANE)};
     end
 
     always_ff @(posedge clk) begin
       group_best[group] <= most_late(lanes);
       if (reset) begin
         group_best[group].valid <= 1'b0;
+        group_best[group].warn <= 1'b0;
       end
     end
 
     assign group_valid[group] = group_best[group].valid;
+    assign group_warn[group] = group_best[group].warn;
   end
 
   always_ff @(posedge clk) begin
@@ -107,8 +123,9 @@
   // row winner
   record_t [FAN_IN-1:0] groups;
 
-  // The valid bit of the winner equals row_hit, which we take from a plain OR
-  // to keep the tournament out of the take decision.
+  // The valid and warn bits of the winner follow from row_hit and row_warn,
+  // which we take from plain ORs to keep the tournament out of the take
+  // decision.
   /* verilator lint_off UNUSEDSIGNAL */
   record_t              best;
   /* verilator lint_on UNUSEDSIGNAL */
@@ -125,23 +142,41 @@
 
   // row fairness and FIFO room
   // The candidate registered now is pushed at the next edge, so it still
-  // counts against the room.
+  // counts against the room. A warning also counts the words sent to the top
+  // whose credits have not come back, so that no more than four words of the
+  // partition are ever queued ahead of an expiry.
+  localparam int WARN_ROOM = EXPIRY_FIFO_DEPTH / 2;
+  localparam int QUEUE_BITS = $clog2(EXPIRY_FIFO_DEPTH + CREDITS + 2);
+
   logic [SWEEP_CYCLES-1:0] served;
   logic [SWEEP_CYCLES-1:0] waiting;
   logic                    row_hit;
+  logic                    row_warn;
+  logic [COUNT_BITS-1:0]   queued;
+  logic [QUEUE_BITS-1:0]   outstanding;
   logic                    room;
+  logic                    warn_room;
   logic                    someone_waiting;
+  logic                    passed_over;
   logic                    take;
+  logic                    warn_take;
   logic [READ_BITS-1:0]    candidate_read;
   logic [SWEEP_CYCLES-1:0] lost;
 
   assign row_hit = |group_valid;
-  assign room = COUNT_BITS'(fifo_count + COUNT_BITS'(candidate_valid)) < COUNT_BITS'(EXPIRY_FIFO_DEPTH);
+  assign row_warn = |group_warn;
+  assign queued = fifo_count + COUNT_BITS'(candidate_valid);
+  assign outstanding = QUEUE_BITS'(queued) + QUEUE_BITS'(CREDITS) - QUEUE_BITS'(fifo_credits);
+  assign room = queued < COUNT_BITS'(EXPIRY_FIFO_DEPTH);
+  assign warn_room = outstanding < QUEUE_BITS'(WARN_ROOM);
   assign someone_waiting = |(waiting & ~served);
-  assign take = row_hit & room & (~served[grouped_index] | ~someone_waiting);
+  assign passed_over = served[grouped_index] & someone_waiting;
+  assign take = row_hit & room & ~passed_over;
+  assign warn_take = ~row_hit & row_warn & warn_room & ~passed_over;
 
   // A row read without a hit stops waiting. Otherwise a row whose entries were
-  // rearmed while it waited would pass over every served row for good.
+  // rearmed while it waited would pass over every served row for good. A
+  // warning never marks its row waiting, but its hand-off serves the row.
   always_ff @(posedge clk) begin
     if (reset) begin
       served <= '0;
@@ -150,7 +185,7 @@
       if (~someone_waiting) begin
         served <= '0;
       end
-      if (take) begin
+      if (take | warn_take) begin
         served[grouped_index] <= 1'b1;
       end
       waiting[grouped_index] <= row_hit & ~take;
@@ -184,19 +219,32 @@
     assign best_macro = {grouped_index[READ_BITS-1:ROW_BITS], best.lane[LANE_BITS-1:SLOT_BITS]};
   end
 
+  // lateness field, saturated
+  // A warning reports its remaining ticks, 1024 - late, which fall below 32
+  // only when the upper bits of late are all ones and the lower ones are not
+  // all zero.
+  logic [LATE_WIDTH-1:0] overdue_ticks;
+  logic                  due_soon;
+  logic [LATE_WIDTH-1:0] remaining_ticks;
+
+  assign overdue_ticks = (|best.late[LATENESS_WIDTH-1:LATE_WIDTH]) ? '1 : best.late[LATE_WIDTH-1:0];
+  assign due_soon = (&best.late[LATENESS_WIDTH-1:LATE_WIDTH]) & (|best.late[LATE_WIDTH-1:0]);
+  assign remaining_ticks = due_soon ? -best.late[LATE_WIDTH-1:0] : '1;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       candidate_valid <= 1'b0;
     end else begin
-      candidate_valid <= take;
+      candidate_valid <= take | warn_take;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (|best.late[LATENESS_WIDTH-1:LATE_WIDTH]) begin
-      candidate_late <= '1;
+    candidate_warn <= ~row_hit;
+    if (row_hit) begin
+      candidate_late <= overdue_ticks;
     end else begin
-      candidate_late <= best.late[LATE_WIDTH-1:0];
+      candidate_late <= remaining_ticks;
     end
     candidate_class <= best.rate_class;
     candidate_macro <= best_macro;
diff -ruN a/rtl/tmr_partition.sv b/rtl/tmr_partition.sv
--- a/rtl/tmr_partition.sv
+++ b/rtl/tmr_partition.sv
@@ -1,5 +1,5 @@
 // Timer partition: 4,096 entries in 16 register files
-// warn_window and scan_in are not read in the base revision
+// scan_in is not read before the flow stitches the chains
 /* verilator lint_off UNUSEDSIGNAL */
 module tmr_partition
   import tmr_pkg::*;
@@ -37,15 +37,17 @@
   localparam int ROW_WIDTH = SLOTS * ENTRY_WIDTH;
   localparam int LATENESS_WIDTH = TIME_WIDTH - 1;
   localparam int COUNT_BITS = $clog2(EXPIRY_FIFO_DEPTH + 1);
+  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
 
   // input registers
-  logic                          reset;
-  logic [CLASSES*TIME_WIDTH-1:0] class_now;
-  logic                          rearm_valid;
-  logic                          rearm_disarm;
-  logic [INDEX_WIDTH-1:0]        rearm_index;
-  logic [ENTRY_WIDTH-3:0]        rearm_entry;
-  logic                          credit;
+  logic                            reset;
+  logic [CLASSES*TIME_WIDTH-1:0]   class_now;
+  logic [CLASSES*TIME_WIDTH-1:0]   class_edge;
+  logic                            rearm_valid;
+  logic                            rearm_disarm;
+  logic [INDEX_WIDTH-1:0]          rearm_index;
+  logic [ENTRY_WIDTH-3:0]          rearm_entry;
+  logic                            credit;
 
   always_ff @(posedge core_clk) begin
     reset <= ~rst_n;
@@ -63,6 +65,13 @@
 
   always_ff @(posedge core_clk) begin
     class_now <= class_time;
+    // The far end of each class's warning window, its class time plus its
+    // window, is added here once per class, so that every lane compares its
+    // deadline with it beside the expiry compare instead of after it.
+    for (int k = 0; k < CLASSES; k++) begin
+      class_edge[k * TIME_WIDTH +: TIME_WIDTH] <= class_time[k * TIME_WIDTH +: TIME_WIDTH]
+                                                + TIME_WIDTH'(warn_window[k * WINDOW_WIDTH +: WINDOW_WIDTH]);
+    end
     rearm_disarm <= req_disarm;
     rearm_index <= req_index;
     rearm_entry <= req_entry;
@@ -114,6 +123,7 @@
 
   // compare
   logic [COMPARES-1:0]                     lane_hit;
+  logic [COMPARES-1:0]                     lane_warn;
   logic [COMPARES-1:0][LATENESS_WIDTH-1:0] lane_late;
   logic [COMPARES-1:0][CLASS_WIDTH-1:0]    lane_class;
   logic [READ_BITS-1:0]                    compared_index;
@@ -122,10 +132,12 @@
     .clk            (core_clk),
     .reset          (reset),
     .class_time     (class_now),
+    .class_edge     (class_edge),
     .read_data      (read_data),
     .fetched_index  (fetched_index),
     .fetched_live   (fetched_live),
     .lane_hit       (lane_hit),
+    .lane_warn      (lane_warn),
     .lane_late      (lane_late),
     .lane_class     (lane_class),
     .compared_index (compared_index)
@@ -133,7 +145,9 @@
 
   // extraction
   logic [COUNT_BITS-1:0]  fifo_count;
+  logic [CREDIT_BITS-1:0] fifo_credits;
   logic                   candidate_valid;
+  logic                   candidate_warn;
   logic [LATE_WIDTH-1:0]  candidate_late;
   logic [CLASS_WIDTH-1:0] candidate_class;
   logic [MACRO_BITS-1:0]  candidate_macro;
@@ -144,13 +158,16 @@
     .clk             (core_clk),
     .reset           (reset),
     .lane_hit        (lane_hit),
+    .lane_warn       (lane_warn),
     .lane_late       (lane_late),
     .lane_class      (lane_class),
     .compared_index  (compared_index),
     .fifo_count      (fifo_count),
+    .fifo_credits    (fifo_credits),
     .candidate_lost  (clear_loss),
     .candidate_valid (candidate_valid),
     .candidate_repeat (candidate_repeat),
+    .candidate_warn  (candidate_warn),
     .candidate_late  (candidate_late),
     .candidate_class (candidate_class),
     .candidate_macro (candidate_macro),
@@ -173,6 +190,7 @@
     .rearm_index     (rearm_index),
     .rearm_entry     (rearm_entry),
     .candidate_valid (candidate_valid),
+    .candidate_warn  (candidate_warn),
     .candidate_late  (candidate_late),
     .candidate_class (candidate_class),
     .candidate_macro (candidate_macro),
@@ -196,6 +214,7 @@
     .push      (push),
     .push_data (push_data),
     .count     (fifo_count),
+    .credits   (fifo_credits),
     .credit    (credit),
     .exp_valid (exp_valid),
     .exp_data  (exp_data)
diff -ruN a/rtl/tmr_regs.sv b/rtl/tmr_regs.sv
--- a/rtl/tmr_regs.sv
+++ b/rtl/tmr_regs.sv
@@ -19,10 +19,11 @@
   input  logic                                  dropped,
   input  logic                                  clear_done,
   input  logic [CLASSES-1:0][TIME_WIDTH-1:0]    class_time,
-  output logic [CLASSES-1:0][RATE_WIDTH-1:0]    rate
+  output logic [CLASSES-1:0][RATE_WIDTH-1:0]    rate,
+  output logic [CLASSES-1:0][WINDOW_WIDTH-1:0]  warn_window
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h544D_5200;
+  localparam logic [31:0] BLOCK_ID = 32'h544D_5201;
 
   // byte addresses
   localparam logic [11:0] ID_ADDRESS = 12'h000;
@@ -49,6 +50,12 @@
 
   assign error = ~(id_hit | status_hit | dropped_hit | rate_hit | time_hit | window_hit);
 
+  // Declared ahead of the register banks, because synthesis elaborated a use
+  // inside a generate block before the declaration as an undriven local net.
+  logic [2:0] class_index;
+
+  assign class_index = address[2:0];
+
   // no register has writable bits above 15
   logic unused_write_bits;
 
@@ -92,11 +99,63 @@
     end
   end
 
-  // read mux, with WINDOW at zero in the base revision
-  logic [2:0] class_index;
+  // window registers, one clock gate per byte
+  localparam int WINDOW_BYTES = (WINDOW_WIDTH + 7) / 8;
 
-  assign class_index = address[2:0];
+  logic [CLASSES-1:0][WINDOW_WIDTH-1:0] window;
+
+  for (genvar k = 0; k < CLASSES; k++) begin : g_window
+    for (genvar b = 0; b < WINDOW_BYTES; b++) begin : g_byte
+      localparam int BITS = (WINDOW_WIDTH - 8 * b < 8) ? WINDOW_WIDTH - 8 * b : 8;
+
+      logic            byte_clk;
+      logic [BITS-1:0] byte_q;
+
+      tmr_clock_gate u_byte_gate (
+        .clk         (core_clk),
+        .enable      (reset | (access & write & window_hit & (class_index == 3'(k)) & strobe[b])),
+        .test_enable (scan_en),
+        .gated_clk   (byte_clk)
+      );
+
+      always_ff @(posedge byte_clk) begin
+        if (reset) begin
+          byte_q <= '0;
+        end
+        else begin
+          byte_q <= write_data[8*b+:BITS];
+        end
+      end
+
+      assign window[k][8*b+:BITS] = byte_q;
+    end
+  end
+
+  // window in force
+  // A row of 64 entries that fall due together needs 128 sweeps for its
+  // warnings and expiries, so no window may be shorter than the ticks of its
+  // class in 128 sweeps, ceil(RATE / 512). A window of 0 leaves the class off.
+  localparam int FLOOR_SHIFT = RATE_WIDTH - $clog2(2 * ROWS);
+
+  for (genvar k = 0; k < CLASSES; k++) begin : g_force
+    logic [WINDOW_WIDTH-1:0] window_floor;
+
+    assign window_floor = WINDOW_WIDTH'(rate[k][RATE_WIDTH-1:FLOOR_SHIFT]) + WINDOW_WIDTH'(|rate[k][FLOOR_SHIFT-1:0]);
+
+    always_ff @(posedge core_clk) begin
+      if (window[k] == '0) begin
+        warn_window[k] <= '0;
+      end
+      else if (window[k] < window_floor) begin
+        warn_window[k] <= window_floor;
+      end
+      else begin
+        warn_window[k] <= window[k];
+      end
+    end
+  end
 
+  // read mux
   always_comb begin
     read_data = '0;
     if (id_hit) begin
@@ -114,6 +173,9 @@
     if (time_hit) begin
       read_data = {{(32 - TIME_WIDTH){1'b0}}, class_time[class_index]};
     end
+    if (window_hit) begin
+      read_data = {{(32 - WINDOW_WIDTH){1'b0}}, window[class_index]};
+    end
   end
 
 endmodule
diff -ruN a/rtl/tmr_store.sv b/rtl/tmr_store.sv
--- a/rtl/tmr_store.sv
+++ b/rtl/tmr_store.sv
@@ -154,21 +154,24 @@
     .error          (read_error)
   );
 
+  logic [CLASSES-1:0][WINDOW_WIDTH-1:0] warn_window;
+
   tmr_regs u_regs (
-    .core_clk   (core_clk),
-    .reset      (reset),
-    .scan_en    (scan_en),
-    .access     (access),
-    .write      (access_write),
-    .address    (access_address),
-    .write_data (access_data),
-    .strobe     (access_strobe),
-    .read_data  (read_data),
-    .error      (read_error),
-    .dropped    (dropped),
-    .clear_done (clear_done),
-    .class_time (class_time),
-    .rate       (rate)
+    .core_clk    (core_clk),
+    .reset       (reset),
+    .scan_en     (scan_en),
+    .access      (access),
+    .write       (access_write),
+    .address     (access_address),
+    .write_data  (access_data),
+    .strobe      (access_strobe),
+    .read_data   (read_data),
+    .error       (read_error),
+    .dropped     (dropped),
+    .clear_done  (clear_done),
+    .class_time  (class_time),
+    .rate        (rate),
+    .warn_window (warn_window)
   );
 
   // through bus
@@ -178,11 +181,6 @@
     .rxbus_out (rxbus_out)
   );
 
-  // warning windows are zero in the base revision
-  logic [CLASSES-1:0][WINDOW_WIDTH-1:0] warn_window;
-
-  assign warn_window = '0;
-
   // Scan runs from scan_in through the partitions in floorplan order, with a
   // lockup latch between neighbours because each partition has its own clock
   // tree. The flow stitches the top's own flops in between u_part7 and scan_out.
diff -ruN a/rtl/tmr_write_merge.sv b/rtl/tmr_write_merge.sv
--- a/rtl/tmr_write_merge.sv
+++ b/rtl/tmr_write_merge.sv
@@ -7,7 +7,9 @@
 // candidate is pushed and cleared together, or dropped when a rearm of its entry
 // has loaded since its read or when a held rearm of another row owns its port.
 // A run of held rearms that reaches its fourth rearm asks for a gap in the
-// rearm stream, so that held rearms own a port for at most eight merges.
+// rearm stream, so that held rearms own a port for at most eight merges. A
+// warning candidate takes the same path, and its write sets the spare bit of
+// its slot instead of clearing the armed bit.
 module tmr_write_merge
   import tmr_pkg::*;
 #(
@@ -32,6 +34,7 @@
 
   // candidate
   input  logic                                candidate_valid,
+  input  logic                                candidate_warn,
   input  logic [LATE_WIDTH-1:0]               candidate_late,
   input  logic [CLASS_WIDTH-1:0]              candidate_class,
   input  logic [MACRO_BITS-1:0]               candidate_macro,
@@ -53,7 +56,7 @@
   output logic [MACROS-1:0][ROW_WIDTH-1:0]    write_mask
 );
 
-  localparam int FIELD_WIDTH = ENTRY_WIDTH - 1;
+  localparam int FIELD_WIDTH = ENTRY_WIDTH - 2;
   localparam int HISTORY = 5;
   localparam int RUN_GAP = 4;
 
@@ -68,7 +71,7 @@
   assign rearm_macro = rearm_index[ROW_BITS +: MACRO_BITS];
   assign rearm_row = rearm_index[ROW_BITS-1:0] ^ rearm_index[INDEX_WIDTH-1:ROW_BITS];
   assign rearm_armed = ~rearm_disarm;
-  assign rearm_fields = rearm_disarm ? '0 : {1'b0, rearm_entry};
+  assign rearm_fields = rearm_disarm ? '0 : rearm_entry;
 
   // rearms of the last edges, newest first
   // Entry 0 is also the held rearm when it lost its port. The oldest entry is
@@ -115,7 +118,7 @@
   assign clear_wanted = candidate_valid & ~superseded;
   assign clear_lost = held_valid & (held_macro == candidate_macro) & (held_row != candidate_row);
   assign push = clear_wanted & ~clear_lost;
-  assign clear_loss = clear_wanted & clear_lost;
+  assign clear_loss = clear_wanted & clear_lost & ~candidate_warn;
 
   // A new rearm never shares a write with the held one, because the two may
   // carry different fields and the data register has one field set.
@@ -157,12 +160,14 @@
   end
 
   // expiry word
-  assign push_data = {1'b0, candidate_late, candidate_class, candidate_index};
+  assign push_data = {candidate_warn, candidate_late, candidate_class, candidate_index};
 
   // write registers per macro
-  // A write carries at most one rearm, so the bank keeps one field set for all
-  // four slots, an armed bit per slot, and two mask bits per slot (armed bit and
-  // the other fields). The macro pins are wired from these.
+  // A write carries at most one rearm, so the bank keeps one set of class and
+  // deadline for all four slots, an armed and a spare bit per slot, and two
+  // mask bits per slot (armed bit and the other fields). A warning writes the
+  // spare bit alone, so the spare bit's mask is the field mask or the spare
+  // bit itself. The macro pins are wired from these.
   // During reset the bank takes the clearing pass values, so the gate enable
   // that carries the reset also leaves every bank in a known state.
   logic pass;
@@ -178,11 +183,13 @@
     logic [SLOT_BITS-1:0]   source_slot;
     logic [ROW_BITS-1:0]    next_addr;
     logic [SLOTS-1:0]       next_armed;
+    logic [SLOTS-1:0]       next_spare;
     logic [FIELD_WIDTH-1:0] next_fields;
     logic [SLOTS-1:0]       next_armed_mask;
     logic [SLOTS-1:0]       next_field_mask;
     logic [ROW_BITS-1:0]    bank_addr;
     logic [SLOTS-1:0]       bank_armed;
+    logic [SLOTS-1:0]       bank_spare;
     logic [FIELD_WIDTH-1:0] bank_fields;
     logic [SLOTS-1:0]       bank_armed_mask;
     logic [SLOTS-1:0]       bank_field_mask;
@@ -197,11 +204,16 @@
     always_comb begin
       next_addr = candidate_row;
       next_armed = '0;
+      next_spare = '0;
       next_fields = held_here ? held_fields : rearm_fields;
       next_armed_mask = '0;
       next_field_mask = '0;
       if (clear_here) begin
-        next_armed_mask[candidate_slot] = 1'b1;
+        if (candidate_warn) begin
+          next_spare[candidate_slot] = 1'b1;
+        end else begin
+          next_armed_mask[candidate_slot] = 1'b1;
+        end
       end
       if (rearm_here) begin
         next_addr = held_here ? held_row : rearm_row;
@@ -212,6 +224,7 @@
       if (pass) begin
         next_addr = clear_row;
         next_armed = '0;
+        next_spare = '0;
         next_fields = '0;
         next_armed_mask = '1;
         next_field_mask = '1;
@@ -228,6 +241,7 @@
     always_ff @(posedge bank_clk) begin
       bank_addr <= next_addr;
       bank_armed <= next_armed;
+      bank_spare <= next_spare;
       bank_fields <= next_fields;
       bank_armed_mask <= next_armed_mask;
       bank_field_mask <= next_field_mask;
@@ -245,8 +259,11 @@
     // macro pins
     assign write_addr[macro] = bank_addr;
     for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
-      assign write_data[macro][slot * ENTRY_WIDTH +: ENTRY_WIDTH] = {bank_armed[slot], bank_fields};
-      assign write_mask[macro][slot * ENTRY_WIDTH +: ENTRY_WIDTH] = {bank_armed_mask[slot], {FIELD_WIDTH{bank_field_mask[slot]}}};
+      logic spare_mask;
+
+      assign spare_mask = bank_field_mask[slot] | bank_spare[slot];
+      assign write_data[macro][slot * ENTRY_WIDTH +: ENTRY_WIDTH] = {bank_armed[slot], bank_spare[slot], bank_fields};
+      assign write_mask[macro][slot * ENTRY_WIDTH +: ENTRY_WIDTH] = {bank_armed_mask[slot], spare_mask, {FIELD_WIDTH{bank_field_mask[slot]}}};
     end
   end
 
