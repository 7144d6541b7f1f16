Top, eighth routed run (run t13)
================================

Run t13 rebuilds ``tmr_store`` (base revision) from global placement, on
t12's synthesis and floorplan, whose inputs have not changed, and the
partition views of runs t7 to t12. It answers t12's two sign-off misses: the
functional-mode setup path from a top segment's lockup latch into a register
of the early bus branch, and the port skew of the east bus stage. The memory
view is typical only, so every slack and drop figure here is an estimate.

Changes against t12
-------------------

==========================================  ==================================================
t12 item                                    change in t13 (flow of commits a482596 to 7c1ce53)
==========================================  ==================================================
setup -17.2 ps at SS, ``scan_lockup_top_    no top segment begins on a first-stage bus
chain0/Q`` to ``u_rxbus_pipe.west_stage     register (``TOP_EARLY_REGISTERS``, shared with the
[570]/SI``                                  tree hook); a slice of those registers alone
                                            trades one flop with the slice after it
                                            (``scan_stitch.tcl``)
port skew 59.6 ps at SS on the east bus     the highest tree buffer whose cone is nine tenths
stage (limit 47.06)                         the last bus stage takes its clock from the net up
                                            its own tree path that brings the stage's latest
                                            register nearest the mean at both corners
                                            (``post_cts.tcl``, step 2c)
none (new in t13)                           detailed routing stops after its ninth pass
                                            (``DETAILED_ROUTE_END_ITERATION = 8``)
none (new in t13)                           port-skew stage after the routing repair
                                            (``eco_skew.tcl``, ``7_skew``)
none (new in t13)                           slew stage after it (``eco_slew.tcl``,
                                            ``7_slew``), then the Vt stage on ``7_slew``
==========================================  ==================================================

Placement and the tree
----------------------

Global placement from t12's ``3_2_place_iop`` took six minutes. The stitching
hook wrote top segments of 454 to 455 flops, and ``make
tmr_store-check-floorplan`` passes (every chain through ``u_part0`` to
``u_part7`` behind lockup latches, then its top segment; 3,635 of 3,635 scan
flops on the chains; spread 0.2%).

The tree stage estimated the east stage on the stock tree at +53.5 ps mean
and +59.9 ps latest after the registers' mean at SS (t12's tree, read the
same way: +51.2 and +60.6; sign-off had +59.6 at SS and +59.9 at FF). The
search up the path of ``clkbuf_1_1_0_core_clk_regs``::

   (0 up) on clknet_0_core_clk_regs: at SS +53.5 ps mean, +49.5 to +59.9; at FF +49.4, +45.5 to +55.6
   (1 up) on core_clk_regs:          at SS +28.7 ps mean, +24.7 to +35.1; at FF +34.4, +30.6 to +40.6
   (2 up) on delaynet_56_core_clk:   at SS +14.8 ps mean, +10.9 to +21.2; at FF +27.2, +23.4 to +33.4
   (3 up) on delaynet_55_core_clk:   at SS -2.2 ps mean, -6.1 to +4.2; at FF +17.1, +13.3 to +23.3
   (4 up) on delaynet_54_core_clk:   at SS -19.5 ps mean, -23.4 to -13.1; at FF +7.0, +3.2 to +13.2
   (5 up) on delaynet_53_core_clk:   at SS -36.9 ps mean, -40.8 to -30.5; at FF -3.2, -7.0 to +3.1
   [INFO FLW-0825] clkbuf_1_1_0_core_clk_regs takes its clock from delaynet_55_core_clk

A buffer skipped is 17 to 18 ps at SS and 7 to 10 ps at FF, because the
east half's long wires, which do not scale with the corner, stay on the
path. The tap three buffers up leaves the stage's farthest register 23.3 ps
from the mean (at FF). The tree stage then ended at 0.0 ps of setup and
+10.0 ps of hold with 2,362 hold buffers (t12: -2.3 ps, 2,495). With the
east stage earlier, the registers' mean fell, and the partitions' flops
stood 11 to 24 ps after it at FF (t12: -10 to +12), where a delay chain can
only add.

Global and detailed routing
---------------------------

