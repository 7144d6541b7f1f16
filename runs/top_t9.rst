Top, fourth routed run (run t9)
===============================

Run t9 takes ``tmr_store`` (base revision) from synthesis to GDS with the flow
of commit b22561e and the same partition views as runs t7 and t8. Each change
answers a miss of t8's sign-off (see ``runs/top_t8.rst``). The memory view is
typical only, so every slack and drop figure here is an estimate.

.. image:: img/tmr_store_t9_routed_small.png

Changes against t8
------------------

=====================================  ==================================================
t8 miss                                change in t9
=====================================  ==================================================
26 pins over the slew limit: channel   the closed channel regions reach 1 um into the
runs on the partitions' unblocked      partitions on either side (``pre_global_route.tcl``)
edge tracks, on M3
hold -33.0 ps at FF on the 576 bus     the first bus stage's window moves from -40..-26
inputs and the scan paths into the     to -81..-67 ps at the tree step, for a lead of
first bus stage                        about 45 ps routed; the flow asks the bus inputs
                                       for 30 ps more hold (``post_cts.tcl``,
                                       ``flow.sdc``)
=====================================  ==================================================

Clock tree, global and detailed route
-------------------------------------

::

   [INFO FLW-0889] delay chains: bus 3, edge 18, u_part0 0, u_part1 0, u_part2 0, u_part3 0, u_part4 0, u_part5 0, u_part6 0, u_part7 0
   [INFO FLW-0881] slow: top registers 583.4 ps, ..., first bus stage 455.5, edge channels 597.4
   [INFO FLW-0881] fast: top registers 371.9 ps, ..., first bus stage 301.4, edge channels 364.1
   [INFO FLW-0882] 2580 hold buffers after the clock tree
   [INFO FLW-0891] before repair
   worst slack max -70.5
   worst slack min -28.6
   [INFO FLW-0892] after repair and a new global route
   worst slack max 2.8
   worst slack min 5.4

No overflow; M7 carried 3.87% of the routing demand (t8: 2.73%), the channel
runs among it. Detailed routing on 12 threads took 36 minutes, beside the
clean-checkout run of ``make signoff`` at a lower priority, and ended with no
violation (6,751 after the first pass).

=====================================  ==========================
``7_via`` (t9)                         value
=====================================  ==========================
placed cells, without taps and fill    19,875 (t8: 19,850)
standard-cell area (sign-off)          2,976.9 um2 (t8: 2,978.9)
hold buffers (HB4xp67)                 2,813 (t8: 2,776)
signal wire (sign-off)                 469,333 um
router violations                      0
=====================================  ==========================

Sign-off of ``7_via``
---------------------

A complete ``signoff run`` of ``7_via`` (``-D stage=7_via -j 12 --record``,
drc included, 24 minutes) ended::

   SIGNOFF FAIL tmr_store-base (not signed off): 24 passed; failed: slack,
   clocks; open: equiv, rtl, electrical

``slack`` also failed on four rows of ``signoff/pending`` that had nothing
left under them (hold at SS and TT in both modes); those rows are gone.

=============  ===========================================================
check          t9 (``7_via``), against t8
=============  ===========================================================
slack          hold met at SS and TT (t8: -14.6 and -25.3 ps); -3.3 ps at
               FF on 2 endpoints (t8: -33.0 ps on 578), the first bus
               stage into ``scan_lockup_part0_chain1``, where global-route
               parasitics had read +25.3 ps. Setup -35.3 ps at SS on 6
               endpoints (t8: -17.2 ps on 7), ``rearm_data[19]`` into
               ``u_rearm_front.word_timeout[1]``: two HB4 cells and a BUFx2
               driving 42.7 fF across the north channel
electrical     34 pins over the slew limit at SS (t8: 26), worst 412 ps (t8:
               501 ps): the channel runs now lie on M7 (131 and 140 um on
               the two worst nets) but carry 42 to 47 fF from BUFx2 and BUFx3
clocks         port skew: 13 of 664 port registers 47.7 to 49.4 ps after the
               mean (limit 47.06), the last bus stage's registers
               ``rxbus_out[0]`` to ``rxbus_out[24]`` (even bits) on one leaf at
               the tree's east end; the first stage's lead took the mean 7 ps
               earlier. t8 passed
ir             pass: 1.53% (VDD) and 1.54% (VSS), an estimate
equiv, rtl     open, the 'tool:' rows, unchanged
drc, lvs       pass
=============  ===========================================================

Short excerpts::

   fail setup/func/SS: -0.035266 ns (at least 0), rearm_data[19] to
     u_rearm_front.word_timeout[1]$_SDFF_PP0_/D; 6 of 8447 endpoints miss, by 0.1061 ns in all
   fail hold/func/FF: -0.003291 ns (at least 0), u_rxbus_pipe.west_stage[65]$_DFF_P_/QN
     to scan_lockup_part0_chain1/D; 2 of 8443 endpoints miss, by 0.003338 ns in all
   fail slew/func/SS: 34 pins over; worst _16875_/A1 0.412 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.049407 ns (at most 0.04706),
     u_rxbus_pipe.rxbus_out[24]$_DFF_P_/CLK at 0.6067, mean 0.5573; 13 of 664 port registers over

The last bus stage's registers read +49.2 ps at SS at the tree step and
+49.4 ps in sign-off's extraction, so the tree step can see them. A first
attempt to move every such register over +40 ps one buffer earlier, tried
on run t10's tree database before any run, moved hundreds of them in cascade
(most of that stage stands between +40 and +49 ps) and overloaded the upper
tree; it was dropped, and the miss stays open.

Next run (t10)
--------------

- Before global routing, each buffer that drives a net over 100 um tall
  becomes a BUFx12f (128 in t10). A first try of t10 swapped them after
  global routing, and the resizer stopped there with EST-0104
  (inconsistent parasitics state).
- The scan lockup latches get 38 ps of hold uncertainty in the flow's
  constraints, 30 ps over the clock's.
