Top, fifth routed run (run t10)
===============================

Run t10 takes ``tmr_store`` (base revision) from synthesis to GDS with the flow
of commit 0ba0347 and the same partition views as runs t7 to t9. Each change
answers a miss of t9's sign-off (see ``runs/top_t9.rst``). The memory view is
typical only, so every slack and drop figure here is an estimate.

.. image:: img/tmr_store_t10_routed_small.png

Changes against t9
------------------

=====================================  ==================================================
t9 miss                                change in t10
=====================================  ==================================================
34 pins over the slew limit and        before global routing, each buffer that drives a
setup -35.3 ps on channel nets, M7     net over 100 um tall becomes a BUFx12f, then
runs of 42 to 47 fF driven by BUFx2    legalization (``pre_global_route.tcl``); 128 here
and BUFx3
hold -3.3 ps at FF into a scan         the lockup latches' clock pins get 38 ps of hold
lockup latch                           uncertainty in the flow's constraints, 30 ps over
                                       the clock's (``flow.sdc``)
=====================================  ==================================================

A first try swapped the drivers after global routing, in
``post_global_route.tcl``; ``repair_design`` then stopped with EST-0104
(inconsistent parasitics state), and the swap moved ahead of global routing
(commit 0ba0347). The tree step is that of the first try, whose inputs are
unchanged.

Clock tree, global and detailed route
-------------------------------------

::

   [INFO FLW-0881] slow: top registers 583.4 ps, ..., first bus stage 455.5, edge channels 597.4
   [INFO FLW-0881] fast: top registers 371.9 ps, ..., first bus stage 301.4, edge channels 364.1
   [INFO FLW-0882] 2596 hold buffers after the clock tree
   [INFO FLW-0867] 128 buffers on nets over 100 um tall made BUFx12f
   [INFO FLW-0891] before repair
   worst slack max -64.1
   worst slack min -44.8
   [INFO FLW-0892] after repair and a new global route
   worst slack max 7.3
   worst slack min 9.3

No overflow. Detailed routing on 12 threads took 46 minutes, beside the
clean-checkout run of ``make signoff`` and a CI run at lower priorities, and
ended with no violation (6,719 after the first pass). The flow's final report
read setup +1.9 ps.

=====================================  ==========================
``7_via`` (t10)                        value
=====================================  ==========================
placed cells, without taps and fill    19,896 (t9: 19,875)
standard-cell area (sign-off)          2,997.7 um2 (t9: 2,976.9)
hold buffers (HB4xp67)                 2,871 (t9: 2,813)
signal wire (sign-off)                 469,385 um
router violations                      0
=====================================  ==========================

Sign-off of ``7_via``
---------------------

A complete ``signoff run`` of ``7_via`` (``-D stage=7_via -j 12 --record``,
drc included, 24 minutes) ended::

   SIGNOFF FAIL tmr_store-base (not signed off): 24 passed; failed: slack,
   clocks; open: equiv, rtl, electrical

``slack`` and ``clocks`` also failed on five rows of ``signoff/pending``
that had nothing left under them (hold at FF in both modes, port skew at
three corners); those rows are gone.

=============  ===========================================================
check          t10 (``7_via``), against t9
=============  ===========================================================
slack          hold met at every corner and mode (t9: -3.3 ps at FF).
               Setup -6.1 ps at SS on 10 endpoints, 38.1 ps in all (t9:
               -35.3 ps on 6), ``expiry_ready`` into
               ``u_expiry_merge.skid_data[17]``: the input's HB4 (83.7 ps at
               SS, from the flow's 30 ps of extra hold), the wire across the
               north channel, and a capture register 58 ps before the
               port budget's reference register
electrical     5 pins over the slew limit at SS on 4 channel nets (t9: 34),
               worst ``_16885_/A1`` at 338.3 ps; 1 at TT (327.2 ps) and 1 at
               FF (321.6 ps)
clocks         pass: port skew within 47.06 ps at every corner (t9: 13
               registers of the last bus stage at up to 49.4 ps), clock
               slew, skew and insertion
ir             pass: 1.53% (VDD) and 1.54% (VSS) against 1.75%, an estimate
equiv, rtl     open, the 'tool:' rows, unchanged
drc, lvs       pass (drc on 320 of 1,600 windows)
=============  ===========================================================

Short excerpts::

   fail setup/func/SS: -0.006098 ns (at least 0), expiry_ready to
     u_expiry_merge.skid_data[17]$_SDFFE_PP0P_/D; 10 of 8447 endpoints miss, by 0.03809 ns in all
   fail slew/func/SS: 5 pins over; worst _16885_/A1 0.3383 ns (at most 0.32),
     place12503/A 0.33 ns (at most 0.32)
   fail slew/func/FF: 1 pins over; worst _16885_/A1 0.3216 ns (at most 0.32)

The port-skew miss of t9 is gone without a change aimed at it: the 13
registers of the last bus stage stood 1 to 2 ps over the limit there, and
the placement and hold repair of t10 moved the mean or the leaf by that
much. It has no margin, and a later run can miss it again.

Own checks on ``7_via``
-----------------------

``make checks`` with ``CHECK_TOP_RESULTS`` on t10's results (4 threads):

- scan shift: PASS, every chain of both levels.
- flat timing: FAIL on one input path, ``scan_in[1]`` into
  ``u_apb_bridge.access_address[1]``: hold -1.3 ps at SS in the functional
  mode, -11.1 ps at SS and -2.5 ps at FF in the shift mode; sign-off passes
  it. The flat session counts the partitions' flops into the registers'
  mean, so its port budgets count from another register. Setup met; paths
  through partition pins +18.3 ps at SS and +12.8 ps at FF for hold.
- Vt mix: PASS, 6.77% SLVT in the block.
- clock tree: PASS at both levels, both modes, both corners.
- hold buffers: 990 in the partition, 2,871 at the top.

What is left
------------

- The five slew pins lie on four channel nets that ``pre_global_route.tcl``
  did make BUFx12f-driven: each runs 126 to 129 um of M7 across a channel and
  another 60 to 100 um on M2, M4 and M6 at its ends, so that the wire's own
  resistance sets the slew (327 to 338 ps at SS). The loads in the edge
  channels (the APB bridge's and ``u_regs``'s logic) were placed at the far
  end from their drivers in the strip; a repeater at the channel's mouth, or
  that logic kept on one side, is the next step.
- The rearm and expiry inputs' 30 ps of extra hold in the flow puts an HB4
  on paths whose setup at SS has little room once the capture register is
  early on the tree; the extra hold should shrink to what sign-off needs
  (t8 and t9 passed hold on these inputs with it; t7 missed by 15.2 ps with
  none).