Global routing ended with no overflow, at -40.9 ps of setup and -3.8 ps of
hold after its repair (t12: -43.1 and +3.4). The first detailed route, on
12 threads beside the partition's clean-checkout run, repeated t12's first
passes (6,994, 1,140, 899, 71, 30, 23 violations) and then stood at 20 from
the seventh pass on: shorts to VSS on M3 among the expiry merge's
registers, on high-fanout repair nets (``place15613`` and the like, BUFx5
driving 50 to 70 loads). Its ninth pass, a stubborn-tile pass, had done 40%
after ten minutes at 22 GB, so the route was stopped and run again with the
limit of nine passes. The second route took 20 to 1 violation in that ninth
pass, in 87 minutes in all.

The flow's final report read -32.14 ps at SS (TNS -544.6 ps), on
``expiry_ready`` into the expiry skid buffer through an HB4xp67
(``hold18210``), the path class that the trim is for.

Stages after routing
--------------------

- Hold-cell trim (``7_trim``): 23 setup endpoints under 5 ps at SS, all in
  the expiry skid buffer and its valid flags; ``hold18210`` and
  ``hold16981`` became BUFx4 with at least 33.4 ps of hold left.
- Routing repair (``7_route``): 246 markers of the router's checker on
  ``7_trim``, 95 signal nets among their sources. Their wires were removed
  and the detailed router took 950, 539, 551, 12, 2, 2, 1, 1 and then 0
  violations, in 45 minutes on 12 threads.
- Port skew (``7_skew``): a sign-off run of ``6_final`` (``--only
  parasitics,slack,clocks``) had put one port register over the limit,
  ``u_expiry_merge.g_buffer[0].g_slot[1].word[16]``, at 61.1 ps after the
  mean at SS: the last flop of chain 4's top segment, which drives
  ``scan_out[4]`` from a slot's clock gate. The stage, on sign-off's
  extraction of ``7_route``::

     [INFO FLW-0828] mean 504.2 ps; 1307 registers on port paths, 1 of them over 40 ps after it
     SKEW: ...word[16]: clkbuf_1_1__f_..slot_clk BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL, +58.2 ps after the mean
     SKEW: ...word[16]: clkbuf_0_..slot_clk BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL, +54.2 ps after the mean
     SKEW: ...word[16]: ...u_slot_gate.u_icg ICGx1_ASAP7_75t_L -> ICGx1_ASAP7_75t_SL, +48.0 ps after the mean
     SKEW: ...word[16]: clkbuf_leaf_19_core_clk BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL, +42.1 ps after the mean
     SKEW: ...word[16]: delaybuf_39_core_clk clocks 699 registers, more than 100
     [INFO FLW-0829] 4 clock-path cells made SLVT

  42.1 ps is 2.1 ps over the stage's target of 40 and 5.0 ps under the
  limit. The cause is in the stitching: a segment's last flop is a port
  register, and nothing keeps it off a late clock-gated branch.
- Threshold-voltage swaps (``7_vt``): no hold endpoint under 2 ps in any of
  the four surveys, so ``7_vt`` is ``7_skew`` unchanged.

First complete sign-off
-----------------------

