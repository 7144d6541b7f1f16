Design review
=============

The plan was reviewed before any design work against the Fenghuang-TMR
partition hand-off sheet alone. The review worked concrete cases through the
plan and recomputed its budgets, and it reports only faults that it could show
with a failing case. Rows R1 to R12 come from the first review. Rows S1 to S5
come from a second review of the revised plan. "Specification of tmr_store"
carries every fix below.

The last column names the run that covers each finding. Bench runs are runs of
the ``tmr_store`` testbench, model tests are ``model/test_tmr_model.py`` and
studies are ``model/studies.py``. An entry marked planned has not run yet.
Bench results are from commit 1d645fb and proof results from 818e711.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R1
     - Connections 0 to 63 are rearmed in turn, one per cycle, so a rearm
       reaches macro 0 of partition 0 at the merge of every clear there. With
       rearms winning the port, the clear of an idle expired entry in another
       row of macro 0 (connection 8256) is dropped on every sweep until the
       entry aliases.
     - serious
     - The clear wins its macro's write port over a new rearm, and the rearm is
       written one cycle later ahead of new clears, still visible within five
       cycles.
     - bench ``collide`` (eight idle expired entries, 8256 among them, each
       reported within the delivery bound), model test of R1, and the merge
       proof ``make formal`` (``clear_wins``): all pass
   * - R2
     - Rearms written in phase with the sweep (connections 8k) meet every read
       of macro 0, and the rule that skipped a compare on a colliding read left
       192 entries never compared.
     - serious
     - Memories write on the falling edge from an inverted ``wclk`` branch, so
       no read and write share an edge, and the skip rule is gone.
     - bench ``collide`` in-phase pattern (all 192 other entries of macro 0
       reported), and ``make memclocks`` on the synthesized netlist (every
       ``wclk`` behind one inversion, every ``rclk`` behind none): both pass
   * - R3
     - With ``expiry_ready`` low for 200 cycles, a class with a two-tick window
       at the fastest rate loses its warning. With one arm a cycle and a
       window of 8, warnings and expiries offer two words a cycle to a
       one-word port.
     - serious
     - Expiries go before warnings, a warning is picked only while the FIFO is
       less than half full, an entry that expires unwarned reports its expiry
       alone, and throughput counts words of both types. The window floor was
       later raised (S5).
     - warn bench ``warn_backpressure`` (expiry first at an exact edge, an
       unwarned expiry reported alone, 1,264 skipped warnings each checked)
       and the model tests: pass on the first warn RTL
   * - R4
     - Connections 5 + 512k (k = 0 to 63) time out together. With row =
       ``conn[8:3]`` they all sit in one row of partition 5 and drain at one
       word per 64 cycles.
     - moderate
     - Row = ``conn[8:3] XOR conn[14:9]``, inverted at the top.
     - bench ``collide`` burst of connections 5 + 512k (64 words in 64
       cycles), model tests of the mapping: both pass
   * - R5
     - With 32 compares the sweep takes 128 cycles, but a 22-bit accumulator
       still ticks every 64, so a class moves two ticks between reads and a
       one-tick window is never seen.
     - moderate
     - Accumulator width is 16 plus log2 of the sweep length, from the package
       constant ``COMPARES`` read by both levels.
     - bench ``ratemax`` at the fastest rate (never two ticks in 64 cycles)
       and the sweep-cycle figure of ``workload`` (64): both pass. The
       32-compare build has run only in the RTL's own smoke test.
   * - R6
     - The expiry credit loop is five cycles (send, buffer, pop, credit flop,
       input flop, counter) against four credits, so one active partition
       delivers 0.8 words a cycle.
     - serious
     - Credit buffer depth at least the round trip plus two and at least six.
       The plan has 8 against 7.
     - bench ``one_partition`` (512 words in 512 cycles), model test of the
       credit count: both pass
   * - R7
     - A core reset one cycle after the core acknowledged an APB read cleared
       the acknowledge and the read-data hold. In about 9% of phase alignments
       ``apb_pclk`` sampled the 0.94 ns pulse and returned torn data, and
       otherwise the access was repeated.
     - serious
     - The core side clears its acknowledge and read-data hold only once the
       synchronized request is low. An acknowledged transfer completes with
       its result, and an unseen one waits for the clearing pass.
     - bench ``resets``, core reset at each of 46 core cycles of an APB read and
       of a write (44 completed with their result, 2 waited, none torn): pass
   * - R8
     - ``core_rst_n`` falling 0.3 ns after an edge left the synchronously reset
       ``rearm_ready`` high at the next edge, so a rearm was accepted into
       reset. ``apb_pready`` had the same fault.
     - moderate
     - ``rearm_ready`` and ``apb_pready`` are cleared through the reset
       synchronizer, so they fall on the edge at which their domain enters
       reset.
     - bench ``resets``, core reset at 8 phases of a rearm handshake and APB
       reset at 20 points of an APB handshake: pass
   * - R9
     - At about 1.7 W/mm2 with bumps 50 um apart, one feed point per bump reads
       about 2.8% static drop at the top alone, over the top's 1.75% and the
       total 2.5%. Each memory's 2.3 mA needs about ten via cuts per rail.
     - serious
     - Each bump is fed as its pad footprint on the M9 straps. The M8 and M9
       straps and the M5 strap density over the memories are derived in the
       specification.
     - ``signoff ir`` at the partition: 0.65% against its 0.75% share, an
       estimate on the scaled memory view (run p6). At the top, with bump
       sources written as pad footprints: 2.47% on VDD and 2.20% on VSS
       against 1.75% with one M9 strap under each pad (run t6); 1.53% and
       1.54%, a pass and an estimate, with M9 in columns under each rail's
       bumps and M8 twice as dense (run t7, ``runs/top_t7.rst``), and
       passes again in runs t8 to t11
   * - R10
     - An early memory clock of 60 to 80 ps at SS shrinks to 32 to 43 ps at FF,
       against 50 + 8 ps of hold on 2,272 memory inputs per partition. Slack
       is -1 to +10 ps, or 2,272 hold buffers.
     - serious
     - ``wclk`` on an inverted branch gives the 135 write inputs of each macro
       half a cycle of hold. ``rclk`` leads by at least 45 ps at FF, and a
       read-address pin that still falls short takes a hold buffer.
     - ``signoff timing`` hold at FF at the partition: +6.8 ps (run p6), with
       ``rclk`` leading the flops by 56 ps at FF and 990 hold buffers. At the
       top: hold -3.5 ps at FF on six endpoints of the routed top (run t6);
       -15.2 ps at FF on four input paths, with 2,485 hold buffers (run t7,
       ``7_via``); -33.0 ps at FF on the 576 bus inputs and the scan paths
       into the first bus stage, with 2,776 hold buffers (run t8,
       ``runs/top_t8.rst``); -3.3 ps at FF on two endpoints, with 2,813
       (run t9, ``runs/top_t9.rst``); met at every corner, with 2,871
       (run t10, ``runs/top_t10.rst``); met at every corner and mode after
       the flow's stages on the routed top, with 2,884 cells of the hold
       repair (2,881 HB4xp67, two of them made BUFx4 on input paths that
       missed setup) and one cell made RVT for the last 0.5 ps (run t11,
       ``runs/top_t11.rst``); the partition-to-top paths pass in run t7
   * - R11
     - An outline sized at 51% from synthesis area reaches 53 to 57% routed
       and 55 to 59% with the drop, in an outline frozen across the drop.
     - serious
     - The outline is sized at 51% from the first routed base run and frozen
       at RTL freeze. The drop must land at 55%.
     - sign-off utilization of the routed base partition: 51.3% on the outline
       sized from run p3 (run p6). The warning revision: its RTL synthesizes
       to +471.8 um2, an estimated 56.6 to 57.3%, open (see W1)
   * - R12
     - The 45 um central strip held logic only at its centre and ends, so 80%
       of its length was a plain channel almost four times the 12 um limit.
     - serious
     - The strip is a logic region, with each partition's credit buffer and
       repeaters beside its pins. Only the 10 um channels within a row are
       plain. The strip height follows from its track demand.
     - ``scripts/check_top_floorplan.py`` channel widths (10.1 um, free of
       cells) and the strip's use at global route from the route guides, with
       no overflow (run t4). The top then routed with no violation on the same
       floorplan (run t6, picture in ``runs/top_route.rst``)
   * - S1
     - With every partition backlogged, a FIFO slot frees every eight cycles at
       the same point of the sweep, so rows r, r + 8 and so on take every
       slot. The 28,672 connections of the other 56 rows are never reported and
       alias after 65,536 cycles.
     - serious
     - Rows share the FIFO in rotation with served and waiting bits, and a row
       gives its oldest entry first.
     - bench ``fairness`` at full size (all 32,768 connections rearmed on each
       report for 70,000 cycles, worst wait 475 ticks of 1,024) and study 1 of
       ``model/studies.py`` (worst 521 ticks with rotation, 28,672 entries
       never reported without it): both pass
   * - S2
     - Back-to-back rearms to one macro (connection 0 in every cycle) keep a
       held rearm in every cycle, so the clear of connection 16 in row 2 loses
       its port on every sweep without bound.
     - serious
     - Lost-clear rule (as changed by F2). A clear that loses its port
       raises ``req_hold`` one sweep later, and the rearm port is blanked for
       two cycles so that the next clear has its port. ``req_hold`` was added
       before the partition pins freeze.
     - bench ``hog`` (connection 16 reported at lateness 31, ``rearm_ready``
       low for one stretch of two cycles) and the model test of the case: both
       pass
   * - S3
     - A reset asserted asynchronously into synchronously reset flops and a
       live handshake lets a skid buffer's pointer and valid bit see the reset
       on different edges, so a stale word is offered. An APB read returns
       partly cleared bits, and ``rearm_ready`` changes inside the neighbour's
       setup window.
     - serious
     - Two ordinary flops follow the reset synchronizer, so that assertion is
       synchronous too, and the ready outputs fall on that same edge.
     - bench ``resets``, each reset at its minimum length, alone and together,
       in mid-traffic and across APB transfers, outputs judged from the edge
       the domain enters reset: pass. ``make xprop`` from an all-X start:
       pass
   * - S4
     - The limit on a single low stretch of ``expiry_ready`` does not prevent
       aliasing. With ready high one cycle in three, 32,768 entries take 98,304
       cycles to drain, past the 65,536-cycle alias point.
     - serious
     - The limit is on the total low time, at most 32,640 cycles in any
       65,536-cycle window.
     - study 2 of ``model/studies.py`` (one cycle in three delivers 21,842
       before aliasing; patterns at the new limit deliver all 32,768): pass.
       The bench ``backpressure`` run uses shorter patterns, not the full
       drain.
   * - S5
     - Three entries share a row and a two-tick window. Extraction takes one
       candidate per row per read, so a warning is lost while the port is
       idle.
     - moderate
     - Window floor derived from the extraction rate, at least 128 sweeps'
       worth of ticks, and more for a burst across partitions. The hardware
       applies the floor to every nonzero window.
     - model test of the case (the loss shows only with the floor turned
       off, since the hardware applies it) and warn bench ``warn_once`` with
       three entries of one row: pass on the first warn RTL

