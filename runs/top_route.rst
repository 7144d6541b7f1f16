Top routed to GDS (run t6)
==========================

Run t6 takes ``tmr_store`` (base revision) from synthesis to GDS with the flow
of commit e0c0670, on the partition views written from the partition's
hold-fixed database (``7_eco``, run p6), one corner a session. The memory view
is typical only, so every slack here is an estimate. The changes against t4
and t5 each answer a finding of those runs (see "First clock tree and route of
the top").

.. image:: img/tmr_store_routed_small.png

The picture is the routed top: the eight partitions in two rows, the central
strip between them with the bus stages at its ends and the shared logic at
its centre, and the bus pins on the west and east edges.

Bus pins on their tracks
------------------------

In t5 the detailed router stood at 779 violations after five passes, 766 of
them end-of-line, spacing and rectangle-only misses on M4 and M6 within 2 um
of the west and east edges, between the bus pins. The pins were spread evenly
over the strip, 0.075 um apart, and so lay off their layers' tracks; each
wire into them needed a jog. ``flow/tmr_store/pins.tcl`` now puts the even
bits on every third M4 track and the odd bits on every second M6 track, and
the pins of the other edges on every tenth M5 track. The floorplan check
passes on the new placement (pin edges, layers, chains).

Clock branches
--------------

The first bus stage's 576 registers leave the stock tree before it is built
and get a branch of their own after it (``post_cts.tcl``); each partition's
clock pin gets a delay chain. Both are tuned on placement parasitics against
the top registers' mean arrival at FF::

   [INFO FLW-0889] delay chains: bus 6, u_part0 0, u_part1 0, u_part2 2, u_part3 0, u_part4 0, u_part5 1, u_part6 0, u_part7 0
   [INFO FLW-0881] slow: top registers 583.6 ps, partition flops 554.3 562.7 575.6 586.0 573.0 579.5 577.4 585.1, first bus stage 524.2
   [INFO FLW-0881] fast: top registers 371.9 ps, partition flops 371.0 362.7 366.5 378.4 390.2 369.7 372.0 377.5, first bus stage 343.9

With the bus stage off the stock tree, the tree builder balanced the
partitions within -17 to +32 ps of the mean before any chain, against 26 to
50 ps early in t4. ``u_part4`` stays 18 ps late at FF, since a chain can only
add delay. Hold repair after the tree inserted 2,010 buffers, against 3,091 in
t4.

Global route
------------

The repair after the tree works on placement parasitics. On global-route
parasitics the top read setup -138.7 ps and hold -68.2 ps, with the registers'
mean 23 ps later than at placement and single leaves up to 75 ps later. The
new hook ``post_global_route.tcl`` repairs on those parasitics (81 buffers for
slew, 28 buffers and 42 resized cells for setup, 147 hold buffers) and routes
the whole design globally again, with no overflow::

   [INFO FLW-0892] after repair and a new global route
   worst slack max -47.6
   worst slack min -9.8
   tns max -81.7

The two setup endpoints left were ``u_apb_bridge.hold_data[12]`` and ``[14]``,
and the four hold endpoints partition ``scan_out`` pins into lockup latches.

Detailed route
--------------

Detailed routing on 12 threads took 58 minutes and ended with no violation::

   [INFO DRT-0199]   Number of violations = 7006.    (pass 0)
   [INFO DRT-0199]   Number of violations = 781.     (pass 1)
   [INFO DRT-0199]   Number of violations = 465.     (pass 2)
   [INFO DRT-0199]   Number of violations = 45.      (pass 3)
   ...
   [INFO DRT-0199]   Number of violations = 0.

The last ten, which stayed for several passes, were M3 spacing between
``scan_en`` and VSS in the centre of the strip. The antenna check after
routing found no net or pin violation. The final stage filled the rows,
wrote the SPEF and merged the partition's GDS into ``6_final.gds``.

=====================================  ==========================
after the final stage (t6)             value
=====================================  ==========================
cells, without taps and fill           18,713
standard-cell area, without taps       2,886 um2
of which timing repair buffers         6,814 cells, 634 um2
clock buffers and inverters            660
detailed-route violations              0
=====================================  ==========================

Timing of the final layout
--------------------------

``make tmr_store-report-modes`` reads the flow's own extraction, one session a
mode:

=======  ======  ==========  ==========  =========
mode     corner  setup WNS   setup TNS   hold WNS
=======  ======  ==========  ==========  =========
func     SS      -34.9       -782.6      +16.8
func     FF      +117.7      0           -3.8
shift    SS      +509.1      0           +15.6
shift    FF      +645.9      0           -4.5
=======  ======  ==========  ==========  =========

All slack is in ps. Sign-off's own extraction of ``6_final``
(``make tmr_store-eco-parasitics``) gave the same figures in the survey of the
ECO stage. Setup misses on two groups at SS:

- ``expiry_ready`` into the skid buffer's 24 data registers, -35.8 ps. The
  port's buffer ``input680`` stood 139.5 um from the pin, so the port's weak
  driver charged the whole wire (31 fF, 141 ps).
- ``u_apb_bridge.access_address[1]`` into ``hold_data[12]``, -34.9 ps,
  through four HB delay cells that hold repair put on a path it shares with a
  short one.

Hold misses by up to 4.5 ps at FF on 27 endpoints in the functional mode and
5 in the shift mode, most of them SI pins in the expiry merge.

Sign-off of the flow's final database
-------------------------------------

A complete ``signoff run`` of ``6_final`` (``-D stage=6_final``, all checks,
drc included, 45 minutes on 6 threads, 44 of them in drc) ended::

   SIGNOFF FAIL tmr_store-base (not signed off): 21 passed; failed: gatesim,
   rtl, ir, drc, slack, clocks, electrical, record; open: equiv

=============  ===========================================================
check          what failed, and what was done about it
=============  ===========================================================
gatesim        0 of 24: the partitions run as RTL, and their assertions
               fired at time 0 from random and all-ones state, before any
               reset. The bench now holds assertions off until the core
               reset has been low for eight edges; bench and gatesim then
               passed 16 of 16 and 24 of 24 on the same database.
electrical     ``scan_en`` drove its 3,739 pins straight from the port, with
               a slew of 123 to 127 ns: a net under case analysis gets no
               buffer in the flow. The ECO now buffers it.
slack          setup -34.9 ps at SS (41 endpoints, the skid buffer's data
               from ``expiry_ready`` and ``u_apb_bridge.hold_data[12]``),
               hold -3.5 ps at FF in both modes (6 endpoints). The ECO
               moves ``expiry_ready``'s buffer back to its pin, resizes, and
               buffers the hold endpoints.
drc            32,701 V6.S.1-2-3 misses in pdngen's M2-to-M7 via stacks
               (eight cuts 34 nm apart); ``tmr_store-via-fix`` respaces them.
clocks         port registers within 47 ps of the mean: 579 of 1,240 over
               at SS (worst ``u_regs.dropped_count[26]``, +128.5 ps); the
               576 first-stage bus registers are now listed as an offset.
               Clock-pin slew at TT: 155.6 ps on
               ``scan_lockup_part0_chain2`` (limit 60), 8 pins over.
ir             2.47% on VDD and 2.20% on VSS (top share 1.75%), worst at the
               partitions' supply terminals (``u_part5``, ``u_part2``); an
               estimate on the scaled memory view.
rtl, equiv     the 64 partition ``scan_in`` pins behind lockup latches read
               as changed macro inputs; both stand as ``tool:`` rows.
record         no row yet in ``runs/signoff.csv`` for the top.
=============  ===========================================================

Passed: lock, size, design, structure, placement, crossings, parasitics,
corners, grid, macros, coverage, lvs, constrained, exceptions, sdc, bench,
power, routing, mutants, goals and levels.

ECO on the routed top
---------------------

``make tmr_store-eco`` reads sign-off's extraction of ``6_final``
(``make tmr_store-eco-parasitics``) and takes the hold endpoints under 5 ps at
FF in each mode (``hold_survey.tcl``: 27 in the functional mode, 5 in the
shift mode, all but one among the first). In its last attempt it moved
``input680`` back to the ``expiry_ready`` pin (139.5 um), put a BUFx24 at the
``scan_en`` pin and let ``repair_design`` build a tree of 46 buffers under it,
found no setup miss on global-route parasitics after that, and put 27 HB4xp67
delay cells in front of the hold endpoints. It has not finished:

====  ==================================================================
try   change, and how it ended
====  ==================================================================
1, 2  setup repair with new buffers, the second after a fresh global
      route: RSZ-0074 in the resizer, on a net whose guide reached one of
      its two pins
3     sizing and pin swaps only: stopped in detailed routing to add the
      input-buffer move
4     ``input680`` moved to its pin: stopped in detailed routing to add the
      ``scan_en`` tree once sign-off of ``6_final`` had shown its slew
5, 6  ``scan_en`` tree: an unknown command, then the fresh global route
      ended congested (GRT-0116); both mended in the script
7     DRT-1231 on ``u_expiry_merge.g_buffer[5].g_slot[3].word[8]/D`` after
      30 minutes of detailed routing
8     nets of every cell within 1.5 um of a new one routed again as well
      (2,808 cells): DRT-1231 on ``u_rxbus_pipe.rxbus_out[376]/D`` after
      45 minutes, with 11 violations left
====  ==================================================================

The ECO is left out of ``make signoff`` until it completes. The top is signed
off instead on ``7_via``: ``6_final`` with its supply via arrays respaced
(``make tmr_store-via-fix VIA_FIX_FROM=6_final VIA_FIX_TO=7_via``), which
changed the one via definition of the M2-to-M7 stacks::

   FIX: via6_7_544_36_1_8_66_66 X: 8 cuts 34 nm apart -> 6 cuts 60 nm apart

Sign-off of 7_via
-----------------

A complete ``signoff run`` of ``7_via`` (``-D stage=7_via -j 14 --record``,
about 26 minutes, the row for ``tmr_store-base`` in ``runs/signoff.csv``)
ended::

   SIGNOFF FAIL tmr_store-base (not signed off): 23 passed; failed: ir, slack,
   clocks, electrical; open: equiv, rtl

drc now passes, and gatesim passes 24 of 24 with the bench's assertion
hold-off. With the first bus stage listed as an offset, 3 of 664 port
registers are beyond 47 ps of the mean (worst ``u_regs.dropped_count[26]``,
+128.5 ps at SS). ir, slack and electrical fail as on ``6_final``: setup
-34.9 ps at SS (41 endpoints), hold -3.5 ps at FF (6 endpoints), ``scan_en``'s
slew, and 2.47% drop on VDD. Each miss stands in ``signoff/pending`` with its
figure. Figures of the run: power 266.6 mW (an estimate on the scaled memory
view), clock latency 557.6 ps and skew 291.3 ps at SS, clock-pin slew 155.6
ps, 178,638 cells over both levels.

Own checks on 7_via
-------------------

``make checks`` on ``7_via`` and the partition's ``7_eco``:

====================  ======================================================
check                 result
====================  ======================================================
scan shift            PASS, 8 chains at each level, through the routed
                      netlists
flat timing           FAIL: setup -34.9 ps at SS; hold -78.4 ps at SS and
                      -68.5 ps at FF on paths through partition pins, against
                      -3.5 ps in sign-off's view-based timing; 2,467 nets
                      without parasitics. Not analysed yet.
Vt mix                PASS, SLVT 6.79% of the block's cells (at most 28%)
clock tree            PASS at the partition in both modes and at the top in
                      the functional mode; FAIL at the top in the shift mode,
                      1,880 sink pins with no clock arrival (for example
                      ``u_rearm_front.g_request[4].disarm_q``). Not analysed
                      yet.
hold buffers          990 in the partition, 2,390 HB4xp67 at the top
====================  ======================================================

``make handoff-store`` wrote the top's ten hand-off files from ``7_via``
with their manifest.
