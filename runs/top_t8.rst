Top, third routed run (run t8)
==============================

Run t8 takes ``tmr_store`` (base revision) from synthesis to GDS with the flow
of commit 783e32a and the same partition views as run t7. Each change answers
a miss of t7's sign-off (see ``runs/top_t7.rst``). The memory view is typical
only, so every slack and drop figure here is an estimate.

.. image:: img/tmr_store_t8_routed_small.png

The picture is drawn like t7's; the magenta runs up the channel between the
middle partitions are the channel nets, now on M7.

Changes against t7
------------------

=====================================  ==================================================
t7 miss                                change in t8
=====================================  ==================================================
88 pins over the slew limit on nets    ``pre_global_route.tcl`` closes M3 and M5 to
that cross the channels, 126 um of     global routing in the six channels between
M3 without a repeater                  partitions, so that vertical runs there take M7;
                                       ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20
hold -15.2 ps at FF on rearm and       the flow asks ``rearm_*`` and ``expiry_ready``
expiry inputs                          for 30 ps more hold than the 0 ns budget
                                       (``flow.sdc``)
port skew 47.25 ps on the edge         the edge channels' branch held to -20 to -4 ps
channels' branch at SS                 at FF instead of -12 to +8 (``post_cts.tcl``)
clock slew 99.8 ps on a register       a clock pin over 40 um from its leaf buffer
100 um from its leaf buffer            gets a BUFx24 beside it (``post_cts.tcl``)
=====================================  ==================================================

Clock tree and global route
---------------------------

::

   [INFO FLW-0869] clock_far_0 takes 1 sinks of clknet_leaf_34_core_clk_regs, 101.5 um from its buffer
   [INFO FLW-0868] 5 buffers beside far sinks of the tree's leaves
   [INFO FLW-0889] delay chains: bus 6, edge 18, u_part0 0, u_part1 1, u_part2 1, u_part3 0, u_part4 0, u_part5 0, u_part6 1, u_part7 0
   [INFO FLW-0881] slow: top registers 595.7 ps, ..., first bus stage 529.0, edge channels 599.4
   [INFO FLW-0881] fast: top registers 379.3 ps, ..., first bus stage 346.6, edge channels 365.4
   [INFO FLW-0882] 2557 hold buffers after the clock tree
   [INFO FLW-0871] channel 244.73 14.34 254.88 130.92: no M3 or M5 capacity for global routing
   [INFO FLW-0891] before repair
   worst slack max -68.3
   worst slack min -17.7
   [INFO FLW-0892] after repair and a new global route
   worst slack max -1.4
   worst slack min -1.1

Repair at global route found 103 slew violations under the 20% margin
(inserted 88 buffers). No overflow.

Detailed route and final stage
------------------------------

Detailed routing on 12 threads took 41 minutes and ended with no violation
(6,984 after the first pass). ``make tmr_store-via-fix`` then wrote ``7_via``.

=====================================  ==========================
``7_via`` (t8)                         value
=====================================  ==========================
placed cells, without taps and fill    19,850 (t7: 19,536)
standard-cell area (sign-off)          2,978.9 um2 (t7: 2,940.8)
hold buffers (HB4xp67)                 2,776 (t7: 2,485)
signal wire (sign-off)                 469,095 um
router violations                      0
=====================================  ==========================

Sign-off of ``7_via``
---------------------

A complete ``signoff run`` of ``7_via`` (``-D stage=7_via -j 12 --record``,
drc included, 24 minutes) ended::

   SIGNOFF FAIL tmr_store-base (not signed off): 24 passed; failed: slack,
   clocks; open: equiv, rtl, electrical

``clocks`` failed only because three rows of ``signoff/pending`` had nothing
left under them (port skew, clock slew at TT in both modes); those rows are
gone.

=============  ===========================================================
check          t8 (``7_via``), against t7
=============  ===========================================================
clocks         port skew and clock-pin slew pass (t7: one register at
               47.25 ps, one pin at 99.8 ps)
electrical     26 pins over the slew limit at SS (t7: 88), worst
               ``_16867_/A1`` at 501.3 ps: the channel runs took the M3
               tracks that the partition abstract leaves unblocked along
               its east and west edges (0.216 um), just outside the closed
               regions, 130 um each
slack          setup -17.2 ps at SS on 7 endpoints (t7: met), worst
               ``u_rearm_front.dropped`` into ``u_regs.dropped_count[31]``
               through one of those channel nets. Hold -14.6 ps at SS,
               -25.3 ps at TT, -33.0 ps at FF on 578 endpoints: all 576 bus
               inputs and the scan paths into the first bus stage