Review of the warning revision
------------------------------

The warning revision's plan (the specification's "Warning revision" and the
interface, with the decisions on windows, candidates and the spare bit) was
reviewed before its RTL against the hand-off sheet alone. Rows W1 to W9 are
that review's findings. Model tests are in ``model/test_tmr_model.py``; bench
runs are runs of the warn bench (``eco/warn/tb.patch``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - W1
     - The frozen outline leaves 9,679 um2 for cells and the base routes at
       51.3%. The sheet's 2,200 cells at 0.18 um2 give 55.4%, and a scratch
       synthesis of one compare lane with a window test added 12 um2 a lane,
       about 59 to 62% over 64 lanes.
     - serious
     - Each lane decodes its class once for both of its selects, written as
       AND-OR terms. The second patch tested the window by the carry out of
       the lateness's low ten bits plus the window; the third tests it by a
       second subtract against the window's far end, which each class adds
       once ahead of the partition's input register, beside the lateness
       subtract instead of after it. The drop's synthesis is counted before
       layout goes further. No logic is cut for size.
     - synthesis of the warn partition: the first RTL +10,555 cells, +1,038
       um2 (+38%); the second +1,951 cells, +471.8 um2, 54.3% placed and
       -55.0 ps at global route (pw4); the third +3,131 cells, +622.6 um2,
       55.2% placed and -10.6 ps at global route (pw5). Neither meets both
       the 55% and the compare path (open, see the README)
   * - W2
     - With all eight partitions sending warnings, one partition can queue 4
       warnings in its FIFO and 8 in its credit buffer ahead of an expiry,
       which then reaches the port about 96 cycles late and breaks both the
       single-entry bound and the alias margin of 128 cycles.
     - moderate
     - A warning is picked only while the FIFO words, the credits in use and
       the candidate in flight number fewer than 4. At most 4 warnings then
       stand ahead of an expiry, and the margin keeps 4 of 36 spare cycles.
     - model tests of the queue and delivery bounds (pass); bench on the
       RTL with the rule (open)
   * - W3
     - The order among warning candidates of one row was not stated, and it
       decides which words come out (two arms of timeout 100 and 1 in one
       row).
     - moderate
     - Least remaining time first, then the lowest lane, through the pick key
       the expiries already use.
     - model test of the two-lane case (pass); bench ``warn_once`` (pass)
   * - W4
     - Whether warnings take part in the row rotation was not stated. One
       reading stalls expiries for about 64 cycles a round, the other breaks
       the one service per row and round behind the delivery limit.
     - moderate
     - A warning candidate never marks a row waiting, a row that the rotation
       passes over offers nothing, and a warning hand-off sets the row's
       served bit.
     - model test of the rotation (pass); bench on the RTL with the rule
       (open)
   * - W5
     - A rearm of connection 0 in every cycle holds a rearm for macro 0 in
       every cycle, so every warning of rows 1 to 63 of that macro loses its
       port, even with the expiry port idle.
     - moderate
     - None in hardware. Warnings are best effort under write-port contention,
       as under back-pressure, and the lost-clear rule stays for expiries only,
       because blanking ``rearm_ready`` for an advisory word costs more than
       it saves. Since F2 and F3 a run of held rearms lasts at most eight
       cycles.
     - model test of the held-rearm chain (pass)
   * - W6
     - An entry inside its window goes unwarned with the port idle after a
       rate increase, when other arms into its row win every read, or when
       it is armed with a timeout shorter than the window.
     - minor
     - None in hardware. The guarantee is stated for an entry armed at least
       one window ahead with no rate change and no other arm into its row,
       and the other cases are listed as best effort.
     - model tests of the guarantee (pass)
   * - W7
     - The interface did not give the WINDOW field, when a write takes
       effect, whether a core reset clears it, the warning word's lateness
       field, the pick rules or the rearm-against-warning outcomes.
     - moderate
     - The interface now gives each of them, with a table of the requests
       that meet on one entry.
     - bench ``warn_window``, ``warn_rearm`` and ``warn_resets`` (pass on
       the first RTL)
   * - W8
     - The decisions said that a rearm to the row drops the warning, the
       specification that a rearm of the same entry does.
     - minor
     - A rearm drops only its own entry's warning, as for expiries, through
       the history compare that exists.
     - model test and bench ``warn_rearm``, a rearm of another entry of the
       row (pass)
   * - W9
     - A burst of all 32,768 entries at the fastest rate needs a window of
       1,024 ticks, and the register holds at most 1,023.
     - minor
     - None in hardware, because a wider window would reach the alias
       distance. The limit is stated beside the burst rule.
     - none needed beyond the text

Changes after the RTL freeze
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - F1
     - Sign-off's ``equiv:macros`` and ``rtl:macros`` items of run t11 read 64
       of the 1,680 partition input pins as different from the RTL. The RTL
       joined ``scan_in`` to ``u_part0`` and each partition's ``scan_out`` to
       the next one's ``scan_in``, while the layout drove each ``u_part0``
       scan input from its chain's top segment and every other one from a
       lockup latch that the flow put in. A hardened block's input pins are
       part of what equivalence compares, and ``[[inserted]]`` excuses ports
       only.
     - serious
     - The RTL now holds the lockup latches between neighbouring partitions
       (``rtl/tmr_scan_lockup.sv``, one DLLx1 per chain), and each chain runs
       through the partitions first and through its top segment last, at the
       ``scan_out`` end that ``[[inserted]]`` covers. RTL and layout then
       drive every partition pin alike.
     - ``scripts/check_top_floorplan.py`` traces the new order on the placed
       top (run t12); the scan-shift simulation, ``equiv`` and ``rtl`` on
       the routed top of run t12
   * - F2
     - A rearm of one connection at every accept edge, legal traffic, kept a
       held rearm in its macro at every merge once one clear had held one
       back. Every clear of another row of that macro was then dropped at
       every read, and its row still counted as served. With all 32,768
       entries expiring on one tick, ``expiry_ready`` low for the allowed
       32,640 cycles and such a stream into macro 0 of one partition, 134 to
       234 entries of that partition aliased unreported. A lone entry of the
       macro waited until it was 31 ticks late (2,063 to 2,116 cycles at the
       fastest rate), and one of a class at rate 0 was never reported while
       the stream went on.
     - serious
     - Three changes in the partition, pins and floorplan unchanged. A rearm
       that waits behind one held by a clear or warning write raises
       ``req_hold`` for one cycle, which ends the run of held rearms within
       six merges (at the fourth rearm of a run and within eight merges since
       F3). A clear of an expiry that loses its port at two reads of
       its row in a row fills the lost-clear record, whatever its lateness. A
       candidate that loses its port leaves its row waiting and unserved.
       Specification sections "Extraction", "Write-port merge" and "Lost
       clears", and interface sections "Rearm port", "Sweep and extraction"
       and "Requests that meet" give the rules.
     - merge property ``clear_loss_when_lost`` with its mutant (the gap's
       property is ``hold_on_fourth`` since F3); bench tests of both cases in
       both revisions; model tests
   * - F3
     - F2's gap came when the second rearm of a run of held rearms waited.
       Arms of all 32,768 connections in random order at one word a cycle,
       timeout 0 and ``expiry_ready`` high, so that about one expiry a cycle
       is delivered, lowered ``rearm_ready`` for 2 of 32,771 cycles in two of
       four seeds: a clear held back a rearm and the next word happened to be
       for the same macro of the same partition. The warn bench's workload
       with warnings on took 6,777 words in 6,778 cycles. The sheet's one
       rearm a cycle was missed for traffic that holds nothing back.
     - moderate
     - The gap comes when the fourth rearm of a run waits, once a run, so
       runs of two or three held rearms cost nothing and every run still ends
       within eight merges. A gap only at a port that a run takes from a clear
       was tried first and dropped: a run that held nothing back then went on
       until the next clear of its macro lost its port, and a lone expired
       entry under a stream into its macro was reported 112 cycles after its
       deadline in the model, against the bound of 82. Pins, outline and
       macro placement unchanged.
     - merge property ``hold_on_fourth`` with the mutants
       ``port_hold_none``, ``port_hold_third`` and ``run_count_wraps``;
       bench ``spread`` (arms of all connections in random order, four
       passes) and ``held_runs`` (runs of two, three and four held rearms),
       both revisions, both levels, which fail on F2's RTL; model tests
       ``test_gap_when_the_fourth_rearm_of_a_run_waits``,
       ``test_run_of_three_held_rearms_is_free_and_four_ask_a_gap`` and
       ``test_spread_arms_keep_rearm_ready_high``
