Top, second routed run (run t7)
===============================

Run t7 takes ``tmr_store`` (base revision) from synthesis to GDS again, with the
flow of commit bfa47c2 and the same partition views as run t6 (written from
the partition's ``7_eco`` database, one corner a session). Every change answers
a miss of t6's sign-off (see ``runs/top_route.rst``). The memory view is typical
only, so every slack and drop figure here is an estimate.

.. image:: img/tmr_store_t7_routed_small.png

Changes against t6
------------------

=====================================  ==================================================
t6 miss                                change in t7
=====================================  ==================================================
static drop 2.47% (VDD), 2.20% (VSS)   M8 twice as dense; M9 only in 16 um columns under
                                       each rail's bumps, three 2 um straps a column
                                       (``pdn.tcl``); the feed points follow
scan_en unbuffered, 123 ns at SS       the flow reads ``flow.sdc``, with scan_en free and
                                       timed for hold alone; sign-off keeps the case
                                       analysis
setup -34.9 ps, ``expiry_ready``       each port buffer goes beside its pin after global
buffer 139.5 um from its pin           placement (``post_global_place.tcl``)
three port registers 107 to 128 ps     the 45 clock pins in the south and north edge
late, in the south channel             channels get a branch of their own, tuned to the
                                       mean with the partitions (``pre_cts.tcl``,
                                       ``post_cts.tcl``)
lockup latch clock slew 155.6 ps       the latch behind the APB flops sits beside them,
                                       on apb_pclk's own leaves (``scan_stitch.tcl``)
hold -3.5 ps at FF                     hold margin of the flow 10 ps instead of 5
=====================================  ==================================================

Grid trial on t6's routed database
----------------------------------

Before the run the new grid was tried on t6's routed database: the supply
wires of ``7_via`` destroyed, the grid built again by ``pdngen``, the feed points
written again by ``bump_sources.py``, and only sign-off's ``power`` and ``ir``
checks run (``--only power,ir``). The drop at the partitions' supply terminals
came from the bump current crowding into the one M9 strap and the one or two
M8 crossings under each pad: the seven segments next to the busiest feed
points carried 6 to 8 mA each on 1.6 um of M9.

=====================================================  ========  ========
grid                                                   VDD       VSS
=====================================================  ========  ========
t6: M8 and M9 1.6 um, each rail every 12.5 um           2.47%     2.20%
M8 each rail every 6.25 um, M9 in bump columns          1.53%     1.54%
as above, and M7 each rail every 5.4 um                 1.11%     1.16%
=====================================================  ========  ========

The second row meets the top's 1.75% and leaves M7, and with it the via stacks
through the strip's signal layers, as they were, so t7 takes it. The third is
the next step if a later run loses the margin.

Clock branches
--------------

::

   [INFO FLW-0890] 45 clock pins in the edge channels taken off core_clk for the tree
   [INFO FLW-0893] 45 edge-channel clock pins on their own branch, 3 leaves
   [INFO FLW-0889] delay chains: bus 6, edge 19, u_part0 0, u_part1 1, u_part2 1, u_part3 0, u_part4 0, u_part5 0, u_part6 1, u_part7 0
   [INFO FLW-0881] slow: top registers 597.6 ps, partition flops 563.8 591.6 590.5 591.0 568.4 599.2 588.8 591.6, first bus stage 529.6, edge channels 624.3
   [INFO FLW-0881] fast: top registers 380.2 ps, partition flops 377.4 377.9 374.6 381.5 382.0 383.6 373.1 382.1, first bus stage 346.9, edge channels 380.8

The edge channels' branch ends within 1 ps of the mean at FF and 27 ps after
it at SS. Hold repair after the tree inserted 2,376 buffers (t6: 2,010), one
HB4 delay cell on each of the 576 bus inputs among them: the port budgets
count from one register picked near the mean at both corners, which here
stood 25 ps before the mean at FF, so the flow saw the bus stage 14 ps late
against it. Sign-off picks its register in a session of one corner.

Two tries of the constraints came first, each stopped after reading its
paths. With a 200 ps, then a 0 ps setup budget on scan_en, every scan_en path
missed by 40 to 106 ps once its hold delay was in, and the repair at global
route spent 15 minutes on paths that sign-off does not time; scan_en is now
timed for hold alone. With the bus stage leading the mean by 18 ps at FF, hold
repair gave every bus input two HB4 cells (250 ps at SS), and the bus inputs
missed setup by up to 75 ps at global route; the stage now leads by 26 to 40
ps.

Global route
------------

::

   [INFO FLW-0891] before repair
   worst slack max -67.6
   worst slack min -16.9
   [INFO FLW-0892] after repair and a new global route
   worst slack max -16.0
   worst slack min 9.2
   tns max -16.0

No overflow (t6: setup -47.6 ps, hold -9.8 ps after the same repair).

Detailed route and final stage
------------------------------

Detailed routing on 12 threads took 54 minutes and ended with no violation
(7,006 after the first pass in t6, 6,961 here). The final stage filled the
rows, wrote the SPEF and merged the partition's GDS; ``make tmr_store-via-fix``
then respaced the one V6 via array that ``pdngen`` still draws with cuts
34 nm apart (8 cuts to 6, 60 nm apart), as ``7_via``.

=====================================  ==========================
``7_via`` (t7), from sign-off          value
=====================================  ==========================
placed cells, without taps and fill    19,536 (t6: 19,402)
standard-cell area                     2,940.8 um2 (t6: 2,932.7)
hold buffers (HB4xp67)                 2,485 (t6: 2,390)
signal wire                            468,775 um, 81 um on M7
router violations                      0
power (sign-off workload)              266.5 mW, 247.7 of it in the partitions
=====================================  ==========================

Sign-off of ``7_via``
---------------------

A complete ``signoff run`` of ``7_via`` (``-D stage=7_via -j 12 --record``,
drc included, 26 minutes, 22 of them in drc) ended::

   SIGNOFF FAIL tmr_store-base (not signed off): 23 passed; failed: ir, slack,
   clocks; open: equiv, rtl, electrical

``ir`` and two items of ``clocks`` failed only because rows of
``signoff/pending`` had nothing left under them; those rows are gone.

=============  ===========================================================
check          t7 (``7_via``), against t6
=============  ===========================================================
ir             pass: 1.54% (VSS) and 1.53% (VDD) against 1.75%, an
               estimate (t6: 2.47% and 2.20%)
slack          setup met at every corner and mode (t6: -34.9 ps at SS).
               Hold -4.6 ps at SS (1 endpoint), -8.7 ps at TT (2),
               -15.2 ps at FF (4), the same in the shift mode, all on
               input paths from ``rearm_data[7]`` and ``expiry_ready``,
               whose buffers now stand at their pins (t6: -3.5 ps at FF
               on 6 SI pins)
clocks         port skew: 1 of 664 port registers 47.25 ps after the mean
               at SS against 47.06, ``u_apb_bridge.access_address[1]`` on
               the edge channels' branch (t6: 3 registers, up to 128.5 ps);
               clock-pin slew 99.8 ps at TT against 60 on 1 pin,
               ``u_expiry_merge.g_buffer[3].credit_q``, 100 um from its leaf
               buffer (t6: 8 pins, up to 155.6 ps)
electrical     scan_en passes (t6: 123 ns of slew). 88 pins over the 320 ps
               slew limit at SS, worst 604.7 ps: nets that cross the 126 um
               channels between the partitions, where no cell may stand,
               driven by BUFx2 and BUFx3 from one end
equiv, rtl     open, the 'tool:' rows: 64 partition ``scan_in`` pins behind
               lockup latches, tried again with signoff 1.6d
drc, lvs       pass (drc on 320 of 1,600 windows, as the command draws them)
gatesim        pass, 24 of 24
=============  ===========================================================

The ``--record`` row is in ``runs/signoff.csv``. Short excerpts::

   fail hold/func/FF: -0.015175 ns (at least 0), rearm_data[7] to
     u_rearm_front.word_connection[7]$_SDFF_PP0_/D; 4 of 8443 endpoints miss
   fail port_skew/func/SS/core_clk: 0.047249 ns (at most 0.04706),
     u_apb_bridge.access_address[1]$_SDFFE_PP0P_/CLK at 0.6158, mean 0.5685
   fail slew/func/TT: 99.775 ps (at most 60), u_expiry_merge.g_buffer[3].credit_q$_SDFF_PP0_/CLK
   fail slew/func/SS: 88 pins over; worst _17029_/A 0.6047 ns (at most 0.32)
   PASS  ir           ... VDD at the 900 points of power.sources; VSS at the 900 points

Own checks on ``7_via``
-----------------------

``make checks`` (2 threads):

- scan shift: PASS, every chain of both levels, 5,207 to 5,216 bits each.
- flat timing, with the top's parasitics joined to the partitions' at the
  partition pins: FAIL. Setup met; hold -27.6 ps at SS and -28.5 ps at FF in
  the functional mode, -36.0 and -32.1 ps in the shift mode, on the same input
  paths that sign-off finds, on the flow's own extraction; paths through
  partition pins +12.0 ps at FF. The flat session counts the partitions'
  flops into the registers' mean, which the view-based sign-off leaves out, so
  its port budgets count from another register.
- Vt mix: PASS, 6.79% SLVT in the block.
- clock tree: PASS at both levels, both modes, both corners; the top's shift
  mode now reaches every sink (3,639 register pins, skew 84.6 ps at FF).
- hold buffers: 990 in the partition, 2,485 at the top.

ECO on ``6_final`` (not completed)
----------------------------------

``make tmr_store-eco-parasitics tmr_store-eco`` ran the scripted ECO on t7's
``6_final`` with sign-off's extraction (the ECO of commit d4087ba, with the
router-report capture that this record's commit adds to its DRT-1231 retry):

- clock edits: a BUFx24 beside ``u_expiry_merge.g_buffer[3].credit_q``;
  ``u_apb_bridge.access_address[1]`` one buffer earlier on the edge branch;
- 17 hold endpoints under 5 ps at FF, one HB4xp67 each (the surveys of the
  two modes found 12 and 16). A first try read sign-off's constraints before
  the clock edits and found 635; they are now read after them;
- slew repair with a 20% margin on sign-off's extraction: 165 violations,
  45 cells resized, 105 buffers in 129 nets; setup repair changed 151 cells;
- the nets of 2,046 cells within 1.5 um of a changed one routed again.

Detailed routing stopped once with DRT-1231 on
``u_expiry_merge.g_buffer[1].g_slot[3].word[5]/SI``, 43 minutes in; the retry
routed the 547 nets around that cell again and went on past that point, but
ended after 68 passes in all with 643 violations, 498 of them metal spacing
to the VDD and VSS rails, and the flow's extraction of the result read setup
-149.6 ps at SS. ``eco_hold.tcl`` wrote the database anyway, since only open
nets stopped it; it now stops on any marker left. The database is kept aside
in the build folder and is not signed off. The cause of the spacing markers
to the rails has not been analysed.