ir             pass: 1.53% (VDD) and 1.54% (VSS) against 1.75%, an estimate
equiv, rtl     open, the 'tool:' rows, unchanged with signoff 1.6d
drc, lvs       pass
=============  ===========================================================

Short excerpts::

   fail setup/func/SS: -0.017239 ns (at least 0), u_rearm_front.dropped$_SDFF_PP0_/QN
     to u_regs.dropped_count[31]$_SDFF_PP0_/D; 7 of 8447 endpoints miss, by 0.03696 ns in all
   fail hold/func/FF: -0.033008 ns (at least 0), u_rearm_front.g_request[4].index_q[11]$_DFF_P_/QN
     to u_rxbus_pipe.west_stage[536]$_DFF_P_/SI; 578 of 8443 endpoints miss, by 6.031 ns in all
   fail slew/func/SS: 26 pins over; worst _16867_/A1 0.5013 ns (at most 0.32)
   PASS  ir           2 of 2 items passed
   drop/VDD 1.5294 % (at most 1.75); drop/VSS 1.5423 % (at most 1.75)

Own checks on ``7_via``
-----------------------

``make checks`` with ``CHECK_TOP_RESULTS`` on t8's results (4 threads):

- scan shift: PASS, every chain of both levels, 5,207 to 5,216 bits each.
- flat timing, parasitics joined at the partition pins: FAIL. Setup -17.2 ps
  at SS, hold -15.3 ps at SS and -34.1 ps at FF in the functional mode
  (-14.6 and -36.0 ps in the shift mode), the paths that sign-off finds;
  paths through partition pins +19.8 ps at SS and +4.2 ps at FF for hold
  (t7: +12.0 ps at FF).
- Vt mix: PASS, 6.78% SLVT in the block.
- clock tree: PASS at both levels, both modes, both corners.
- hold buffers: 990 in the partition, 2,776 at the top.

Repeated from a clean checkout
------------------------------

``make signoff`` on a clean clone of commit 783e32a (as root, empty HOME,
the same thread counts) rebuilt the partition (SIGNOFF PASS, 27 checks) and
the top to ``7_via``; the top's global route wrote a database with the same
checksum as t8's (``36746bf1f543...``), and its sign-off read the same
figures::

   fail setup/func/SS: -0.017239 ns ... 7 of 8447 endpoints miss, by 0.03696 ns in all
   fail hold/func/FF: -0.033008 ns ... 578 of 8443 endpoints miss, by 6.031 ns in all
   fail slew/func/SS: 26 pins over; worst _16867_/A1 0.5013 ns (at most 0.32)

Its ``clocks`` also failed on three rows of that commit's ``signoff/pending``
with nothing under them, the rows that this record removes. Its own checks
read as above (flat timing -17.2 ps setup, -34.1 ps hold at FF; the rest
pass), formal, xprop, the memory clocks and both floorplan checks passed,
and it wrote the hand-off views of both levels (GDS, LEF, Liberty at three
corners, netlist, SPEF, SDC of both modes). The whole target took 265
minutes at a lower priority beside runs t9 and t10.

Why the first bus stage missed hold
-----------------------------------

The mean clock arrival of the top's registers and the first bus stage's
branch, read by the measure of ``/opt/signoff/sdc.tcl`` on each stage's database
(a probe script, not kept in the repository):

=========================================  ==========  ==========  ==========
stage (parasitics)                         mean at FF  bus stage   edge branch
=========================================  ==========  ==========  ==========
clock tree (placement, clock wires as M5)  379.3 ps    -32.7 ps    -14.0 ps
global route (global-route parasitics)     387.3 ps    -38.8 ps    -8.5 ps
routed (sign-off's extraction)             365.6 ps    -3.8 ps     -8.2 ps
=========================================  ==========  ==========  ==========

The register tree came out 14 ps faster than at the tree step, and the bus
branch's 160 um root wire (130 um of M7 up the middle channel) carries 37 fF
in sign-off's extraction, 29 fF of it coupling, where the platform's table
gives about 24 fF in all: the root buffer's wire took 84.7 ps against 54.1 at global route.
The stage thus stood 29 ps later against the mean than the tree step had set
it, and its inputs, with one HB4 each, missed hold by up to 14.7 ps. The
rearm and expiry inputs now pass hold (+13.7 ps at FF with the flow's extra
30 ps, on sign-off's extraction in the flow's constraints).

Next run (t9)
-------------

- The channel regions reach 1 um into the partitions on either side, over
  the unblocked edge tracks.
- The first bus stage's window moves 29 ps earlier at the tree step (-81 to
  -67 ps), for a lead of about 45 ps once routed, and the flow asks the bus
  inputs for 30 ps more hold, as it does the rearm and expiry inputs.
