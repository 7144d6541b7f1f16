`timescale 1ns/1ps

// Self-checking testbench of tmr_store
module tmr_store_tb;

  // interface figures
  localparam int CONNS = 32768;
  localparam int CLASSES = 8;
  localparam int SWEEP = 64;
  localparam int DELIVERY_BOUND = SWEEP + 16 + 2 + 1;
  localparam int ALIAS_TICKS = 1024;
  localparam int READY_LOW_MOST = 32640;
  localparam int CLEAR_SLACK = 32;
  localparam int RESCUE_REPORT = 16;
  localparam int GAP_FIRST = 8;
  localparam int GAP_LAST = 5;
  localparam int APB_WAIT_LIMIT = 12;
  localparam logic [31:0] ID_VALUE = 32'h544D_5200;
  localparam int MAX_ERRORS = 20;
  localparam longint UNKNOWN_EDGE = -1;
  localparam longint FOREVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // register map
  localparam int ADDR_ID = 12'h000;
  localparam int ADDR_STATUS = 12'h004;
  localparam int ADDR_DROPPED = 12'h008;
  localparam int ADDR_RATE = 12'h040;
  localparam int ADDR_TIME = 12'h060;
  localparam int ADDR_WINDOW = 12'h080;

  // ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rearm_valid = 1'b0;
  logic         rearm_ready;
  logic [31:0]  rearm_data = '0;
  logic         expiry_valid;
  logic         expiry_ready = 1'b0;
  logic [23:0]  expiry_data;
  logic [575:0] rxbus_in = '0;
  logic [575:0] rxbus_out;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic         apb_pready;
  logic [31:0]  apb_prdata;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  tmr_store dut (.*);

  // run options
  string  test_name = "directed";
  int     seed = 1;
  real    core_period = 0.9412;
  real    apb_period = 10.0;
  real    apb_offset = 0.0;
  longint run_cycles = 0;
  int     run_conns = 0;

  // pseudo-random source, own so that reseeding the simulator changes nothing
  longint unsigned rng = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // error reporting
  int     errors = 0;
  longint cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
    end
    if (errors == MAX_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // connection layout
  function automatic int conn_of(int partition, int macro, int slot, int row);
    int high;
    high = (slot << 4) | macro;
    return (high << 9) | (((row ^ high) & 63) << 3) | partition;
  endfunction

  function automatic int partition_of(int conn);
    return conn & 7;
  endfunction

  function automatic int row_of(int conn);
    return ((conn >> 3) & 63) ^ ((conn >> 9) & 63);
  endfunction

  function automatic int lane_of(int conn);
    return (((conn >> 9) & 15) << 2) | ((conn >> 13) & 3);
  endfunction

  // rearm words
  function automatic logic [31:0] arm_word(int conn, int class_id, int timeout);
    logic [31:0] word;
    word = '0;
    word[27:18] = timeout[9:0];
    word[17:15] = class_id[2:0];
    word[14:0] = conn[14:0];
    return word;
  endfunction

  function automatic logic [31:0] disarm_word(int conn);
    logic [31:0] word;
    word = '0;
    word[31:30] = 2'b01;
    word[14:0] = conn[14:0];
    return word;
  endfunction

  function automatic logic [31:0] reserved_word(int conn);
    logic [31:0] word;
    word = random32();
    word[31] = 1'b1;
    word[14:0] = conn[14:0];
    return word;
  endfunction

  // The design's assertions hold from the first core reset on. Sign-off's gate-level runs
  // start from random or all-ones state, where the partitions' assertions fired at time 0,
  // before any reset had reached them. They are off until the core reset has been low for
  // eight core edges, by which time it has passed the reset synchronizer and each
  // partition's registered reset; power_on holds it low for at least three APB periods.
  initial begin
    $assertoff;
    wait (core_rst_n === 1'b0);
    repeat (8) @(posedge core_clk);
    $asserton;
  end

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    apb_offset = real'((seed * 7919 + 37) % 9973) / 997.3;
    #(apb_offset);
    forever #(apb_period / 2.0) apb_pclk = ~apb_pclk;
  end

  // ---------------------------------------------------------------------
  // Class clock model
  // ---------------------------------------------------------------------

  // The accumulator sums are kept unbounded, as lower and upper bounds, so
  // that a RATE write seen only within its APB crossing stays exact.
  longint rate_now [CLASSES];
  longint rate_next [CLASSES];
  bit     rate_pending [CLASSES];
  longint sum_low [CLASSES];
  longint sum_high [CLASSES];
  longint time_low [CLASSES];
  longint time_high [CLASSES];
  longint time_high_history [CLASSES][8];
  longint tick_edge [longint];
  longint high_tick_edge [longint];
  longint epoch_edge = 0;

  function automatic longint tick_key(int class_id, longint ticks);
    return ticks * CLASSES + class_id;
  endfunction

  function automatic void advance_class_clocks();
    longint low;
    longint high;
    for (int k = 0; k < CLASSES; k++) begin
      low = rate_now[k];
      high = rate_now[k];
      if (rate_pending[k]) begin
        if (rate_next[k] < low) low = rate_next[k];
        if (rate_next[k] > high) high = rate_next[k];
      end
      sum_low[k] += low;
      sum_high[k] += high;
      if ((sum_low[k] >>> 22) != time_low[k]) begin
        time_low[k] = sum_low[k] >>> 22;
        tick_edge[tick_key(k, time_low[k])] = cycle;
      end
      if ((sum_high[k] >>> 22) != time_high[k]) begin
        time_high[k] = sum_high[k] >>> 22;
        if (!high_tick_edge.exists(tick_key(k, time_high[k]))) high_tick_edge[tick_key(k, time_high[k])] = cycle;
      end
      time_high_history[k][cycle & 7] = time_high[k];
    end
  endfunction

  function automatic longint time_high_at(int class_id, longint at_edge);
    if (cycle - at_edge >= 8 || at_edge > cycle) return time_high[class_id];
    if (at_edge < epoch_edge) return 0;
    return time_high_history[class_id][at_edge & 7];
  endfunction

  // first edge at which the class has surely reached a tick count
  function automatic longint sure_edge(int class_id, longint ticks);
    if (ticks > time_low[class_id]) return UNKNOWN_EDGE;
    if (ticks <= 0) return epoch_edge;
    return tick_edge[tick_key(class_id, ticks)];
  endfunction

  // first edge at which the class may have reached a tick count
  function automatic longint possible_edge(int class_id, longint ticks);
    if (ticks <= 0) return epoch_edge;
    if (!high_tick_edge.exists(tick_key(class_id, ticks))) return UNKNOWN_EDGE;
    return high_tick_edge[tick_key(class_id, ticks)];
  endfunction

  // ---------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------

  logic [31:0] rearm_queue [$];

  typedef struct {
    int     conn;
    int     class_id;
    longint deadline_low;
    longint deadline_high;
    longint arm_edge;
    longint superseded_edge;
    longint time_cap;
  } arm_t;

  bit     armed [CONNS];
  int     arm_class [CONNS];
  longint deadline_low [CONNS];
  longint deadline_high [CONNS];
  longint arm_edge [CONNS];
  int     old_count [CONNS];
  arm_t   old_arms [$];

  // A report that fitted both the current arm and a superseded one took the
  // current arm, and is moved to the superseded one if a later report needs it.
  bit     shared_fit [CONNS];
  arm_t   shared_current [CONNS];
  longint shared_old_edge [CONNS];
  int     report_count [CONNS];
  longint last_report_edge [CONNS];
  logic [23:0] last_report_word [CONNS];
  int     expect_lateness [CONNS];

  longint dropped_model = 0;
  longint accepts = 0;
  longint offered_cycles = 0;
  longint transfers = 0;
  longint previous_transfer_edge = UNKNOWN_EDGE;
  longint worst_wait_ticks = 0;
  longint worst_delivery = 0;
  longint miss_bound = DELIVERY_BOUND;
  bit     quiet_check = 1'b0;
  bit     log_reports = 1'b0;

  typedef struct {
    longint at_edge;
    logic [23:0] word;
    bit     back_to_back;
  } report_t;

  report_t report_log [$];

  // hooks for runs that react to reports
  bit     rearm_on_report = 1'b0;
  bit     fair_member [CONNS];
  longint fair_worst [CONNS];

  // record holds, each owed a report of the recorded entry
  bit     rescue_check = 1'b0;
  longint rescue_due = UNKNOWN_EDGE;
  longint rescue_hold = UNKNOWN_EDGE;
  longint late_report_edge = UNKNOWN_EDGE;
  int     rescues = 0;

  // The recorded entry lost its clear at the two reads of its row before the
  // one that reports it, so it was visible and expired two sweeps before that
  // read. A report leaves no sooner than four edges after its read.
  function automatic bit rescue_fits(int conn, int class_id, longint at_edge);
    longint earliest;
    if (partition_of(conn) != 0) return 1'b0;
    if (!armed[conn] || arm_class[conn] != class_id) return 1'b0;
    earliest = possible_edge(class_id, deadline_low[conn]);
    if (earliest == UNKNOWN_EDGE) return 1'b0;
    if (earliest < arm_edge[conn] + 4) earliest = arm_edge[conn] + 4;
    return earliest <= at_edge - 2 * SWEEP - 4;
  endfunction

  function automatic void wipe_model();
    for (int c = 0; c < CONNS; c++) begin
      armed[c] = 1'b0;
      old_count[c] = 0;
      shared_fit[c] = 1'b0;
    end
    old_arms.delete();
    for (int k = 0; k < CLASSES; k++) begin
      rate_now[k] = 0;
      sum_low[k] = 0;
      sum_high[k] = 0;
      time_low[k] = 0;
      time_high[k] = 0;
      for (int h = 0; h < 8; h++) time_high_history[k][h] = 0;
    end
    tick_edge.delete();
    high_tick_edge.delete();
    epoch_edge = cycle;
    dropped_model = 0;
  endfunction

  // the edge from which an arm is surely expired
  function automatic longint arm_sure_edge(int class_id, longint deadline, longint at_edge);
    longint reached;
    reached = sure_edge(class_id, deadline);
    if (reached == UNKNOWN_EDGE) return UNKNOWN_EDGE;
    return (reached > at_edge) ? reached : at_edge;
  endfunction

  function automatic void supersede(int conn, longint at_edge);
    arm_t old;
    longint reached;
    longint cap;
    reached = arm_sure_edge(arm_class[conn], deadline_high[conn], arm_edge[conn]);
    if (reached != UNKNOWN_EDGE && at_edge - reached > miss_bound) begin
      fail($sformatf("connection %0d expired at edge %0d and was superseded at edge %0d without a report (bound %0d cycles)",
                     conn, reached, at_edge, miss_bound));
    end

    // A read that can still report the old deadline lies at or after the
    // edge that made it visible and at least two edges before this word.
    cap = time_high_at(arm_class[conn], at_edge - 2);
    if (at_edge - arm_edge[conn] >= 6 && cap >= deadline_low[conn]) begin
      old.conn = conn;
      old.class_id = arm_class[conn];
      old.deadline_low = deadline_low[conn];
      old.deadline_high = deadline_high[conn];
      old.arm_edge = arm_edge[conn];
      old.superseded_edge = at_edge;
      old.time_cap = cap;
      old_arms.push_back(old);
      old_count[conn]++;
    end
  endfunction

  function automatic void accept_word(logic [31:0] word, longint at_edge);
    int conn;
    int class_id;
    conn = int'(word[14:0]);
    accepts++;
    if (word[31]) begin
      dropped_model++;
      return;
    end
    if (shared_fit[conn]) begin
      shared_fit[conn] = 1'b0;
      if (at_edge - shared_current[conn].arm_edge >= 6) begin
        shared_current[conn].superseded_edge = at_edge;
        shared_current[conn].time_cap = time_high_at(shared_current[conn].class_id, at_edge - 2);
        old_arms.push_back(shared_current[conn]);
        old_count[conn]++;
      end
    end
    if (armed[conn]) supersede(conn, at_edge);
    if (word[30]) begin
      armed[conn] = 1'b0;
      return;
    end
    class_id = int'(word[17:15]);
    armed[conn] = 1'b1;
    arm_class[conn] = class_id;
    deadline_low[conn] = time_low[class_id] + longint'(word[27:18]);
    deadline_high[conn] = time_high[class_id] + longint'(word[27:18]);
    arm_edge[conn] = at_edge;
  endfunction

  function automatic bit lateness_fits(int class_id, longint deadline, longint cap, int lateness);
    longint bound;
    bound = cap - deadline;
    if (bound < 0) return 1'b0;
    if (bound > 31) bound = 31;
    return lateness <= bound;
  endfunction

  function automatic string arm_text(int conn);
    if (!armed[conn]) return "not armed";
    return $sformatf("armed class %0d deadline %0d..%0d (mod 2048 %0d), class time now %0d..%0d (mod 2048 %0d)",
                     arm_class[conn], deadline_low[conn], deadline_high[conn], deadline_low[conn] % 2048,
                     time_low[arm_class[conn]], time_high[arm_class[conn]], time_low[arm_class[conn]] % 2048);
  endfunction

  function automatic void check_report(logic [23:0] word, longint at_edge);
    int     conn;
    int     class_id;
    int     lateness;
    bit     matched;
    longint reached;
    longint wait_ticks;
    conn = int'(word[14:0]);
    class_id = int'(word[17:15]);
    lateness = int'(word[22:18]);
    matched = 1'b0;
    transfers++;
    report_count[conn]++;
    last_report_edge[conn] = at_edge;
    last_report_word[conn] = word;
    if (log_reports) begin
      report_log.push_back('{at_edge, word, previous_transfer_edge == at_edge - 1});
    end
    previous_transfer_edge = at_edge;

    if (word[23]) begin
      fail($sformatf("expiry word %06h has the type bit set; the base revision reports type 0", word));
    end

    if (rescue_check && rescue_fits(conn, class_id, at_edge)) begin
      late_report_edge = at_edge;
      if (rescue_due != UNKNOWN_EDGE && at_edge <= rescue_due) begin
        rescue_due = UNKNOWN_EDGE;
        rescues++;
      end
    end

    // current arm
    if (armed[conn] && arm_class[conn] == class_id &&
        lateness_fits(class_id, deadline_low[conn], time_high[class_id], lateness)) begin
      matched = 1'b1;
      armed[conn] = 1'b0;
      shared_fit[conn] = 1'b0;
      if (old_count[conn] > 0) begin
        foreach (old_arms[i]) begin
          if (!shared_fit[conn] && old_arms[i].conn == conn && old_arms[i].class_id == class_id &&
              lateness_fits(class_id, old_arms[i].deadline_low, old_arms[i].time_cap, lateness)) begin
            shared_fit[conn] = 1'b1;
            shared_old_edge[conn] = old_arms[i].arm_edge;
            shared_current[conn] = '{conn, class_id, deadline_low[conn], deadline_high[conn], arm_edge[conn], 0, 0};
          end
        end
      end
      if (expect_lateness[conn] >= 0 && lateness != expect_lateness[conn]) begin
        fail($sformatf("connection %0d reported lateness %0d, expected exactly %0d", conn, lateness, expect_lateness[conn]));
      end
      wait_ticks = time_low[class_id] - deadline_high[conn];
      if (wait_ticks > worst_wait_ticks) worst_wait_ticks = wait_ticks;
      if (fair_member[conn] && wait_ticks > fair_worst[conn]) fair_worst[conn] = wait_ticks;
      if (wait_ticks >= 1024) begin
        fail($sformatf("connection %0d reported %0d ticks after its deadline; the limit is 1023", conn, wait_ticks));
      end
      reached = arm_sure_edge(class_id, deadline_high[conn], arm_edge[conn]);
      if (reached != UNKNOWN_EDGE) begin
        if (at_edge - reached > worst_delivery) worst_delivery = at_edge - reached;
        if (quiet_check && at_edge - reached > DELIVERY_BOUND) begin
          fail($sformatf("connection %0d reported %0d cycles after its deadline was reached at edge %0d; the bound is %0d",
                         conn, at_edge - reached, reached, DELIVERY_BOUND));
        end
      end
      if (rearm_on_report && fair_member[conn]) begin
        rearm_queue.push_back(arm_word(conn, random_below(CLASSES), random_below(4)));
      end
    end


    // A superseded deadline may be reported but need not be, so a word that
    // fits both goes to the current arm.
    if (!matched && old_count[conn] > 0) begin
      for (int i = 0; i < old_arms.size(); i++) begin
        if (old_arms[i].conn == conn && old_arms[i].class_id == class_id &&
            lateness_fits(class_id, old_arms[i].deadline_low, old_arms[i].time_cap, lateness)) begin
          old_arms.delete(i);
          old_count[conn]--;
          matched = 1'b1;
          break;
        end
      end
    end

    if (!matched && shared_fit[conn] && shared_current[conn].class_id == class_id &&
        lateness_fits(class_id, shared_current[conn].deadline_low, time_high[class_id], lateness)) begin
      for (int i = 0; i < old_arms.size(); i++) begin
        if (old_arms[i].conn == conn && old_arms[i].arm_edge == shared_old_edge[conn]) begin
          old_arms.delete(i);
          old_count[conn]--;
          matched = 1'b1;
          break;
        end
      end
      shared_fit[conn] = 1'b0;
    end

    if (!matched) begin
      fail($sformatf("expiry word %06h (connection %0d class %0d lateness %0d) matches no arm; scoreboard: %s, %0d superseded",
                     word, conn, class_id, lateness, arm_text(conn), old_count[conn]));
    end
  endfunction

  // ---------------------------------------------------------------------
  // Port drivers
  // ---------------------------------------------------------------------

  bit          direct_drive = 1'b0;
  int          ready_percent = 0;
  int          ready_period = 0;
  int          rxbus_mode = 0;
  logic [575:0] rxbus_value = '0;

  always @(negedge core_clk) begin
    if (!direct_drive) begin
      if (rearm_queue.size() > 0) begin
        rearm_valid <= 1'b1;
        rearm_data <= rearm_queue[0];
      end else begin
        rearm_valid <= 1'b0;
        rearm_data <= random32();
      end
    end

    if (ready_period > 0) begin
      expiry_ready <= (cycle % ready_period) == 0;
    end else begin
      expiry_ready <= random_below(100) < ready_percent;
    end

    if (rxbus_mode == 0) begin
      for (int w = 0; w < 18; w++) rxbus_in[w * 32 +: 32] <= random32();
    end else begin
      rxbus_in <= rxbus_value;
    end
  end

  // ---------------------------------------------------------------------
  // Core-side monitor
  // ---------------------------------------------------------------------

  typedef enum int {
    PHASE_START,
    PHASE_ENTERING,
    PHASE_RESET,
    PHASE_CLEARING,
    PHASE_RUN
  } phase_t;

  phase_t core_phase = PHASE_START;
  int     core_low_edges = 0;
  longint core_rise_edge = 0;
  longint core_ready_edge = 0;
  real    core_ready_time = 0.0;
  int     core_resets = 0;
  longint ready_low_cycles = 0;
  longint ready_low_start = UNKNOWN_EDGE;
  bit     low_fits_gap [$];
  int     accepted_key [16];
  logic [31:0] accepted_word [16];
  longint hold_starts [$];
  longint ready_gaps = 0;
  longint ready_holds = 0;
  int     hold_partitions = 8;
  longint gap_words_mark = 0;
  int     gap_resets_mark = 0;
  bit     expiry_waiting = 1'b0;
  logic [23:0] expiry_waiting_word = '0;
  logic [575:0] rxbus_history [4];
  longint ready_delay_max = 0;
  bit     ready_watch = 1'b0;
  longint ready_watch_low = UNKNOWN_EDGE;
  longint ready_watch_accepts = 0;

  always @(posedge core_clk) begin
    bit enter_now;
    cycle++;
    advance_class_clocks();

    // through bus, two edges of latency whatever the resets do
    if (cycle >= 3 && rxbus_out !== rxbus_history[(cycle - 2) & 3]) begin
      fail($sformatf("rxbus_out differs from rxbus_in two edges earlier (first differing bit %0d)",
                     first_difference(rxbus_out, rxbus_history[(cycle - 2) & 3])));
    end
    rxbus_history[cycle & 3] = rxbus_in;

    // reset pin
    enter_now = 1'b0;
    if (!core_rst_n) begin
      core_low_edges++;
      if (core_low_edges == 1 && core_phase != PHASE_START) core_phase = PHASE_ENTERING;
      if (core_low_edges == 2) enter_now = 1'b1;
    end else begin
      if (core_low_edges == 1) fail("bench fault: core reset held for one edge only");
      if (core_low_edges >= 2) begin
        core_phase = PHASE_CLEARING;
        core_rise_edge = cycle;
      end
      core_low_edges = 0;
    end

    // end of the clearing pass
    if (core_phase == PHASE_CLEARING && rearm_ready) begin
      longint delay;
      delay = cycle - core_rise_edge;
      if (delay > ready_delay_max) ready_delay_max = delay;
      if (delay < 3 + SWEEP) begin
        fail($sformatf("rearm_ready rose %0d edges after the reset pin rose, before a 64-cycle clearing pass could end", delay));
      end
      if (delay > 4 + SWEEP + CLEAR_SLACK) begin
        fail($sformatf("rearm_ready rose %0d edges after the reset pin rose", delay));
      end
      core_phase = PHASE_RUN;
      core_ready_edge = cycle;
      core_ready_time = $realtime;
    end

    // expiry port
    if (core_phase == PHASE_RUN || core_phase == PHASE_ENTERING) begin
      if (expiry_waiting && core_phase == PHASE_RUN &&
          (!expiry_valid || expiry_data !== expiry_waiting_word)) begin
        fail($sformatf("expiry word %06h withdrawn or changed to %b/%06h before it was taken",
                       expiry_waiting_word, expiry_valid, expiry_data));
      end
      if (expiry_valid && expiry_ready) check_report(expiry_data, cycle);
      expiry_waiting = expiry_valid && !expiry_ready;
      expiry_waiting_word = expiry_data;
    end else begin
      expiry_waiting = 1'b0;
      if (core_phase != PHASE_START && expiry_valid) begin
        fail("expiry_valid high while the core is in reset or in its clearing pass");
      end
    end

    // rearm port
    if (core_phase == PHASE_RESET && rearm_ready) begin
      fail("rearm_ready high while the core is in reset");
    end
    accepted_key[cycle & 15] = -1;
    if (rearm_valid && rearm_ready && core_phase != PHASE_START) begin
      if (core_phase == PHASE_RESET) begin
        fail($sformatf("rearm word %08h accepted in reset", rearm_data));
      end else begin
        accept_word(rearm_data, cycle);
        accepted_word[cycle & 15] = rearm_data;
        if (!rearm_data[31]) accepted_key[cycle & 15] = macro_key(int'(rearm_data[14:0]));
      end
      if (!direct_drive && rearm_queue.size() > 0) void'(rearm_queue.pop_front());
    end
    if (core_phase == PHASE_RUN && rearm_valid) offered_cycles++;

    // rearm_ready under a stream that must not lower it
    if (ready_watch && core_phase == PHASE_RUN && rearm_valid && !rearm_ready && ready_watch_low == UNKNOWN_EDGE) begin
      ready_watch_low = cycle;
      fail($sformatf("rearm_ready low at edge %0d with rearm_valid high, after %0d words of the stream were accepted; words accepted at edges %0d to %0d: %s",
                     cycle, accepts - ready_watch_accepts, cycle - GAP_FIRST, cycle - 1, recent_words_text(cycle - GAP_FIRST, cycle - 1)));
    end

    // rearm_ready outside reset and the clearing pass
    if (core_phase == PHASE_RUN) begin
      if (!rearm_ready) begin
        if (ready_low_start == UNKNOWN_EDGE) begin
          ready_low_start = cycle;
          low_fits_gap.delete();
        end
        ready_low_cycles++;
        low_fits_gap.push_back(run_fits_gap(cycle));
      end else if (ready_low_start != UNKNOWN_EDGE) begin
        end_ready_stretch();
        ready_low_start = UNKNOWN_EDGE;
      end
    end else begin
      ready_low_start = UNKNOWN_EDGE;
    end

    // report owed after a record hold
    if (rescue_due != UNKNOWN_EDGE && cycle > rescue_due) begin
      fail($sformatf("no report of a partition 0 entry expired two sweeps before within %0d cycles after the record hold at edges %0d and %0d",
                     RESCUE_REPORT, rescue_hold, rescue_hold + 1));
      rescue_due = UNKNOWN_EDGE;
    end

    if (enter_now) begin
      if (core_phase != PHASE_START) core_resets++;
      core_phase = PHASE_RESET;
      wipe_model();
    end
  end

  // type bit low in the base revision
  type_bit_low: assert property (@(posedge core_clk) disable iff (core_phase != PHASE_RUN)
                                 expiry_valid |-> !expiry_data[23])
    else fail($sformatf("expiry word %06h offered with the type bit set", expiry_data));

  function automatic int macro_key(int conn);
    return ((conn >> 9) & 15) * 8 + partition_of(conn);
  endfunction

  function automatic string recent_words_text(longint first, longint last);
    string text;
    int conn;
    text = "";
    for (longint e = first; e <= last; e++) begin
      if (text != "") text = {text, ", "};
      if (accepted_key[e & 15] < 0) begin
        text = {text, "none"};
      end else begin
        conn = int'(accepted_word[e & 15][14:0]);
        text = {text, $sformatf("%0d (partition %0d macro %0d row %0d)", conn, partition_of(conn), (conn >> 9) & 15, row_of(conn))};
      end
    end
    return text;
  endfunction

  // A gap at accept edge L comes from the merge at L - 2, where the word
  // accepted at L - 5 waited as the fourth of a run of held rearms. The run
  // began when a clear took the port from the word accepted at L - 8, and
  // the three words after it were for the same macro of the same partition.
  function automatic bit run_fits_gap(longint low_edge);
    int key;
    key = accepted_key[(low_edge - GAP_FIRST) & 15];
    if (key < 0) return 1'b0;
    for (longint e = low_edge - GAP_FIRST + 1; e <= low_edge - GAP_LAST; e++) begin
      if (accepted_key[e & 15] != key) return 1'b0;
    end
    return 1'b1;
  endfunction

  // A record hold is two low cycles, and each partition holds at most once in
  // a sweep.
  function automatic void note_hold(longint start);
    ready_holds++;
    while (hold_starts.size() > 0 && hold_starts[0] <= start - SWEEP) void'(hold_starts.pop_front());
    hold_starts.push_back(start);
    if (hold_starts.size() > hold_partitions) begin
      fail($sformatf("%0d record holds of rearm_ready start in the %0d cycles up to edge %0d; %0d partitions can hold, each once a sweep",
                     hold_starts.size(), SWEEP, start, hold_partitions));
    end
    if (rescue_check) begin
      rescue_hold = start;
      rescue_due = start + 1 + RESCUE_REPORT;
      if (late_report_edge > start) begin
        rescue_due = UNKNOWN_EDGE;
        rescues++;
      end
    end
  endfunction

  // A low stretch splits into gaps and record holds. A gap is one cycle whose
  // words accepted GAP_FIRST to GAP_LAST edges before were all for one macro
  // of one partition (a word accepted at edge a merges at a + 3, and req_hold
  // after edge h blocks the accept edge h + 2). Two gaps never touch, because
  // their words would make one run, which asks once. A hold covers two
  // cycles, and holds of different partitions may overlap. We take the split
  // with the fewest holds: states are after a gap, or inside a run of hold
  // cycles one long, odd or even.
  localparam int AFTER_GAP = 0;
  localparam int HOLD_ONE = 1;
  localparam int HOLD_ODD = 2;
  localparam int HOLD_EVEN = 3;
  localparam int NO_SPLIT = 1 << 20;

  function automatic void end_ready_stretch();
    int length;
    int best [64][4];
    int from [64][4];
    int state;
    int last_state;
    bit in_hold [64];

    length = low_fits_gap.size();
    if (length > 64) begin
      fail($sformatf("rearm_ready low for %0d cycles from edge %0d", length, ready_low_start));
      return;
    end
    for (int i = 0; i < length; i++) begin
      for (int s = 0; s < 4; s++) begin
        best[i][s] = NO_SPLIT;
        from[i][s] = -1;
      end
      for (int p = 0; p < 4; p++) begin
        int cost;
        if (i == 0 && p != AFTER_GAP) continue;
        cost = (i == 0) ? 0 : best[i - 1][p];
        if (cost >= NO_SPLIT) continue;
        if (low_fits_gap[i] && i > 0 && (p == HOLD_ODD || p == HOLD_EVEN) && cost < best[i][AFTER_GAP]) begin
          best[i][AFTER_GAP] = cost;
          from[i][AFTER_GAP] = p;
        end
        if (low_fits_gap[i] && i == 0) begin
          best[i][AFTER_GAP] = 0;
          from[i][AFTER_GAP] = -1;
        end
        case (p)
          AFTER_GAP: state = HOLD_ONE;
          HOLD_ONE: state = HOLD_EVEN;
          HOLD_EVEN: state = HOLD_ODD;
          default: state = HOLD_EVEN;
        endcase
        if (p == AFTER_GAP || p == HOLD_EVEN) cost++;
        if (cost < best[i][state]) begin
          best[i][state] = cost;
          from[i][state] = p;
        end
      end
    end

    last_state = -1;
    for (int s = 0; s < 4; s++) begin
      if (s != HOLD_ONE && best[length - 1][s] < NO_SPLIT && (last_state < 0 || best[length - 1][s] < best[length - 1][last_state])) begin
        last_state = s;
      end
    end
    if (last_state < 0) begin
      if (length == 1) begin
        fail($sformatf("rearm_ready low for one cycle at edge %0d, and the words accepted %0d to %0d edges before are not all for one macro of one partition: %s",
                       ready_low_start, GAP_FIRST, GAP_LAST, recent_words_text(ready_low_start - GAP_FIRST, ready_low_start - GAP_LAST)));
      end else begin
        fail($sformatf("rearm_ready low for %0d cycles from edge %0d, which no set of gaps and two-cycle record holds makes up",
                       length, ready_low_start));
      end
      return;
    end

    state = last_state;
    for (int i = length - 1; i >= 0; i--) begin
      in_hold[i] = state != AFTER_GAP;
      if (!in_hold[i]) ready_gaps++;
      state = from[i][state];
    end
    for (int i = 0; i < length; i++) begin
      if (in_hold[i] && (i == 0 || !in_hold[i - 1])) begin
        int last;
        last = i;
        while (last + 1 < length && in_hold[last + 1]) last++;
        for (int start = i; start < last; start += 2) note_hold(ready_low_start + start);
        if ((last - i) % 2 == 0) note_hold(ready_low_start + last - 1);
      end
    end
  endfunction

  function automatic int first_difference(logic [575:0] a, logic [575:0] b);
    for (int i = 0; i < 576; i++) begin
      if (a[i] !== b[i]) return i;
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------
  // APB side
  // ---------------------------------------------------------------------

  phase_t apb_phase = PHASE_START;
  int     apb_low_edges = 0;
  int     apb_resets = 0;
  int     apb_max_wait = 0;
  int     apb_transfers = 0;

  always @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      apb_low_edges++;
      if (apb_low_edges == 2) begin
        apb_phase = PHASE_RESET;
        apb_resets++;
      end else if (apb_phase == PHASE_RESET && apb_pready) begin
        fail("apb_pready high while the APB side is in reset");
      end
    end else begin
      if (apb_low_edges == 1) fail("bench fault: APB reset held for one edge only");
      if (apb_low_edges >= 2) apb_phase = PHASE_RUN;
      apb_low_edges = 0;
    end
  end

  int     apb_last_wait = 0;
  bit     apb_last_aborted = 1'b0;
  real    apb_last_setup_time = 0.0;
  real    apb_last_done_time = 0.0;
  longint apb_setup_cycle = 0;
  event   apb_setup_event;

  // One APB transfer. It returns right after the edge that completes it and
  // leaves the bus driven, so that the caller can follow back to back.
  task automatic apb_transfer(input bit write, input int address, input logic [31:0] write_data,
                              input logic [3:0] strobe, output logic [31:0] read_data,
                              output bit error, input bit immediate = 1'b0);
    int     edges;
    int     resets_before;
    int     core_resets_before;
    bit     core_quiet;
    if (!immediate) @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address[11:0];
    apb_pwdata = write_data;
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = random32();
    resets_before = apb_resets;
    core_resets_before = core_resets;
    core_quiet = core_phase == PHASE_RUN && core_rst_n;
    @(posedge apb_pclk);
    apb_last_setup_time = $realtime;
    apb_setup_cycle = cycle;
    ->apb_setup_event;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    edges = 0;
    apb_last_aborted = 1'b0;
    forever begin
      @(posedge apb_pclk);
      edges++;
      if (apb_pready) break;
      if (apb_resets != resets_before || (!apb_presetn && edges > 2)) begin
        apb_last_aborted = 1'b1;
        break;
      end
      if (edges > 4000) begin
        fail($sformatf("APB transfer to %03h never completed", address));
        apb_last_aborted = 1'b1;
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_last_wait = edges;
    apb_transfers++;
    apb_last_done_time = $realtime;
    if (!apb_last_aborted) begin
      if (core_quiet && core_resets == core_resets_before && core_rst_n && apb_resets == resets_before) begin
        if (edges > apb_max_wait) apb_max_wait = edges;
        if (edges > APB_WAIT_LIMIT) begin
          fail($sformatf("APB transfer to %03h completed %0d apb_pclk cycles after its setup phase; the limit is %0d",
                         address, edges, APB_WAIT_LIMIT));
        end
      end
    end
    if (apb_last_aborted) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task automatic apb_idle();
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = random32();
    apb_pwdata = random32();
    apb_pwrite = random32();
  endtask

  task automatic apb_read(input int address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    apb_transfer(1'b0, address, '0, 4'h0, data, error);
    apb_idle();
    if (!apb_last_aborted && error !== expect_error) begin
      fail($sformatf("APB read of %03h: pslverr %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic apb_write(input int address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input bit expect_error = 1'b0);
    bit error;
    logic [31:0] ignored;
    apb_transfer(1'b1, address, data, strobe, ignored, error);
    apb_idle();
    if (!apb_last_aborted && error !== expect_error) begin
      fail($sformatf("APB write of %03h: pslverr %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic expect_register(input int address, input logic [31:0] value, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value) fail($sformatf("%s at %03h read %08h, expected %08h", name, address, data, value));
  endtask

  function automatic logic [15:0] strobe_merge(logic [15:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [15:0] merged;
    merged = old;
    if (strobe[0]) merged[7:0] = data[7:0];
    if (strobe[1]) merged[15:8] = data[15:8];
    return merged;
  endfunction

  // RATE write with the model held uncertain across the crossing
  task automatic set_rate(input int class_id, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [15:0] merged;
    merged = strobe_merge(rate_now[class_id][15:0], data, strobe);
    rate_next[class_id] = merged;
    rate_pending[class_id] = 1'b1;
    apb_write(ADDR_RATE + 4 * class_id, data, strobe);
    rate_now[class_id] = merged;
    rate_pending[class_id] = 1'b0;
  endtask

  // A stopped class read over APB pins its time down exactly; the
  // accumulator fraction keeps whatever bounds still agree with it.
  function automatic void resync_time(int class_id, longint ticks);
    longint base;
    base = ticks <<< 22;
    if (sum_low[class_id] < base) sum_low[class_id] = base;
    if (sum_high[class_id] > base + (1 << 22) - 1) sum_high[class_id] = base + (1 << 22) - 1;
    time_low[class_id] = ticks;
    time_high[class_id] = ticks;
    tick_edge[tick_key(class_id, ticks)] = cycle;
    for (int h = 0; h < 8; h++) time_high_history[class_id][h] = ticks;
  endfunction

  // TIME read against the model over the transfer
  task automatic check_time(input int class_id, output longint value);
    longint low;
    longint high;
    logic [31:0] data;
    low = time_low[class_id];
    apb_read(ADDR_TIME + 4 * class_id, data);
    high = time_high[class_id];
    value = data;
    if (!rate_pending[class_id] && rate_now[class_id] == 0 && low != high &&
        ((longint'(data) - low) & 2047) <= high - low) begin
      resync_time(class_id, low + ((longint'(data) - low) & 2047));
    end
    if (data[31:11] != 0 || ((longint'(data) - low) & 2047) > high - low) begin
      fail($sformatf("TIME[%0d] read %08h; the class time lay between %0d and %0d (mod 2048 %0d..%0d)",
                     class_id, data, low, high, low % 2048, high % 2048));
    end
  endtask

  // ---------------------------------------------------------------------
  // Sequencing helpers
  // ---------------------------------------------------------------------

  task automatic wait_cycles(input longint count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_core_ready(input int limit = 400);
    int count;
    count = 0;
    while (core_phase != PHASE_RUN) begin
      @(negedge core_clk);
      count++;
      if (count > limit) begin
        fail("rearm_ready never rose after the core reset");
        return;
      end
    end
  endtask

  task automatic wait_rearm_drain(input int limit = 100000);
    int count;
    count = 0;
    while (rearm_queue.size() > 0) begin
      @(negedge core_clk);
      count++;
      if (count > limit) begin
        fail("rearm words not accepted");
        return;
      end
    end
    @(negedge core_clk);
  endtask

  task automatic send(input logic [31:0] word);
    rearm_queue.push_back(word);
  endtask

  task automatic arm_now(input int conn, input int class_id, input int timeout);
    rearm_queue.push_back(arm_word(conn, class_id, timeout));
    wait_rearm_drain();
  endtask

  task automatic wait_report(input int conn, input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (report_count[conn] < count) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: connection %0d not reported within %0d cycles (%s)", what, conn, limit, arm_text(conn)));
        return;
      end
    end
  endtask

  task automatic wait_ticks(input int class_id, input longint ticks);
    longint target;
    target = time_low[class_id] + ticks;
    while (time_low[class_id] < target) @(negedge core_clk);
  endtask

  // reset pulses of exactly two edges of their own clock
  task automatic pulse_core_reset(input real phase);
    @(posedge core_clk);
    #(phase * core_period);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    @(posedge core_clk);
    #((0.1 + 0.8 * real'(random_below(1000)) / 1000.0) * core_period);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input real phase);
    @(posedge apb_pclk);
    #(phase * apb_period);
    apb_presetn = 1'b0;
    @(posedge apb_pclk);
    @(posedge apb_pclk);
    #((0.1 + 0.8 * real'(random_below(1000)) / 1000.0) * apb_period);
    apb_presetn = 1'b1;
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    expiry_ready = 1'b0;
    ready_percent = 0;
    repeat (3) @(posedge apb_pclk);
    #(real'(random_below(1000)) / 100.0);
    core_rst_n = 1'b1;
    #(real'(random_below(1000)) / 100.0);
    apb_presetn = 1'b1;
    wait_core_ready();
    ready_percent = 100;
    gap_words_mark = transfers;
    gap_resets_mark = core_resets;
    repeat (2) @(posedge apb_pclk);
  endtask

  // Drain with expiry_ready high, then hold every arm that is surely
  // expired to have been reported.
  task automatic finish_run(input longint margin = 200);
    int quiet_cycles;
    int waited;
    int missing;
    wait_rearm_drain();
    rearm_on_report = 1'b0;
    ready_period = 0;
    ready_percent = 100;
    quiet_cycles = 0;
    waited = 0;
    while (quiet_cycles < 300 && waited < 100000) begin
      @(negedge core_clk);
      waited++;
      quiet_cycles = expiry_valid ? 0 : quiet_cycles + 1;
    end
    missing = 0;
    for (int c = 0; c < CONNS; c++) begin
      if (armed[c]) begin
        longint reached;
        reached = arm_sure_edge(arm_class[c], deadline_high[c], arm_edge[c]);
        if (reached != UNKNOWN_EDGE && cycle - reached > margin) begin
          missing++;
          if (missing <= 5) begin
            fail($sformatf("connection %0d surely expired at edge %0d and was never reported (%s)",
                           c, reached, arm_text(c)));
          end
        end
      end
    end
    foreach (old_arms[i]) begin
      longint reached;
      reached = arm_sure_edge(old_arms[i].class_id, old_arms[i].deadline_high, old_arms[i].arm_edge);
      if (reached != UNKNOWN_EDGE && old_arms[i].superseded_edge - reached > miss_bound) begin
        missing++;
        if (missing <= 5) begin
          fail($sformatf("connection %0d expired at edge %0d, superseded at %0d, never reported",
                         old_arms[i].conn, reached, old_arms[i].superseded_edge));
        end
      end
    end
    if (missing > 0) fail($sformatf("%0d expired arms never reported", missing));

    // each gap follows a clear or warning write, whose word reaches the port
    if (core_resets == gap_resets_mark && ready_gaps > transfers - gap_words_mark) begin
      fail($sformatf("rearm_ready gave %0d gaps for %0d words reported since power-on; a gap comes at most once per word",
                     ready_gaps, transfers - gap_words_mark));
    end
    $display("summary: %0d cycles, %0d words accepted, %0d expiries, %0d APB transfers, worst delivery %0d cycles, worst wait %0d ticks, %0d core resets, %0d APB resets",
             cycle, accepts, transfers, apb_transfers, worst_delivery, worst_wait_ticks, core_resets, apb_resets);
    $display("rearm_ready: %0d low cycles, %0d gaps, %0d record holds", ready_low_cycles, ready_gaps, ready_holds);
  endtask

  function automatic int random_conn_in(int partition);
    return (random_below(CONNS) & ~7) | partition;
  endfunction

  // ---------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------

  // background traffic shared by several runs
  bit traffic_stop = 1'b0;
  bit traffic_skip [CONNS];
  int traffic_percent = 50;
  int traffic_classes = 8;
  int traffic_max_timeout = 4;
  int traffic_disarm_percent = 10;
  int traffic_reserved_percent = 0;

  task automatic traffic(input longint count);
    longint issued;
    issued = 0;
    traffic_stop = 1'b0;
    while (!traffic_stop && issued < count) begin
      @(negedge core_clk);
      issued++;
      if (rearm_queue.size() < 2 && random_below(100) < traffic_percent) begin
        int pick;
        int conn;
        do conn = random_below(CONNS); while (traffic_skip[conn]);
        pick = random_below(100);
        if (pick < traffic_reserved_percent) begin
          rearm_queue.push_back(reserved_word(conn));
        end else if (pick < traffic_reserved_percent + traffic_disarm_percent) begin
          rearm_queue.push_back(disarm_word(conn));
        end else begin
          rearm_queue.push_back(arm_word(conn, random_below(traffic_classes), random_below(traffic_max_timeout + 1)));
        end
      end
    end
  endtask

  // present one word so that it is accepted at a given edge
  task automatic drive_at(input longint at_edge, input logic [31:0] word);
    while (cycle < at_edge - 1) @(negedge core_clk);
    if (cycle != at_edge - 1) fail($sformatf("bench fault: edge %0d already passed", at_edge));
    rearm_valid = 1'b1;
    rearm_data = word;
    @(negedge core_clk);
    rearm_valid = 1'b0;
    rearm_data = random32();
  endtask

  function automatic real ratio(longint numerator, longint denominator);
    if (denominator <= 0) return 0.0;
    return real'(numerator) / real'(denominator);
  endfunction

  function automatic int count_expired_waiting();
    int count;
    count = 0;
    for (int c = 0; c < CONNS; c++) begin
      if (armed[c] && arm_sure_edge(arm_class[c], deadline_high[c], arm_edge[c]) != UNKNOWN_EDGE) count++;
    end
    return count;
  endfunction

  // -------------------------------------------------------------------
  task automatic run_directed();
    int conn;
    int batch_conn [$];
    int batch_id [$];
    int exact [3];
    longint frozen;
    longint target;
    logic [31:0] word;
    int reserved_sent;

    power_on();
    set_rate(0, 32'h4000);
    set_rate(1, 32'h0);
    set_rate(2, 32'hFFFF);
    set_rate(3, 32'h1000);
    for (int k = 4; k < CLASSES; k++) set_rate(k, 32'h2000 * (k - 3));
    quiet_check = 1'b1;

    // timeout 0 in a stopped class expires at the next compare
    expect_lateness[100] = 0;
    arm_now(100, 1, 0);
    wait_report(100, 1, DELIVERY_BOUND + 4, "timeout 0");

    // every class
    for (int k = 0; k < CLASSES; k++) begin
      conn = 200 + 9 * k;
      if (k != 2) expect_lateness[conn] = 0;
      send(arm_word(conn, k, (k == 1) ? 0 : 1));
    end
    wait_rearm_drain();
    for (int k = 0; k < CLASSES; k++) begin
      wait_report(200 + 9 * k, 1, 1100 + DELIVERY_BOUND, "one arm per class");
    end

    // timeout 2 in a slow class
    expect_lateness[101] = 0;
    arm_now(101, 0, 2);
    wait_report(101, 1, 3 * 256 + DELIVERY_BOUND, "timeout 2");

    // disarm before the deadline, and disarm of an entry that is not armed
    send(arm_word(102, 0, 3));
    send(disarm_word(102));
    send(disarm_word(103));
    wait_rearm_drain();
    wait_cycles(100);
    arm_now(103, 1, 0);
    wait_report(103, 1, DELIVERY_BOUND + 4, "arm after disarm of an unarmed entry");

    // the last word stands
    send(arm_word(104, 0, 1000));
    send(arm_word(104, 1, 0));
    send(arm_word(105, 3, 700));
    send(arm_word(105, 5, 1));

    // arm and disarm on consecutive edges: never reported
    send(arm_word(106, 1, 0));
    send(disarm_word(106));

    // longest timeout, in a running and a stopped class
    send(arm_word(107, 2, 1023));
    send(arm_word(108, 1, 1023));

    // reserved opcodes are counted and dropped; reserved bits 29:28 are ignored
    send(arm_word(109, 0, 1));
    reserved_sent = 0;
    for (int i = 0; i < 6; i++) begin
      send(reserved_word((i % 2) ? 109 : random_below(CONNS)));
      reserved_sent++;
    end
    word = arm_word(110, 1, 0);
    word[29:28] = 2'b11;
    send(word);
    wait_rearm_drain();

    wait_report(104, 1, DELIVERY_BOUND + 8, "rearm to timeout 0");
    if (last_report_word[104][17:15] != 3'd1) fail("connection 104 reported with the class of its superseded arm");
    wait_report(110, 1, DELIVERY_BOUND + 8, "arm with reserved bits set");
    wait_report(109, 1, 2 * 256 + DELIVERY_BOUND, "arm followed by reserved words");
    wait_report(105, 1, 2 * 1024 + DELIVERY_BOUND, "rearm into another class");
    if (last_report_word[105][17:15] != 3'd5) fail("connection 105 reported with the class of its superseded arm");
    wait_ticks(0, 4);
    wait_cycles(DELIVERY_BOUND);
    if (report_count[102] != 0) fail("connection 102 was disarmed before its deadline but reported");
    if (report_count[106] != 0) fail("connection 106 was disarmed one edge after its arm but reported");
    if (report_count[107] != 0 || report_count[108] != 0) fail("a timeout of 1023 was reported early");
    if (dropped_model != reserved_sent) fail("bench fault: reserved word count");
    expect_register(ADDR_DROPPED, dropped_model, "DROPPED");

    // Exact lateness and saturation. Deadlines are set while the class is
    // stopped, the class runs with the expiry path full, and is stopped
    // again, so entries read after the release carry exactly the stopped
    // time less their deadline.
    quiet_check = 1'b0;
    miss_bound = FOREVER;
    ready_percent = 0;
    set_rate(4, 32'h0);
    wait_cycles(8);
    check_time(4, frozen);
    for (int b = 0; b < 3; b++) begin
      for (int i = 0; i < 48; i++) begin
        do conn = random_conn_in(2 + b); while (armed[conn] || conn < 400 || report_count[conn] != 0);
        batch_conn.push_back(conn);
        batch_id.push_back(b);
        send(arm_word(conn, 4, (b == 0) ? 0 : (b == 1) ? 16 : 25));
        wait_rearm_drain();
      end
    end
    set_rate(4, 32'hFFFF);
    while (time_low[4] < frozen + 42) @(negedge core_clk);
    set_rate(4, 32'h0);
    wait_cycles(8);
    check_time(4, frozen);
    if (time_low[4] != time_high[4]) fail("bench fault: stopped class time not pinned down");
    ready_percent = 100;
    foreach (batch_conn[i]) wait_report(batch_conn[i], 1, 4000, "lateness batch");
    for (int b = 0; b < 3; b++) begin
      int total;
      exact[b] = 0;
      total = 0;
      target = 0;
      foreach (batch_conn[i]) begin
        if (batch_id[i] == b) begin
          target = time_low[4] - deadline_low[batch_conn[i]];
          if (target > 31) target = 31;
          total++;
          if (last_report_word[batch_conn[i]][22:18] == target) exact[b]++;
        end
      end
      $display("lateness batch %0d: %0d of %0d reported with the lateness of the stopped class time (%0d)",
               b, exact[b], total, target);
      if (exact[b] < 16) fail($sformatf("lateness batch %0d: only %0d reports carry the exact lateness", b, exact[b]));
    end

    finish_run();
  endtask

  // -------------------------------------------------------------------
  int     workload_part = 0;
  int     fill_conns [$];

  task automatic workload_traffic();
    int fill_index;
    fill_index = 0;
    while (workload_part != 3) begin
      @(negedge core_clk);
      while (rearm_queue.size() < 2) begin
        int pick;
        int conn;
        pick = random_below(100);
        conn = random_below(CONNS);
        if (workload_part == 1) begin
          if (pick < 70 && fill_index < fill_conns.size()) begin
            rearm_queue.push_back(arm_word(fill_conns[fill_index], 0, 2));
            fill_index++;
          end else if (pick < 85) begin
            rearm_queue.push_back(arm_word(conn, 1 + random_below(6), 400 + random_below(600)));
          end else if (pick < 98) begin
            rearm_queue.push_back(disarm_word(conn));
          end else begin
            rearm_queue.push_back(reserved_word(conn));
          end
        end else begin
          if (pick < 40) begin
            rearm_queue.push_back(arm_word(conn, 1 + random_below(6), 300 + random_below(700)));
          end else if (pick < 60) begin
            rearm_queue.push_back(disarm_word(conn));
          end else if (pick < 90) begin
            rearm_queue.push_back(arm_word(fill_conns[random_below(fill_conns.size())], 0, 0));
          end else begin
            rearm_queue.push_back(arm_word(conn, 1 + random_below(6), random_below(4)));
          end
        end
      end
    end
  endtask

  task automatic run_workload();
    longint offered_start;
    longint accepted_start;
    longint window_start;
    longint window_end;
    longint transfers_start;
    longint transfers_end;
    longint sure;
    int backlog;
    int fill_count;
    int samples;
    int latency_min;
    int latency_max;
    int conn;
    int sample_conn [$];
    bit adjacent [int];
    int cycles_fill;

    cycles_fill = 4000;
    power_on();
    set_rate(0, 32'h0);
    set_rate(7, 32'h0);
    for (int k = 1; k < 7; k++) set_rate(k, 32'h8000 + random_below(32'h8000));
    miss_bound = FOREVER;

    // fill set: distinct connections over every partition and row
    begin
      int used [int];
      fill_count = cycles_fill * 7 / 10;
      while (fill_conns.size() < fill_count) begin
        conn = random_below(CONNS);
        if (!used.exists(conn)) begin
          used[conn] = 1;
          fill_conns.push_back(conn);
        end
      end
    end

    // arms at one per cycle while class 0 stands still
    offered_start = offered_cycles;
    accepted_start = accepts;
    workload_part = 1;
    fork
      workload_traffic();
    join_none
    wait_cycles(cycles_fill);

    // start class 0: the fill set expires together behind a continuing stream
    workload_part = 2;
    set_rate(0, 32'hFFFF);
    while (time_low[0] < 2) @(negedge core_clk);
    sure = sure_edge(0, 2);
    wait_cycles(150);
    backlog = count_expired_waiting();
    window_start = cycle;
    transfers_start = transfers;
    if (backlog < 800) fail($sformatf("bench fault: backlog of %0d too small to measure", backlog));
    wait_cycles(backlog - 400);
    window_end = cycle;
    transfers_end = transfers;
    backlog = count_expired_waiting();
    if (backlog < 50) fail($sformatf("bench fault: backlog ran down to %0d inside the window", backlog));
    wait_cycles(400);
    workload_part = 3;
    wait_rearm_drain();
    $display("rearm: %0d words accepted in %0d cycles with rearm_valid high", accepts - accepted_start, offered_cycles - offered_start);
    $display("expiry: %0d words in a window of %0d cycles from edge %0d, class 0 expired at edge %0d",
             transfers_end - transfers_start, window_end - window_start, window_start, sure);
    $display("FIGURE rearm_per_cycle %0.6f", ratio(accepts - accepted_start, offered_cycles - offered_start));
    $display("FIGURE expiry_per_cycle %0.6f", ratio(transfers_end - transfers_start, window_end - window_start));
    if (accepts - accepted_start != offered_cycles - offered_start) fail("rearm port took fewer than one word per cycle");
    if (transfers_end - transfers_start != window_end - window_start) fail("expiry port delivered fewer than one word per cycle with a standing backlog");

    // sweep length from arms with timeout 0 in a stopped class on an idle block
    finish_quiet();
    quiet_check = 1'b1;
    log_reports = 1'b1;
    report_log.delete();
    for (int i = 0; i < 512; i++) begin
      conn = conn_of(i % 8, (i / 8) % 16, (i / 128) % 4, random_below(64));
      sample_conn.push_back(conn);
      send(arm_word(conn, 7, 0));
      wait_cycles(8);
    end
    wait_cycles(200);
    foreach (report_log[i]) begin
      adjacent[int'(report_log[i].word[14:0])] = report_log[i].back_to_back;
    end
    latency_min = 1 << 30;
    latency_max = 0;
    samples = 0;
    foreach (sample_conn[i]) begin
      int latency;
      conn = sample_conn[i];
      if (report_count[conn] == 0 || !adjacent.exists(conn)) begin
        fail($sformatf("sweep sample %0d not reported", conn));
      end else if (!adjacent[conn]) begin
        latency = int'(last_report_edge[conn] - arm_edge[conn]);
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        samples++;
      end
    end
    $display("sweep: %0d clean samples, arm to report %0d to %0d cycles", samples, latency_min, latency_max);
    $display("FIGURE sweep_cycles %0d", latency_max - latency_min + 1);
    if (latency_max - latency_min + 1 > SWEEP + 2) fail("the sweep takes longer than 64 cycles");
    log_reports = 1'b0;
    finish_run();
  endtask

  task automatic finish_quiet();
    int quiet_cycles;
    quiet_cycles = 0;
    ready_percent = 100;
    ready_period = 0;
    while (quiet_cycles < 300) begin
      @(negedge core_clk);
      quiet_cycles = expiry_valid ? 0 : quiet_cycles + 1;
    end
  endtask

  // -------------------------------------------------------------------
  task automatic run_backpressure();
    int used [int];
    int conn;
    int row_one;
    int row_two;
    int greater;
    int lesser;
    int lower_lane;
    int higher_lane;
    bit pair_two_equal;
    longint total;
    longint segment;

    power_on();
    for (int k = 0; k < CLASSES; k++) set_rate(k, 32'h4000 + random_below(32'hC000));
    set_rate(5, 32'hFFFF);
    miss_bound = FOREVER;

    // selection within a row: greater lateness first, then lower lane
    ready_percent = 0;
    row_one = random_below(64);
    row_two = (row_one + 1 + random_below(62)) % 64;
    for (int i = 0; i < 40; i++) begin
      do conn = random_conn_in(6); while (used.exists(conn) || row_of(conn) == row_one || row_of(conn) == row_two);
      used[conn] = 1;
      send(arm_word(conn, 5, 0));
    end
    wait_rearm_drain();
    wait_cycles(3 * SWEEP);
    greater = conn_of(6, 10, 0, row_one);
    lesser = conn_of(6, 1, 1, row_one);
    arm_now(greater, 5, 0);
    wait_ticks(5, 3);
    arm_now(lesser, 5, 0);
    higher_lane = conn_of(6, 12, 2, row_two);
    lower_lane = conn_of(6, 0, 3, row_two);
    send(arm_word(higher_lane, 5, 0));
    send(arm_word(lower_lane, 5, 0));
    wait_rearm_drain();
    pair_two_equal = deadline_low[higher_lane] == deadline_low[lower_lane] &&
                     deadline_high[higher_lane] == deadline_high[lower_lane];
    traffic_skip[greater] = 1'b1;
    traffic_skip[lesser] = 1'b1;
    traffic_skip[higher_lane] = 1'b1;
    traffic_skip[lower_lane] = 1'b1;
    wait_cycles(2 * SWEEP);

    // random traffic under changing expiry_ready patterns
    total = (run_cycles > 0) ? run_cycles : 9000;
    traffic_percent = 60;
    traffic_max_timeout = 4;
    traffic_reserved_percent = 2;
    fork
      traffic(total);
    join_none
    segment = 0;
    while (segment < total) begin
      int length;
      case (random_below(6))
        0: begin ready_period = 0; ready_percent = 100; length = 100 + random_below(500); end
        1: begin ready_period = 0; ready_percent = 0; length = 200 + random_below(1300); end
        2: begin ready_period = 0; ready_percent = 50; length = 300 + random_below(500); end
        3: begin ready_period = 3; length = 300 + random_below(300); end
        4: begin ready_period = 0; ready_percent = 85; length = 300 + random_below(500); end
        default: begin ready_period = 0; ready_percent = 0; length = 2500; end
      endcase
      wait_cycles(length);
      segment += length;
    end
    traffic_stop = 1'b1;
    finish_run();

    if (report_count[greater] != 1 || report_count[lesser] != 1) begin
      fail("row selection pair not reported once each");
    end else if (last_report_edge[greater] > last_report_edge[lesser]) begin
      fail($sformatf("connections %0d and %0d share a row; the later deadline (lane %0d) was reported first",
                     greater, lesser, lane_of(lesser)));
    end
    if (!pair_two_equal) begin
      $display("note: equal-lateness pair straddled a tick and was not judged");
    end else if (report_count[higher_lane] != 1 || report_count[lower_lane] != 1) begin
      fail("equal-lateness pair not reported once each");
    end else if (last_report_edge[higher_lane] < last_report_edge[lower_lane]) begin
      fail($sformatf("connections %0d (lane %0d) and %0d (lane %0d) share a row and a lateness; the higher lane went first",
                     higher_lane, lane_of(higher_lane), lower_lane, lane_of(lower_lane)));
    end
  endtask

  // -------------------------------------------------------------------
  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] rates [CLASSES];
    longint value;
    bit error;
    int outside [$];

    power_on();
    traffic_percent = 30;
    traffic_max_timeout = 8;
    traffic_disarm_percent = 20;
    miss_bound = FOREVER;
    fork
      traffic(FOREVER);
    join_none

    // identification and status
    expect_register(ADDR_ID, ID_VALUE, "ID");
    apb_write(ADDR_ID, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_STATUS, 32'h1, "STATUS");
    apb_write(ADDR_STATUS, 32'h0);
    expect_register(ADDR_STATUS, 32'h1, "STATUS after a write");

    // byte address bits 1:0 are ignored
    expect_register(ADDR_ID + 1, ID_VALUE, "ID at offset 1");
    expect_register(ADDR_ID + 2, ID_VALUE, "ID at offset 2");
    expect_register(ADDR_ID + 3, ID_VALUE, "ID at offset 3");

    // DROPPED
    expect_register(ADDR_DROPPED, dropped_model, "DROPPED");
    for (int i = 0; i < 7; i++) send(reserved_word(random_below(CONNS)));
    wait_rearm_drain();
    expect_register(ADDR_DROPPED, dropped_model, "DROPPED");
    apb_write(ADDR_DROPPED, 32'h0);
    expect_register(ADDR_DROPPED, dropped_model, "DROPPED after a write");

    // RATE under strobe patterns
    for (int k = 0; k < CLASSES; k++) begin
      set_rate(k, random32());
      expect_register(ADDR_RATE + 4 * k, rate_now[k], "RATE");
      for (int s = 0; s < 16; s++) begin
        if (k > 1 && random_below(4) != 0) continue;
        set_rate(k, random32(), s[3:0]);
        expect_register(ADDR_RATE + 4 * k, rate_now[k], $sformatf("RATE after strobe %h", s));
      end
    end
    apb_write(ADDR_RATE + 4 * 3 + 3, 32'hFFFF_1234);
    rate_now[3] = 16'h1234;
    expect_register(ADDR_RATE + 4 * 3, 32'h1234, "RATE written at offset 3");

    // TIME follows the rates and ignores writes
    for (int k = 0; k < CLASSES; k++) begin
      check_time(k, value);
      apb_write(ADDR_TIME + 4 * k, random32());
      check_time(k, value);
    end

    // WINDOW reads 0 in the base revision
    for (int k = 0; k < CLASSES; k++) begin
      expect_register(ADDR_WINDOW + 4 * k, 32'h0, "WINDOW");
      apb_write(ADDR_WINDOW + 4 * k, random32());
      expect_register(ADDR_WINDOW + 4 * k, 32'h0, "WINDOW after a write");
    end

    // outside the map: pslverr, reads 0, writes nothing
    outside = '{12'h00C, 12'h010, 12'h020, 12'h03C, 12'h0A0, 12'h0A4, 12'h0C0, 12'h0E0, 12'h0FC, 12'h100,
                12'h140, 12'h400, 12'h7FC, 12'h800, 12'h840, 12'hFFC};
    for (int i = 0; i < 8; i++) outside.push_back(12'h0A0 + 4 * random_below(984));
    for (int i = 0; i < CLASSES; i++) rates[i] = rate_now[i];
    foreach (outside[i]) begin
      apb_read(outside[i], data, 1'b1);
      if (data !== 32'h0) fail($sformatf("read outside the map at %03h returned %08h", outside[i], data));
      apb_write(outside[i], random32(), 4'hF, 1'b1);
    end
    for (int k = 0; k < CLASSES; k++) expect_register(ADDR_RATE + 4 * k, rates[k], "RATE after writes outside the map");
    expect_register(ADDR_ID, ID_VALUE, "ID after writes outside the map");

    // back to back, no idle cycle between transfers
    for (int i = 0; i < 24; i++) begin
      int k;
      k = random_below(CLASSES);
      case (i % 3)
        0: begin
          apb_transfer(1'b0, ADDR_ID, '0, 4'h0, data, error);
          if (data !== ID_VALUE || error) fail($sformatf("back-to-back ID read %08h error %b", data, error));
        end
        1: begin
          rates[k] = random32() & 32'hFFFF;
          rate_next[k] = rates[k];
          rate_pending[k] = 1'b1;
          apb_transfer(1'b1, ADDR_RATE + 4 * k, rates[k], 4'hF, data, error);
          rate_now[k] = rates[k];
          rate_pending[k] = 1'b0;
          if (error) fail("back-to-back RATE write error");
        end
        default: begin
          apb_transfer(1'b0, ADDR_RATE + 4 * k, '0, 4'h0, data, error);
          if (data !== rate_now[k] || error) fail($sformatf("back-to-back RATE[%0d] read %08h, expected %08h", k, data, rate_now[k]));
        end
      endcase
    end
    apb_idle();
    traffic_stop = 1'b1;
    $display("FIGURE apb_max_wait %0d", apb_max_wait);
    finish_run();
  endtask

  // -------------------------------------------------------------------
  task automatic run_rxbus();
    power_on();
    rxbus_mode = 1;
    for (int i = 0; i < 576; i++) begin
      rxbus_value = '0;
      rxbus_value[i] = 1'b1;
      @(negedge core_clk);
    end
    for (int i = 0; i < 576; i++) begin
      rxbus_value = '1;
      rxbus_value[i] = 1'b0;
      @(negedge core_clk);
    end
    for (int i = 0; i < 8; i++) begin
      rxbus_value = (i % 2) ? '1 : '0;
      @(negedge core_clk);
    end
    rxbus_mode = 0;
    traffic_percent = 40;
    miss_bound = FOREVER;
    fork
      traffic(FOREVER);
    join_none
    wait_cycles(100 + random_below(100));
    pulse_core_reset(real'(random_below(100)) / 100.0);
    wait_cycles(20 + random_below(40));
    pulse_apb_reset(real'(random_below(100)) / 100.0);
    wait_cycles(100);
    fork
      pulse_core_reset(real'(random_below(100)) / 100.0);
      pulse_apb_reset(real'(random_below(100)) / 100.0);
    join
    wait_core_ready();
    wait_cycles(200);
    traffic_stop = 1'b1;
    finish_run();
  endtask

  // -------------------------------------------------------------------
  // Core reset at a given core edge of an APB transfer (offset -1 means
  // just before its setup phase).
  int r7_completed [2];
  int r7_waited [2];

  task automatic core_reset_in_transfer(input bit write, input int offset);
    logic [31:0] result;
    logic [31:0] after;
    logic [15:0] prior;
    logic [15:0] value;
    bit error;
    real done;
    prior = 16'h1000 + random_below(16'hE000);
    value = prior ^ 16'h5A5A;
    set_rate(5, prior);
    if (offset < 0) begin
      fork
        pulse_core_reset(0.3);
      join_none
      @(posedge core_clk);
    end
    fork
      begin
        apb_transfer(write, ADDR_RATE + 4 * 5, value, 4'hF, result, error);
        done = $realtime;
        apb_idle();
      end
      if (offset >= 0) begin
        @(apb_setup_event);
        repeat (offset) @(posedge core_clk);
        #(0.3 * core_period);
        core_rst_n = 1'b0;
        @(posedge core_clk);
        @(posedge core_clk);
        #(0.5 * core_period);
        core_rst_n = 1'b1;
      end
    join
    wait_core_ready();
    if (error) fail("APB transfer that met a core reset ended with pslverr");
    if (!write) begin
      if (result === 32'(prior)) begin
        r7_completed[0]++;
      end else if (result === 32'h0) begin
        r7_waited[0]++;
        if (done < core_ready_time) fail($sformatf("RATE read met a core reset %0d cycles in and returned the reset value before the clearing pass ended", offset));
      end else begin
        fail($sformatf("RATE read met a core reset %0d cycles in and returned %08h, neither %04h nor 0", offset, result, prior));
      end
    end else begin
      apb_read(ADDR_RATE + 4 * 5, after);
      if (after === 32'(value)) r7_waited[1]++;
      else r7_completed[1]++;
      if (after === 32'(value)) begin
        if (done < core_ready_time) fail($sformatf("RATE write met a core reset %0d cycles in, completed before the clearing pass, yet stands", offset));
      end else if (after !== 32'h0) begin
        fail($sformatf("RATE write of %04h met a core reset %0d cycles in and left %08h", value, offset, after));
      end
      rate_now[5] = after;
    end
    if (done > core_ready_time + (APB_WAIT_LIMIT + 1) * apb_period && done > apb_last_setup_time + APB_WAIT_LIMIT * apb_period) begin
      fail($sformatf("APB transfer that met a core reset completed %0.1f ns after the clearing pass", done - core_ready_time));
    end
  endtask

  task automatic run_resets();
    logic [31:0] data;
    bit error;
    int conn;
    longint value;
    int span;

    power_on();
    miss_bound = FOREVER;

    // core reset alone, in mid-traffic, and a word waiting at the port
    set_rate(0, 32'hFFFF);
    set_rate(1, 32'h8000);
    ready_percent = 70;
    traffic_percent = 60;
    traffic_classes = 2;
    traffic_reserved_percent = 3;
    fork
      traffic(FOREVER);
    join_none
    wait_cycles(600 + random_below(400));
    traffic_stop = 1'b1;
    @(negedge core_clk);
    rearm_queue.delete();
    fork
      pulse_core_reset(real'(random_below(100)) / 100.0);
    join_none
    wait (core_phase == PHASE_RESET);
    send(arm_word(777, 3, 0));
    wait_core_ready();
    @(negedge core_clk);
    if (arm_edge[777] != core_ready_edge) fail("the word waiting through the core reset was not taken at the first ready edge");
    ready_percent = 100;
    quiet_check = 1'b1;
    wait_report(777, 1, DELIVERY_BOUND + 4, "first word after a core reset");
    quiet_check = 1'b0;
    for (int k = 0; k < CLASSES; k++) expect_register(ADDR_RATE + 4 * k, 32'h0, "RATE after a core reset");
    for (int k = 0; k < CLASSES; k++) expect_register(ADDR_TIME + 4 * k, 32'h0, "TIME after a core reset");
    expect_register(ADDR_DROPPED, 32'h0, "DROPPED after a core reset");
    expect_register(ADDR_STATUS, 32'h1, "STATUS after a core reset");

    // APB reset alone, in mid-transfer, while rearms and expiries go on
    set_rate(0, 32'hFFFF);
    set_rate(2, 32'h9000);
    traffic_classes = 3;
    fork
      traffic(FOREVER);
    join_none
    wait_cycles(300);
    fork
      apb_transfer(1'b0, ADDR_RATE + 4 * 2, '0, 4'h0, data, error);
      begin
        repeat (random_below(4)) @(posedge apb_pclk);
        pulse_apb_reset(real'(random_below(100)) / 100.0);
      end
    join
    if (!apb_last_aborted && data !== 32'h9000) fail($sformatf("RATE read completed across an APB reset with %08h", data));
    apb_transfer(1'b0, ADDR_RATE + 4 * 2, '0, 4'h0, data, error, 1'b1);
    apb_idle();
    if (data !== 32'h9000 || error) fail($sformatf("first APB read after the APB reset returned %08h error %b", data, error));
    check_time(0, value);
    wait_cycles(200);
    traffic_stop = 1'b1;
    wait_rearm_drain();
    expect_register(ADDR_DROPPED, dropped_model, "DROPPED after an APB reset");

    // both resets together, at their minimum length
    @(negedge core_clk);
    rearm_queue.delete();
    fork
      begin
        wait (core_phase == PHASE_RESET);
        send(arm_word(778, 6, 0));
      end
      pulse_core_reset(real'(random_below(100)) / 100.0);
      begin
        pulse_apb_reset(real'(random_below(100)) / 100.0);
        apb_transfer(1'b0, ADDR_ID, '0, 4'h0, data, error, 1'b1);
        apb_idle();
        if (data !== ID_VALUE || error) fail($sformatf("first APB read after both resets returned %08h error %b", data, error));
      end
    join
    wait_core_ready();
    quiet_check = 1'b1;
    wait_report(778, 1, DELIVERY_BOUND + 4, "first word after both resets");
    quiet_check = 1'b0;

    // core reset at each phase of a rearm handshake, with an expiry waiting
    for (int p = 0; p < 8; p++) begin
      ready_percent = 0;
      for (int i = 0; i < 24; i++) send(arm_word(random_below(CONNS), 0, 0));
      wait_rearm_drain();
      wait_cycles(SWEEP + 20);
      for (int i = 0; i < 8; i++) send(arm_word(random_below(CONNS), 1, 1000));
      @(posedge core_clk);
      #((real'(p) + 0.5) / 8.0 * core_period);
      core_rst_n = 1'b0;
      @(posedge core_clk);
      @(posedge core_clk);
      #((0.1 + 0.8 * real'(random_below(1000)) / 1000.0) * core_period);
      core_rst_n = 1'b1;
      wait_core_ready();
      ready_percent = 100;
      wait_rearm_drain();
      wait_cycles(SWEEP + DELIVERY_BOUND);
    end

    // APB reset at each phase of an APB handshake
    for (int edge_offset = 0; edge_offset < 5; edge_offset++) begin
      for (int p = 0; p < 4; p++) begin
        fork
          apb_transfer(1'b0, ADDR_STATUS, '0, 4'h0, data, error);
          begin
            @(apb_setup_event);
            repeat (edge_offset) @(posedge apb_pclk);
            #((real'(p) + 0.4) / 4.0 * apb_period);
            apb_presetn = 1'b0;
            @(posedge apb_pclk);
            @(posedge apb_pclk);
            #((0.1 + 0.8 * real'(random_below(1000)) / 1000.0) * apb_period);
            apb_presetn = 1'b1;
          end
        join
        if (!apb_last_aborted && data !== 32'h1) fail($sformatf("STATUS read across an APB reset returned %08h", data));
        wait (apb_presetn);
        apb_transfer(1'b0, ADDR_ID, '0, 4'h0, data, error, 1'b1);
        apb_idle();
        if (data !== ID_VALUE || error) fail($sformatf("first APB read after an APB reset returned %08h error %b", data, error));
      end
    end

    // core reset at each core cycle of an APB read and of an APB write
    apb_read(ADDR_RATE, data);
    span = int'((apb_last_done_time - apb_last_setup_time) / core_period) + 2;
    for (int write = 0; write < 2; write++) begin
      r7_completed[write] = 0;
      r7_waited[write] = 0;
      for (int offset = -1; offset <= span; offset++) begin
        core_reset_in_transfer(write[0], offset);
      end
      $display("core reset in each of %0d core cycles of an APB %0s: %0d completed before it, %0d waited for the clearing pass",
               span + 2, (write == 1) ? "write" : "read", r7_completed[write], r7_waited[write]);
      if (r7_completed[write] == 0 || r7_waited[write] == 0) fail("bench fault: the core reset did not meet both halves of the transfer");
    end
    $display("clearing pass: rearm_ready rose at most %0d edges after the reset pin", ready_delay_max);
    finish_run();
  endtask

  // -------------------------------------------------------------------
  bit stream_stop = 1'b0;
  int stream_kind = 0;

  task automatic collide_stream();
    int k;
    k = 0;
    stream_stop = 1'b0;
    while (!stream_stop) begin
      @(negedge core_clk);
      while (rearm_queue.size() < 2) begin
        if (stream_kind == 0) begin
          rearm_queue.push_back(arm_word(k, 1, 1000));
        end else begin
          rearm_queue.push_back(arm_word(8 * k, 1, 1000));
        end
        k = (k + 1) % 64;
      end
    end
  endtask

  // Each row of macro 0 holds three entries of R2, and port losses delay an
  // entry by fewer than 65 sweeps.
  localparam int R2_LIMIT = 3 * 65 * SWEEP;

  task automatic run_collide();
    int late_rows [$];
    int burst [$];
    int conn;
    longint first;
    longint last;
    int waited;
    bit all_done;
    longint gaps_before;
    longint holds_before;

    power_on();
    set_rate(0, 32'h0);
    set_rate(1, 32'h8000);
    set_rate(2, 32'hFFFF);
    miss_bound = FOREVER;
    hold_partitions = 1;

    // R1: connections 0 to 63 in turn, an idle expired entry elsewhere in macro 0
    stream_kind = 0;
    fork
      collide_stream();
    join_none
    wait_cycles(2 * SWEEP);
    quiet_check = 1'b1;
    late_rows = '{8, 9, 12, 13, 33, 40, 50, 63};
    foreach (late_rows[i]) begin
      conn = 8192 + 8 * late_rows[i];
      send(arm_word(conn, (i % 2) ? 2 : 0, 0));
      wait_report(conn, 1, DELIVERY_BOUND + 8, "R1 idle expired entry");
    end
    quiet_check = 1'b0;
    stream_stop = 1'b1;
    wait_rearm_drain();

    // R2: connections 8k in phase with the sweep, every other entry of macro 0 expired
    gaps_before = ready_gaps;
    holds_before = ready_holds;
    stream_kind = 1;
    fork
      collide_stream();
    join_none
    wait_cycles(2 * SWEEP);
    for (int slot = 1; slot < 4; slot++) begin
      for (int m = 0; m < 64; m++) begin
        send(arm_word(8192 * slot + 8 * m, 1, 0));
        @(negedge core_clk);
      end
    end
    waited = 0;
    do begin
      wait_cycles(SWEEP);
      waited += SWEEP;
      all_done = 1'b1;
      for (int slot = 1; slot < 4; slot++) begin
        for (int m = 0; m < 64; m++) begin
          if (report_count[8192 * slot + 8 * m] == 0) all_done = 1'b0;
        end
      end
    end while (!all_done && waited < R2_LIMIT);
    if (!all_done) fail("R2: expired entries of macro 0 not reported while rearms ran in phase with the sweep");
    $display("R2: 192 expired entries of macro 0 reported within %0d cycles; rearm_ready gave %0d gaps and %0d record holds",
             waited, ready_gaps - gaps_before, ready_holds - holds_before);
    stream_stop = 1'b1;
    wait_rearm_drain();

    // R4: connections 5 + 512k time out together
    set_rate(0, 32'h0);
    for (int k = 0; k < 64; k++) begin
      burst.push_back(5 + 512 * k);
      send(arm_word(5 + 512 * k, 0, 1));
    end
    wait_rearm_drain();
    wait_cycles(SWEEP);
    set_rate(0, 32'hFFFF);
    foreach (burst[i]) wait_report(burst[i], 1, 2000, "R4 burst");
    first = FOREVER;
    last = 0;
    foreach (burst[i]) begin
      if (last_report_edge[burst[i]] < first) first = last_report_edge[burst[i]];
      if (last_report_edge[burst[i]] > last) last = last_report_edge[burst[i]];
    end
    $display("R4: 64 expiries from edge %0d to %0d", first, last);
    $display("FIGURE burst_per_cycle %0.6f", ratio(64, last - first + 1));
    if (last - first + 1 > 66) fail("R4: burst of one-row connections did not drain at one per cycle");
    $display("FIGURE collide_ready_low_cycles %0d", ready_low_cycles);
    $display("FIGURE collide_ready_gaps %0d", ready_gaps);
    $display("FIGURE collide_ready_holds %0d", ready_holds);
    finish_run();
  endtask

  // -------------------------------------------------------------------
  task automatic run_one_partition();
    int members [$];
    longint first;
    longint last;
    int lanes [64];

    power_on();
    set_rate(0, 32'h0);
    for (int k = 1; k < CLASSES; k++) set_rate(k, 32'h8000 + random_below(32'h8000));
    miss_bound = FOREVER;
    for (int i = 0; i < 64; i++) lanes[i] = i;
    for (int i = 63; i > 0; i--) begin
      int j;
      int swap;
      j = random_below(i + 1);
      swap = lanes[i];
      lanes[i] = lanes[j];
      lanes[j] = swap;
    end
    for (int row = 0; row < 64; row++) begin
      for (int j = 0; j < 8; j++) begin
        int lane;
        lane = lanes[(row * 8 + j) % 64];
        members.push_back(conn_of(3, lane >> 2, lane & 3, row));
      end
    end
    foreach (members[i]) send(arm_word(members[i], 0, 1));
    wait_rearm_drain();
    wait_cycles(SWEEP);
    set_rate(0, 32'hFFFF);
    foreach (members[i]) wait_report(members[i], 1, 4000, "one-partition burst");
    first = FOREVER;
    last = 0;
    foreach (members[i]) begin
      if (last_report_edge[members[i]] < first) first = last_report_edge[members[i]];
      if (last_report_edge[members[i]] > last) last = last_report_edge[members[i]];
    end
    $display("one partition: %0d expiries from edge %0d to %0d", members.size(), first, last);
    $display("FIGURE one_partition_per_cycle %0.6f", ratio(members.size(), last - first + 1));
    if (ratio(members.size(), last - first + 1) < 0.98) fail("expiries from one partition drain slower than one per cycle");
    finish_run();
  endtask

  // -------------------------------------------------------------------
  task automatic run_ratemax();
    longint total;
    longint previous_value;
    longint previous_cycle;
    longint value;
    longint start_cycle;
    longint wraps;
    logic [31:0] data;

    power_on();
    total = (run_cycles > 0) ? run_cycles : 20000;
    set_rate(6, 32'h00FF, 4'h1);
    set_rate(6, 32'hFF00, 4'h2);
    expect_register(ADDR_RATE + 4 * 6, 32'hFFFF, "RATE[6] written by byte");
    for (int k = 0; k < CLASSES; k++) if (k != 6) set_rate(k, 32'h8000 + random_below(32'h8000));
    miss_bound = FOREVER;
    traffic_percent = 25;
    traffic_classes = 8;
    traffic_max_timeout = 40;
    fork
      traffic(FOREVER);
    join_none

    previous_cycle = cycle;
    check_time(6, previous_value);
    start_cycle = cycle;
    wraps = 0;
    while (cycle - start_cycle < total) begin
      wait_cycles(300 + random_below(300));

      // deadlines that wrap past 2047
      if ((time_low[6] % 2048) >= 2030 && (time_low[6] % 2048) < 2040) begin
        for (int i = 0; i < 8; i++) send(arm_word(random_below(CONNS), 6, 10 + random_below(20)));
        wraps++;
      end
      for (int i = 0; i < 4; i++) send(arm_word(random_below(CONNS), 6, random_below(3)));

      check_time(6, value);
      if (((value - previous_value) & 2047) > (cycle - previous_cycle) / SWEEP + 1) begin
        fail($sformatf("TIME[6] moved %0d ticks in %0d cycles at RATE 0xFFFF", (value - previous_value) & 2047, cycle - previous_cycle));
      end
      previous_value = value;
      previous_cycle = cycle;
    end
    traffic_stop = 1'b1;
    $display("ratemax: class 6 at %0d ticks after %0d cycles, %0d wrap batches", time_low[6], cycle - start_cycle, wraps);
    finish_run();
  endtask

  // -------------------------------------------------------------------
  task automatic run_hog();
    longint limit;
    longint start;
    longint bound;
    longint worst;
    int victims [7];
    bit all_reported;

    power_on();
    set_rate(1, 32'h0);
    set_rate(2, 32'hFFFF);
    miss_bound = FOREVER;
    rescue_check = 1'b1;
    hold_partitions = 1;
    limit = (run_cycles > 0) ? run_cycles : 64 * SWEEP;

    // Macro 0 of partition 0, rows 1, 2, 3, 4, 8, 16 and 32. Rows 1 to 4 are
    // read at consecutive edges, so at each sweep the first of them to win
    // its port starts a run of held rearms that takes the port from the rest,
    // and the last ones lose twice in a row, which fills the record.
    victims = '{8, 16, 24, 32, 64, 128, 256};

    stream_stop = 1'b0;
    fork
      begin
        while (!stream_stop) begin
          @(negedge core_clk);
          while (rearm_queue.size() < 2) rearm_queue.push_back(arm_word(0, 1, 1000));
        end
      end
    join_none
    wait_cycles(2 * SWEEP);
    foreach (victims[i]) rearm_queue.push_back(arm_word(victims[i], 2, 0));
    start = cycle;
    foreach (victims[i]) while (!armed[victims[i]] && report_count[victims[i]] == 0) @(negedge core_clk);

    all_reported = 1'b0;
    while (!all_reported && cycle - start < limit) begin
      @(negedge core_clk);
      all_reported = 1'b1;
      foreach (victims[i]) if (report_count[victims[i]] == 0) all_reported = 1'b0;
    end
    stream_stop = 1'b1;

    // A clear loses its port only to a run of held rearms that the winning
    // clear of another victim started in the eight merges before it, and each
    // loss costs one sweep. Each victim loses at most once to each of the
    // others, and their words can stand ahead of it.
    bound = DELIVERY_BOUND + ($size(victims) - 1) * (SWEEP + 1);
    worst = 0;
    foreach (victims[i]) begin
      int conn;
      longint reached;
      conn = victims[i];
      reached = arm_sure_edge(2, deadline_high[conn], arm_edge[conn]);
      if (report_count[conn] == 0) begin
        fail($sformatf("connection %0d not reported while connection 0 was rearmed every cycle (%s)", conn, arm_text(conn)));
      end else if (reached == UNKNOWN_EDGE) begin
        fail($sformatf("bench fault: connection %0d reported before its deadline was surely reached", conn));
      end else begin
        $display("hog: connection %0d (row %0d) reported at edge %0d, %0d cycles from the edge at which its deadline was surely reached, lateness %0d",
                 conn, row_of(conn), last_report_edge[conn], last_report_edge[conn] - reached, last_report_word[conn][22:18]);
        if (last_report_edge[conn] - reached > worst) worst = last_report_edge[conn] - reached;
        if (last_report_edge[conn] - reached > bound) begin
          fail($sformatf("connection %0d reported %0d cycles after its deadline was reached at edge %0d, behind a write port hogged by connection 0; %0d victims allow %0d",
                         conn, last_report_edge[conn] - reached, reached, $size(victims), bound));
        end
      end
    end

    // every record hold let its entry through
    $display("hog: worst delivery %0d cycles (bound %0d), %0d gaps and %0d record holds of rearm_ready, %0d holds followed by the recorded entry",
             worst, bound, ready_gaps, ready_holds, rescues);
    if (ready_holds == 0) fail("no record hold, although rows 1 to 4 of macro 0 lose their port twice in a row");
    if (rescues != ready_holds) fail($sformatf("%0d record holds, and only %0d followed by the report of an entry that lost its port twice", ready_holds, rescues));
    if (ready_gaps == 0 || ready_gaps > $size(victims)) begin
      fail($sformatf("%0d gaps of rearm_ready; each winning clear of a victim starts a run of held rearms, and a run behind a stream ends with one gap", ready_gaps));
    end
    $display("FIGURE hog_ready_gaps %0d", ready_gaps);
    $display("FIGURE hog_ready_holds %0d", ready_holds);
    finish_run();
  endtask

  // -------------------------------------------------------------------
  // One connection rearmed at every accept edge. The first two words go into
  // the queue at once, so a caller a quarter cycle after an edge aims the
  // first at the next edge. The queue never runs dry, so topping it up at
  // the falling edge cannot race the port driver.
  task automatic next_quarter();
    @(posedge core_clk);
    #(core_period / 4.0);
  endtask

  task automatic rearm_stream(input int conn, input int class_id);
    stream_stop = 1'b0;
    while (!stream_stop) begin
      while (rearm_queue.size() < 2) rearm_queue.push_back(arm_word(conn, class_id, 1023));
      @(negedge core_clk);
    end
  endtask

  // A lone expiry in a macro rearmed at every accept edge. The clear of the
  // first entry holds back one of the streamed rearms, and the run of held
  // rearms that follows asks for a gap at its fourth rearm and ends within
  // eight merges, long before the victim is read. The victim's clear then
  // starts a run of its own.
  task automatic hog_expiry_case(input int class_id, input int timeout);
    int rows [$];
    int row;
    int partition;
    int macro;
    int hog;
    int first;
    int victim;
    longint due;
    longint tick_cycles;
    longint limit;
    longint gaps_before;
    longint holds_before;
    string from;

    gaps_before = ready_gaps;
    holds_before = ready_holds;
    partition = random_below(8);
    macro = random_below(16);
    while (rows.size() < 3) begin
      row = random_below(64);
      if (!(row inside {rows})) rows.push_back(row);
    end
    hog = conn_of(partition, macro, random_below(4), rows[0]);
    first = conn_of(partition, macro, random_below(4), rows[1]);
    victim = conn_of(partition, macro, random_below(4), rows[2]);

    fork
      rearm_stream(hog, 5);
    join_none
    wait_cycles(2 * SWEEP);
    send(arm_word(first, 4, 0));
    wait_report(first, 1, 2 * SWEEP + DELIVERY_BOUND, "clear that holds a rearm back");
    send(arm_word(victim, class_id, timeout));
    while (!armed[victim] && report_count[victim] == 0) @(negedge core_clk);

    // A stopped class has no deadline tick. The bound then runs from a + 5,
    // the latest edge from which the arm is visible to the sweep.
    if (rate_now[class_id] == 0) begin
      due = arm_edge[victim] + 5;
      tick_cycles = SWEEP;
      from = "its arm became visible";
    end else begin
      while (arm_sure_edge(class_id, deadline_high[victim], arm_edge[victim]) == UNKNOWN_EDGE) @(negedge core_clk);
      due = arm_sure_edge(class_id, deadline_high[victim], arm_edge[victim]);
      tick_cycles = ((longint'(1) << 22) + rate_now[class_id] - 1) / rate_now[class_id];
      from = "its deadline was reached";
    end

    limit = 40 * tick_cycles;
    while (report_count[victim] == 0 && cycle < due + limit) @(negedge core_clk);
    if (report_count[victim] == 0) begin
      fail($sformatf("connection %0d (class %0d at RATE %04h, timeout %0d) not reported within %0d cycles after %s at edge %0d, with connection %0d of its macro rearmed at every accept edge; the bound is %0d",
                     victim, class_id, rate_now[class_id], timeout, limit, from, due, hog, DELIVERY_BOUND));
    end else begin
      $display("hog_expiry: class %0d at RATE %04h, timeout %0d: connection %0d reported %0d cycles after %s at edge %0d",
               class_id, rate_now[class_id], timeout, victim, last_report_edge[victim] - due, from, due);
      if (last_report_edge[victim] - due > DELIVERY_BOUND) begin
        fail($sformatf("connection %0d (class %0d at RATE %04h, timeout %0d) reported %0d cycles after %s at edge %0d, with connection %0d of its macro rearmed at every accept edge; the bound is %0d",
                       victim, class_id, rate_now[class_id], timeout, last_report_edge[victim] - due, from, due, hog, DELIVERY_BOUND));
      end
    end

    stream_stop = 1'b1;
    wait_rearm_drain();
    wait_report(victim, 1, 2 * SWEEP + DELIVERY_BOUND, "expiry once the rearms stopped");
    if (ready_gaps - gaps_before != 2 || ready_holds != holds_before) begin
      fail($sformatf("hog_expiry: rearm_ready gave %0d gaps and %0d record holds; the two clears of macro %0d of partition %0d each start a run of held rearms that ends with one gap, and neither loses its port",
                     ready_gaps - gaps_before, ready_holds - holds_before, macro, partition));
    end
  endtask

  task automatic run_hog_expiry();
    power_on();
    hold_partitions = 1;
    set_rate(2, 32'hFFFF);
    set_rate(3, 32'h4000);
    hog_expiry_case(2, 2);
    hog_expiry_case(3, 2);
    hog_expiry_case(6, 0);
    finish_run();
  endtask

  // -------------------------------------------------------------------
  task automatic run_fairness();
    int count;
    int step;
    int members [$];
    longint total;
    longint worst;
    longint start;
    longint reports_start;
    int worst_conn;
    int starved;

    // Every member is armed while the classes stand still, so the whole
    // set expires at once and stays a backlog, each report rearming its
    // connection with a short timeout.
    power_on();
    miss_bound = FOREVER;
    count = (run_conns > 0) ? run_conns : 4096;
    total = (run_cycles > 0) ? run_cycles : 30000;
    step = CONNS / count;
    for (int i = 0; i < count; i++) begin
      int conn;
      conn = i * step + random_below(step);
      members.push_back(conn);
      fair_member[conn] = 1'b1;
      send(arm_word(conn, random_below(CLASSES), 1 + random_below(3)));
    end
    wait_rearm_drain(2 * count + 1000);
    rearm_on_report = 1'b1;
    for (int k = 0; k < CLASSES; k++) set_rate(k, 32'hC000 + random_below(32'h4000));
    start = cycle;
    reports_start = transfers;
    wait_cycles(total);
    rearm_on_report = 1'b0;
    worst = 0;
    worst_conn = 0;
    foreach (members[i]) begin
      if (fair_worst[members[i]] > worst) begin
        worst = fair_worst[members[i]];
        worst_conn = members[i];
      end
    end
    $display("fairness: %0d connections, %0d expiries in %0d cycles, longest wait %0d ticks (connection %0d)",
             count, transfers - reports_start, cycle - start, worst, worst_conn);
    $display("FIGURE worst_wait_ticks %0d", worst);

    // The standing backlog would take as many cycles again to drain, and
    // hog_backlog, which follows in the same run, drains a full backlog
    // against the alias point. So we only check that no member still waits
    // past its alias point, and leave the rest to the next core reset.
    wait_rearm_drain();
    starved = 0;
    foreach (members[i]) begin
      int conn;
      conn = members[i];
      if (armed[conn] && time_low[arm_class[conn]] - deadline_high[conn] >= 1024) begin
        starved++;
        if (starved <= 5) fail($sformatf("connection %0d still unreported 1,024 ticks after its deadline (%s)", conn, arm_text(conn)));
      end
    end
    $display("summary: %0d cycles, %0d words accepted, %0d expiries, %0d members unreported past their alias point",
             cycle, accepts, transfers, starved);
  endtask

  // -------------------------------------------------------------------
  // The whole store due at one tick D of class 0, expiry_ready low from D for
  // as long as the delivery limit allows, and one connection of macro 0 of a
  // partition rearmed at every accept edge from D. Every other entry must be
  // reported before class 0 reaches D + 1024.
  task automatic run_hog_backlog();
    int order [CONNS];
    int timeout;
    int partition;
    int hog;
    int members [8];
    int missing [8];
    int lost [$];
    longint deadline;
    longint start_edge;
    longint alias_edge;

    power_on();
    miss_bound = FOREVER;
    hold_partitions = 1;
    partition = random_below(8);
    hog = conn_of(partition, 0, random_below(4), random_below(64));

    // every connection, in random order, while class 0 stands still
    for (int c = 0; c < CONNS; c++) order[c] = c;
    for (int i = CONNS - 1; i > 0; i--) begin
      int j;
      int swap;
      j = random_below(i + 1);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    timeout = 8;
    deadline = time_low[0] + timeout;
    foreach (order[i]) send(arm_word(order[i], 0, timeout));
    wait_rearm_drain(2 * CONNS + 1000);
    for (int c = 0; c < CONNS; c++) begin
      if (!armed[c] || deadline_low[c] != deadline || deadline_high[c] != deadline) begin
        fail($sformatf("bench fault: connection %0d not armed at tick %0d (%s)", c, deadline, arm_text(c)));
        return;
      end
    end
    set_rate(0, 32'hFFFF);

    // rearms and expiry_ready low from the first edge at which class 0 may be at D
    next_quarter();
    while (((sum_high[0] + rate_now[0]) >>> 22) < deadline) next_quarter();
    start_edge = cycle + 1;
    ready_percent = 0;
    fork
      rearm_stream(hog, 1);
    join_none
    while (cycle < start_edge + READY_LOW_MOST - 2) @(negedge core_clk);
    next_quarter();
    ready_percent = 100;

    while (time_low[0] < deadline + ALIAS_TICKS) @(negedge core_clk);
    alias_edge = sure_edge(0, deadline + ALIAS_TICKS);
    for (int c = 0; c < CONNS; c++) begin
      if (c != hog) begin
        members[partition_of(c)]++;
        if (report_count[c] == 0) begin
          missing[partition_of(c)]++;
          lost.push_back(c);
        end
      end
    end
    $display("hog_backlog: class 0 reached tick %0d between edges %0d and %0d and tick %0d by edge %0d, connection %0d rearmed from edge %0d, expiry_ready low at edges %0d to %0d",
             deadline, possible_edge(0, deadline), sure_edge(0, deadline), deadline + ALIAS_TICKS, alias_edge,
             hog, start_edge, start_edge, start_edge + READY_LOW_MOST - 1);
    for (int p = 0; p < 8; p++) begin
      $display("hog_backlog: partition %0d reported %0d of %0d entries before the alias point", p, members[p] - missing[p], members[p]);
      if (missing[p] > 0) begin
        fail($sformatf("partition %0d: %0d of %0d entries due at tick %0d of class 0 not reported before it reached tick %0d at edge %0d, with connection %0d (partition %0d, macro 0) rearmed at every accept edge and expiry_ready low %0d cycles",
                       p, missing[p], members[p], deadline, deadline + ALIAS_TICKS, alias_edge, hog, partition, READY_LOW_MOST));
      end
    end
    $display("hog_backlog: rearm_ready gave %0d gaps and %0d record holds", ready_gaps, ready_holds);
    $display("FIGURE hog_backlog_ready_gaps %0d", ready_gaps);
    $display("FIGURE hog_backlog_ready_holds %0d", ready_holds);

    // Aliased entries stay unexpired for another 1024 ticks and are
    // disarmed to end the run.
    stream_stop = 1'b1;
    foreach (lost[i]) send(disarm_word(lost[i]));
    wait_rearm_drain();
    finish_run();
  endtask

  // -------------------------------------------------------------------
  // Rearm against clear, from the edges of the interface table. The read
  // of the connection's row is found from arm-to-report latencies.
  task automatic race_trial(input int conn, input longint at_edge, output longint latency);
    int prior;
    prior = report_count[conn];
    drive_at(at_edge, arm_word(conn, 7, 0));
    if (arm_edge[conn] != at_edge) fail("bench fault: arm not taken at its edge");
    wait_report(conn, prior + 1, 2 * SWEEP + DELIVERY_BOUND, "race calibration");
    latency = last_report_edge[conn] - at_edge;
  endtask

  function automatic longint next_edge_like(longint residue, longint margin);
    longint at_edge;
    at_edge = cycle + margin;
    at_edge = at_edge + ((residue - at_edge) % SWEEP + SWEEP) % SWEEP;
    return at_edge;
  endfunction

  // Find the edges at which a connection's row is read, as a residue of the
  // sweep, and the shortest arm-to-report latency.
  task automatic find_read(input int conn, output longint read_residue, output longint minimum);
    longint base;
    longint base_latency;
    longint latency;
    longint low;
    longint high;
    longint middle;

    // latency falls by one per edge of delay until the arm misses a read
    base = cycle + 10;
    race_trial(conn, base, base_latency);
    low = 0;
    high = SWEEP;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      race_trial(conn, next_edge_like((base + middle) % SWEEP, 20), latency);
      if (latency == base_latency - middle) low = middle;
      else high = middle;
    end
    minimum = base_latency - low;
    read_residue = (base + low + 4) % SWEEP;
    race_trial(conn, next_edge_like((base + low + 1) % SWEEP, 20), latency);
    if (latency != minimum + SWEEP - 1) begin
      fail($sformatf("arm-to-report latency %0d one edge after the best phase, expected %0d: the sweep is not 64 cycles or the latency varies",
                     latency, minimum + SWEEP - 1));
    end
  endtask

  task automatic run_race();
    int conn;
    longint row_residue [8];
    longint row_minimum [8];
    longint read_residue;
    longint read_edge;
    longint minimum;
    int prior;
    int old_reports;
    int new_reports;

    power_on();
    set_rate(6, 32'h0);
    set_rate(7, 32'h0);
    quiet_check = 1'b1;
    log_reports = 1'b1;
    conn = conn_of(random_below(8), random_below(16), random_below(4), random_below(64));
    direct_drive = 1'b1;
    @(negedge core_clk);
    find_read(conn, read_residue, minimum);
    $display("race: shortest arm-to-report latency %0d, so %0d edges from the read to the report", minimum, minimum - 4);

    // a word for the same connection at each edge around the read
    for (int variant = 0; variant < 2; variant++) begin
      for (int offset = -6; offset <= 4; offset++) begin
        read_edge = next_edge_like(read_residue, 40);
        report_log.delete();
        prior = report_count[conn];
        drive_at(read_edge - 12, arm_word(conn, 7, 0));
        drive_at(read_edge + offset, variant ? arm_word(conn, 6, 0) : disarm_word(conn));
        wait_cycles(2 * SWEEP + DELIVERY_BOUND);
        old_reports = 0;
        new_reports = 0;
        foreach (report_log[i]) begin
          if (report_log[i].word[14:0] == conn[14:0]) begin
            if (report_log[i].word[17:15] == 3'd7) old_reports++;
            else new_reports++;
          end
        end
        foreach (report_log[i]) begin
          if (report_log[i].word[14:0] == conn[14:0] && report_log[i].word[17:15] == 3'd7 &&
              report_log[i].at_edge != read_edge + minimum - 4) begin
            fail($sformatf("old deadline read at edge %0d reported at edge %0d, expected %0d",
                           read_edge, report_log[i].at_edge, read_edge + minimum - 4));
          end
        end
        if (old_reports != ((offset >= 2) ? 1 : 0)) begin
          fail($sformatf("%s accepted %0d edges from the read of an expired entry: old deadline reported %0d times, expected %0d",
                         variant ? "arm" : "disarm", offset, old_reports, (offset >= 2) ? 1 : 0));
        end
        if (new_reports != variant) begin
          fail($sformatf("arm accepted %0d edges from the read: new entry reported %0d times, expected %0d", offset, new_reports, variant));
        end
      end
    end

    // A word for a neighbour that differs in one index bit must not
    // suppress the report of the entry being read. The entry's index is
    // all ones, then all zeros, in every partition. Both lie in row 0, so
    // one search finds the read of both. Each read meets five neighbours,
    // one at each edge from three before the read to one after it, and over
    // twelve reads each bit is flipped at each of those edges.
    for (int trial = 0; trial < 16; trial++) begin
      int partition;
      int neighbours [5];
      partition = trial % 8;
      conn = (trial < 8) ? (32'h7FF8 | partition) : partition;
      if (trial < 8) begin
        find_read(conn, read_residue, minimum);
        row_residue[partition] = read_residue;
        row_minimum[partition] = minimum;
      end else begin
        read_residue = row_residue[partition];
        minimum = row_minimum[partition];
      end
      for (int step = 0; step < 12; step++) begin
        read_edge = next_edge_like(read_residue, 30);
        prior = report_count[conn];
        drive_at(read_edge - 12, arm_word(conn, 7, 0));
        for (int offset = -3; offset <= 1; offset++) begin
          neighbours[offset + 3] = conn ^ (1 << (3 + (step + offset + 3) % 12));
          drive_at(read_edge + offset, disarm_word(neighbours[offset + 3]));
        end
        wait_report(conn, prior + 1, SWEEP + DELIVERY_BOUND, "neighbour words at the read");
        if (last_report_edge[conn] != read_edge + minimum - 4) begin
          fail($sformatf("entry %0d read at edge %0d reported at edge %0d, expected %0d, after disarms of connections %0d, %0d, %0d, %0d and %0d at offsets -3 to 1",
                         conn, read_edge, last_report_edge[conn], read_edge + minimum - 4,
                         neighbours[0], neighbours[1], neighbours[2], neighbours[3], neighbours[4]));
        end
      end
    end

    direct_drive = 1'b0;
    log_reports = 1'b0;
    finish_run();
  endtask

  // -------------------------------------------------------------------
  // Every connection armed once a pass, in random order, at one word a cycle
  // with timeout 0 and a random class. Each entry expires at its first read,
  // so the expiry port also takes about one word a cycle. A clear holds back
  // about one rearm in 128, and the next word is for the same macro of the
  // same partition once in 128, so a run of held rearms reaches its second
  // rearm about twice a pass and its fourth about once in 8,000 passes.
  // rearm_ready must stay high while the stream is offered. Four passes make
  // sure that a merge asking for a gap at the second rearm is caught.
  localparam int SPREAD_PASSES = 4;

  task automatic run_spread();
    int order [CONNS];
    int wrong;
    longint offered_start;
    longint accepted_start;
    longint reports_start;
    longint waited;
    longint low_cycles;

    power_on();
    set_rate(0, 32'h0);
    for (int k = 1; k < CLASSES; k++) set_rate(k, 32'h1000 + random_below(32'hF000));
    low_cycles = 0;

    for (int pass = 0; pass < SPREAD_PASSES; pass++) begin
      for (int c = 0; c < CONNS; c++) order[c] = c;
      for (int i = CONNS - 1; i > 0; i--) begin
        int j;
        int swap;
        j = random_below(i + 1);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end

      // the stream, watched for rearm_ready low
      @(negedge core_clk);
      offered_start = offered_cycles;
      accepted_start = accepts;
      reports_start = transfers;
      low_cycles -= ready_low_cycles;
      ready_watch_low = UNKNOWN_EDGE;
      ready_watch_accepts = accepts;
      ready_watch = 1'b1;
      foreach (order[i]) rearm_queue.push_back(arm_word(order[i], random_below(CLASSES), 0));
      wait_rearm_drain(2 * CONNS);
      ready_watch = 1'b0;
      low_cycles += ready_low_cycles;
      $display("spread pass %0d: %0d words accepted in %0d cycles with rearm_valid high", pass,
               accepts - accepted_start, offered_cycles - offered_start);

      // one report of each entry
      waited = 0;
      while (transfers - reports_start < CONNS && waited < 4000) begin
        @(negedge core_clk);
        waited++;
      end
      wait_cycles(2 * SWEEP + DELIVERY_BOUND);
      wrong = 0;
      for (int c = 0; c < CONNS; c++) begin
        if (report_count[c] != pass + 1) begin
          wrong++;
          if (wrong <= 5) fail($sformatf("spread pass %0d: connection %0d reported %0d times in all, expected %0d", pass, c, report_count[c], pass + 1));
        end
      end
      if (wrong > 0) fail($sformatf("spread pass %0d: %0d connections not reported exactly once", pass, wrong));
    end
    $display("FIGURE spread_ready_low_cycles %0d", low_cycles);
    finish_run();
  endtask

  // -------------------------------------------------------------------
  // Runs of held rearms of a set length. The clear of an expired entry at
  // merge t holds back a rearm of another row of its macro. That connection
  // is rearmed for the merges t to t + length - 1, and a connection of
  // another macro of the partition at every other edge, so the run is exactly
  // that long. Runs of two and three leave rearm_ready high, and a run of four
  // lowers it for the one accept edge five after its fourth word.
  localparam int READ_TO_MERGE = 4;
  localparam int REARM_TO_MERGE = 3;

  task automatic run_held_runs();
    int partition;
    int macro;
    int row;
    int due;
    int streamed;
    int other;
    int prior;
    longint read_residue;
    longint read_edge;
    longint minimum;
    longint merge;
    longint fourth_edge;
    longint gaps_before;
    longint holds_before;
    longint low_edges [$];
    logic [31:0] word;

    power_on();
    set_rate(6, 32'h0);
    set_rate(7, 32'h0);
    quiet_check = 1'b1;
    partition = random_below(8);
    macro = random_below(16);
    row = random_below(64);
    due = conn_of(partition, macro, random_below(4), row);
    streamed = conn_of(partition, macro, random_below(4), (row + 1 + random_below(63)) % 64);
    other = conn_of(partition, (macro + 1 + random_below(15)) % 16, random_below(4), random_below(64));
    direct_drive = 1'b1;
    @(negedge core_clk);
    find_read(due, read_residue, minimum);

    for (int length = 2; length <= 4; length++) begin
      read_edge = next_edge_like(read_residue, 40);
      merge = read_edge + READ_TO_MERGE;
      prior = report_count[due];
      gaps_before = ready_gaps;
      holds_before = ready_holds;
      low_edges.delete();
      fourth_edge = UNKNOWN_EDGE;
      drive_at(read_edge - 12, arm_word(due, 7, 0));

      // one word at every edge, and the edges at which none was taken
      for (longint at_edge = read_edge - 11; at_edge <= merge + 16; at_edge++) begin
        if (at_edge + REARM_TO_MERGE >= merge && at_edge + REARM_TO_MERGE < merge + length) begin
          word = arm_word(streamed, 6, 1023);
          if (at_edge + REARM_TO_MERGE == merge + 3) fourth_edge = at_edge;
        end else begin
          word = arm_word(other, 6, 1023);
        end
        drive_at(at_edge, word);
        if (accepted_key[at_edge & 15] < 0) low_edges.push_back(at_edge);
      end
      wait_report(due, prior + 1, 2 * SWEEP + DELIVERY_BOUND, "clear that starts a run");
      wait_cycles(SWEEP);

      // the clear won its port at the read, so the run began at its merge
      if (last_report_edge[due] != read_edge + minimum - 4) begin
        fail($sformatf("held runs: entry %0d read at edge %0d reported at edge %0d, expected %0d",
                       due, read_edge, last_report_edge[due], read_edge + minimum - 4));
      end
      $display("held runs: run of %0d from merge %0d, rearm_ready low at %0d edges%s", length, merge, low_edges.size(),
               (low_edges.size() > 0) ? $sformatf(" from edge %0d", low_edges[0]) : "");
      if (length < 4 && low_edges.size() != 0) begin
        fail($sformatf("run of %0d held rearms from merge %0d lowered rearm_ready at edge %0d; a run of two or three costs the rearm port nothing",
                       length, merge, low_edges[0]));
      end
      if (length == 4 && (low_edges.size() != 1 || low_edges[0] != fourth_edge + 5)) begin
        fail($sformatf("run of four held rearms from merge %0d lowered rearm_ready at %0d edges%s, expected edge %0d alone, five after the fourth word",
                       merge, low_edges.size(), (low_edges.size() > 0) ? $sformatf(" from edge %0d", low_edges[0]) : "",
                       fourth_edge + 5));
      end
      if (ready_gaps - gaps_before != ((length == 4) ? 1 : 0) || ready_holds != holds_before) begin
        fail($sformatf("run of %0d held rearms: %0d gaps and %0d record holds of rearm_ready counted, expected %0d and 0",
                       length, ready_gaps - gaps_before, ready_holds - holds_before, (length == 4) ? 1 : 0));
      end
    end

    direct_drive = 1'b0;
    finish_run();
  endtask

  // -------------------------------------------------------------------
  // Slow class clocks. Rates of 400 to 624 in steps of 32 all end in 10000
  // (binary), so an accumulator whose bit 4 is held high gains 16 on every
  // step. The first tick comes 6,722 to 10,486 cycles after the write, and a
  // one-tick entry in every row shows a class that ticks early.
  task automatic run_class_rates();
    int members [$];
    int conn;
    longint value;

    power_on();
    quiet_check = 1'b1;

    // one entry per row and class
    for (int k = 0; k < CLASSES; k++) begin
      for (int row = 0; row < 64; row++) begin
        conn = conn_of((k + row) % 8, (k + row) % 16, (k + row / 16) % 4, row);
        members.push_back(conn);
        send(arm_word(conn, k, 1));
      end
    end
    wait_rearm_drain();

    for (int k = 0; k < CLASSES; k++) set_rate(k, 400 + 32 * k);
    foreach (members[i]) wait_report(members[i], 1, (1 << 22) / 400 + 4 * SWEEP, "one-tick entry of a slow class");
    for (int k = 0; k < CLASSES; k++) check_time(k, value);
    $display("slow rates: %0d one-tick entries reported, worst delivery %0d cycles", members.size(), worst_delivery);
    finish_run();
  endtask

  // next test of the same run
  task automatic follow_on(input string name);
    wait_cycles(SWEEP);
    restart_bench();
    $display("test %s", name);
  endtask

  function automatic void restart_bench();
    quiet_check = 1'b0;
    miss_bound = DELIVERY_BOUND;
    log_reports = 1'b0;
    report_log.delete();
    rearm_on_report = 1'b0;
    rescue_check = 1'b0;
    rescue_due = UNKNOWN_EDGE;
    rescue_hold = UNKNOWN_EDGE;
    late_report_edge = UNKNOWN_EDGE;
    rescues = 0;
    direct_drive = 1'b0;
    ready_percent = 0;
    ready_period = 0;
    rxbus_mode = 0;
    ready_low_cycles = 0;
    ready_gaps = 0;
    ready_holds = 0;
    hold_starts.delete();
    hold_partitions = 8;
    traffic_stop = 1'b1;
    traffic_percent = 50;
    traffic_classes = 8;
    traffic_max_timeout = 4;
    traffic_disarm_percent = 10;
    traffic_reserved_percent = 0;
    workload_part = 0;
    fill_conns.delete();
    stream_stop = 1'b1;
    stream_kind = 0;
    worst_wait_ticks = 0;
    worst_delivery = 0;
    rearm_queue.delete();
    for (int c = 0; c < CONNS; c++) begin
      expect_lateness[c] = -1;
      report_count[c] = 0;
      fair_member[c] = 1'b0;
      fair_worst[c] = 0;
      traffic_skip[c] = 1'b0;
    end
  endfunction

  task automatic run_one(input string name);
    case (name)
      "directed": run_directed();
      "workload": run_workload();
      "backpressure": run_backpressure();
      "apb": begin
        run_apb();
        follow_on("class_rates");
        run_class_rates();
      end
      "rxbus": run_rxbus();
      "resets": run_resets();
      "collide": run_collide();
      "one_partition": run_one_partition();
      "ratemax": run_ratemax();
      "hog": begin
        run_hog();
        follow_on("hog_expiry");
        run_hog_expiry();
      end
      "fairness": begin
        run_fairness();
        follow_on("hog_backlog");
        run_hog_backlog();
      end
      "race": run_race();
      "spread": run_spread();
      "held_runs": run_held_runs();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  function automatic void split_tests(string text, ref string names [$]);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == "+") begin
        names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // Several tests in one run, each after the bench's own state is set back,
  // so that the runs fit the sign-off limit of twelve
  initial begin
    string tests [$];
    for (int c = 0; c < CONNS; c++) begin
      expect_lateness[c] = -1;
      report_count[c] = 0;
      fair_member[c] = 1'b0;
      fair_worst[c] = 0;
      traffic_skip[c] = 1'b0;
    end
    for (int k = 0; k < CLASSES; k++) begin
      rate_pending[k] = 1'b0;
      rate_next[k] = 0;
    end
    wipe_model();

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("conns=%d", run_conns));
    rng = rng ^ (longint'(seed) * 64'hD1B5_4A32_D192_ED03);
    for (int i = 0; i < 8; i++) void'(random32());
    $display("test %s seed %0d core period %0.4f ns APB phase %0.3f ns", test_name, seed, core_period, apb_offset);

    split_tests(test_name, tests);
    foreach (tests[i]) begin
      if (i > 0) begin
        wait_cycles(SWEEP);
        restart_bench();
        rng = rng ^ (longint'(seed + i) * 64'hD1B5_4A32_D192_ED03);
        $display("test %s", tests[i]);
      end
      run_one(tests[i]);
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    real limit_ns;
    longint limit_cycles;
    longint extra_cycles;
    longint extra_conns;
    string tests [$];
    extra_cycles = 0;
    extra_conns = 0;
    void'($value$plusargs("cycles=%d", extra_cycles));
    void'($value$plusargs("conns=%d", extra_conns));
    void'($value$plusargs("test=%s", test_name));
    split_tests(test_name, tests);
    limit_cycles = (150000 + 2 * extra_cycles + 4 * extra_conns) * tests.size();
    limit_ns = real'(limit_cycles) * 0.9412;
    #(limit_ns);
    $display("ERROR watchdog expired at %0.1f ns in test %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