The complete ``signoff run`` of that ``7_vt`` (``-j 10``, drc included, 45
minutes, beside the warn partition's sign-off and the own checks)::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst place12683/A 0.3431 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst place12683/A 0.3431 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed
           fail pending/setup/func/SS: nothing fails under the pending row tmr_store:slack:setup/func/SS: remove the row
   FAIL  clocks       16 of 17 items passed
           fail pending/port_skew/func/*: nothing fails under the pending row tmr_store:clocks:port_skew/func/*: remove the row
   SIGNOFF FAIL tmr_store-base (not signed off): 27 passed; failed: slack, clocks, electrical

Both of t12's misses are gone: setup +10.5 ps at SS and hold +2.4 ps at FF,
and no port register over the skew limit. Their rows left
``signoff/pending``. drc (3 of 3), lvs, equiv, rtl, gatesim, routing, ir,
levels, goals, record, mutants and the rest pass.

The one new miss is a slew: ``net12683``, a BUFx3 (``place12684``) driving
31 fF, about 166 um, to two flops and a buffer, made by the repair at global
route, whose estimate had it under the limit; sign-off's extraction of
``6_final`` gives the net the same 31 fF, so the routing repair did not
lengthen it. An SLVT driver, tried in the port-skew stage's session, gave
331.5 ps and was not kept. The slew stage (``eco_slew.tcl``, ``7_slew``
between ``7_skew`` and ``7_vt``) replaces the driver by the smallest larger
buffer that brings the pin under 300 ps on sign-off's extraction, legalizes
it with every other cell held, and routes its two nets again on their
guides::

   SLEW: place12683/A (343.08 ps): place12684 as BUFx4_ASAP7_75t_L gives 324.9 ps
   SLEW: place12683/A (343.08 ps): place12684 as BUFx4f_ASAP7_75t_L gives 324.1 ps
   SLEW: place12683/A (343.08 ps): place12684 as BUFx5_ASAP7_75t_L gives 313.7 ps
   SLEW: place12683/A (343.08 ps): place12684 as BUFx6f_ASAP7_75t_L gives 306.2 ps
   SLEW: place12683/A (343.08 ps): place12684 as BUFx8_ASAP7_75t_L gives 298.2 ps
   SLEW: place12684 placed 0.000 um from where it stood
   SLEW: _00211_ routed again
   SLEW: net12683 routed again

The router took 69 and then 0 violations. This run of the stage printed its
summary under the message numbers FLW-0803 to 0805, which the committed
script gives as FLW-0797 to 0799 (the earlier ones are taken by the
floorplan hook); the script is otherwise the one that ran. The Vt stage on
``7_slew`` found no hold endpoint under 2 ps.

Sign-off of ``7_vt``
--------------------

The complete ``signoff run`` of ``7_vt`` from ``7_slew`` (``-j 12``, drc
included, 35 minutes, with ``signoff/pending`` holding no row for the base
revision)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       26 of 26 items passed
   SIGNOFF PASS tmr_store-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=====================================  ==============================================
``7_vt`` (t13)                         value (t12)
=====================================  ==============================================
setup at SS, functional mode           +10.5 ps, ``scan_lockup_part5.g_latch[0]/Q``
                                       to ``u_part5/scan_in[0]`` (-17.2)
hold at FF                             +2.4 ps, ``u_rearm_front.word_connection[7]``
                                       to ``g_request[5].index_q[4]`` (+0.7)
port skew, ``core_clk``                45.7 ps at SS, ``u_expiry_merge.g_buffer[2].
                                       credit_q`` before the mean; 31.0 at TT, 26.5 at
                                       FF; limit 47.06 (59.6)
slew at SS                             301.5 ps at worst, limit 320
IR drop                                1.53% VDD, 1.54% VSS, limit 1.75 (1.46%), an
                                       estimate
power                                  266.3 mW (the partitions' included)
standard-cell area (sign-off)          2,976.2 um2 (2,974.6)
signal wire (sign-off)                 470,720 um (468,302)
hold buffers (own count)               2,635 (2,649)
=====================================  ==============================================

The memory view is typical only, so the slack, skew, drop and power figures
are estimates.

Own checks on ``7_vt``
----------------------

``make checks`` (3 threads), on the final ``7_vt``:

- scan shift: PASS, every chain of both levels.
- flat timing: PASS; in the functional mode setup +1.2 ps at SS, hold
  +14.9 ps at SS and +2.4 ps at FF; through partition pins setup +1.2 ps at
  SS and hold +33.9 ps at SS and +16.8 ps at FF; in the shift mode setup
  +675.0 ps at SS and hold +7.6 ps at FF.
- Vt mix: PASS, 6.78% SLVT in the block (the top's four SLVT clock cells).
- clock tree: PASS at both levels, both modes, both corners.
- hold buffers: 990 in the partition, 2,635 at the top.

The floorplan check (``make tmr_store-check-floorplan``) passes on
``3_place``, as above.

Picture
-------

The routed top (``6_final``; the later stages change no placement and
reroute 95 nets):

.. image:: img/tmr_store_t13_routed_small.png

Next
----

``tmr_store`` (base) is signed off on this run, in the working tree. What
stays open:

- ``make signoff`` from a clean checkout has not rebuilt this flow. A clean
  run was started on commit 96fdba7 and stopped during the partition's hold
  ECO when the top's first detailed route here did not end.
- The stitching should end each top segment on a flop of the register tree,
  so that a segment's last flop, a port register through ``scan_out``, is not
  on a late clock-gated branch; the port-skew stage then has nothing to do.
- The flow's repair at global route should hold slew with a margin against
  sign-off's extraction, so that the slew stage has nothing to do.
- The port skew's worst register is now an early one (45.7 ps before the
  mean at SS against 47.06): the east stage's earlier tap lowered the mean.
