Top, sixth routed run (run t11)
===============================

Run t11 takes ``tmr_store`` (base revision) from t10's clock-tree database
(``4_cts``, whose inputs are unchanged) through global and detailed routing
to GDS with the flow of commit cebcc13, and then through three new scripted
stages on the routed database: a hold-cell trim (``7_trim``), a routing
repair (``7_route``) and threshold-voltage swaps (``7_vt``), before the supply
vias are respaced (``7_via``). The partition views are those of runs t7 to
t10. The memory view is typical only, so every slack and drop figure here is
an estimate.

.. image:: img/tmr_store_t11_routed_small.png

Changes against t10
-------------------

=====================================  ==================================================
t10 miss                               change in t11
=====================================  ==================================================
5 pins over the slew limit on four     M7 open over the partitions for global routing:
nets from the APB pins to the strip    M8 joins the router's range with no capacity
                                       (``pre_global_route.tcl``), and the range goes
                                       back to M2 to M7 for detailed routing
                                       (``post_global_route.tcl``)
setup -6.1 ps at SS on 10 endpoints    the hold-cell trim: an HB4xp67 on a failing
from ``expiry_ready``, through an      path becomes a BUFx4 of its footprint where
HB4 that the flow's extra input hold   sign-off's extraction leaves it 10 ps of hold
put there                              without its whole delay (``eco_trim.tcl``,
                                       ``trim_survey.tcl``)
=====================================  ==================================================

Why the channel nets ran long
-----------------------------

t10's record put the four slew nets' length down to their loads' placement.
Their routes say otherwise: ``net12823`` ran 50 um east along the south strip
on M4, 128 um up the channel between ``u_part1`` and ``u_part2`` on M7 and
50 um back on M6, where its two pins stand one above the other across
``u_part1``. The global router takes a layer for blocked over a macro where
the macro blocks the layer beneath it and the layer above is outside the
routing range. With M7 the top routing layer and the partition's abstract
blocking M1 to M6, M7 had no capacity over any partition: the router's M7
resources were 1,179,071 tracks before derating with M7 on top and 2,286,751
with M8 on top, the difference being the partitions' area. A global route of
t10's tree database with M8 in the range and no M8 capacity took ``net12823``
straight up M7 over ``u_part1``; every net between an edge pin and the strip
had run up a channel before.

Global and detailed route
-------------------------

::

   [INFO FLW-0866] global routing range to M8 with no M8 capacity: M7 open over the partitions
   [INFO FLW-0867] 128 buffers on nets over 100 um tall made BUFx12f
   [INFO FLW-0891] before repair
   worst slack max -53.9
   worst slack min -50.1
   [INFO FLW-0892] after repair and a new global route
   worst slack max 3.7
   worst slack min 1.1

No overflow after four extra iterations of the first global route. Detailed
routing on 12 threads took 61 minutes, beside a trial of the trim stage on 3
threads, and ended with one violation it could not clear (M3 spacing between
``net15325`` and VSS at 198.29, 136.64 um). The flow's final report read
setup -11.35 ps. Signal wire fell from 469,385 to 464,119 um (sign-off); M6
from 56,479 to 48,972 um.

The hold-cell trim
------------------

Sign-off's own extraction of ``6_final`` (``signoff run --only parasitics``,
47 s) and four surveys, one mode and corner a session (func and shift at SS
and FF, as sign-off times each corner alone), found 11 setup endpoints under
5 ps at SS, with three HB4xp67 on their worst paths::

   TRIM: u_rearm_front.word_connection[7]$_SDFF_PP0_/D (-11.97 ps): hold18178 taken, 62.5 ps of hold left at worst without it
   TRIM: u_expiry_merge.skid_data[21]$_SDFFE_PP0P_/D (-6.35 ps): hold18186 taken, 22.4 ps of hold left at worst without it
   TRIM: hold18178 is a BUFx4 now, its 5 pin vias on the same pins
   TRIM: hold18186 is a BUFx4 now, its 2 pin vias on the same pins

The stage first removed the cells and routed the joined nets again in
detail. On t10's and t11's databases the router then read 516 and 533
markers after its first pass over a design that the flow's route had left
clean, and on t11's 515 were left after the second (t10's trial was
stopped in its second pass, at 516): 513 of them spacing on M1 and M2
between the pin wires of clock nets (205 of the 259 nets named) and the
supply rails. The trim was
changed to the footprint swap, which keeps every wire; it checks that each
via on the cell's pins lands on the same pin of the BUFx4 and keeps the M1
spacing to its other shapes.

Sign-off of the trim alone
--------------------------

A complete ``signoff run`` of ``7_via`` made from ``7_trim`` (``-j 12
--record``, drc included, 29 minutes beside the own checks) ended::

   SIGNOFF FAIL tmr_store-base (not signed off): 22 passed; failed: routing,
   drc, slack, clocks, electrical; open: equiv, rtl

=============  ===========================================================
check          t11 (``7_trim``), against t10
=============  ===========================================================
slack          setup met at every corner (t10: -6.1 ps at SS); hold -0.5 ps
               at FF in both modes on one endpoint,
               ``u_regs.dropped_count[16]`` into
               ``u_apb_bridge.hold_data[16]`` (t10: met), a path from the
               strip to the south edge that now runs straight over
               ``u_part1``, into a register whose clock comes 69 ps later
electrical     every slew, capacitance and fanout item passes (t10: 5 pins
               over); its failures are the six pending rows with nothing
               left under them
clocks         port skew 47.99 ps at SS against 47.06 on 27 registers of
               the last bus stage, on two clock leaves (t10: pass with no
               margin)
routing        2 markers on M3: the flow router's ``net15325`` to VSS, and
               corner spacing between ``_07694_`` and ``net15370`` at
               307.22, 143.04 um
drc            1 marker, M3.S.6 (corner to corner), the second of those
ir             pass: 1.54% against 1.75%, an estimate
lvs, gatesim   pass
equiv, rtl     open, the 'tool:' rows, unchanged
=============  ===========================================================

Short excerpts::

   fail hold/func/FF: -0.000508 ns (at least 0), u_regs.dropped_count[16]$_SDFF_PP0_/QN to
     u_apb_bridge.hold_data[16]$_SDFFCE_PP0P_/D; 1 of 8443 endpoints miss, by 0.000508 ns in all
   fail port_skew/func/SS/core_clk: 0.047986 ns (at most 0.04706), u_rxbus_pipe.rxbus_out[24]$_DFF_P_/CLK
     at 0.5897, mean 0.5417; 27 of 664 port registers over
   fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _07694_ and net15370 at 307.215 143.037 um
   fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and net15325 at 198.297 136.644 um
   fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (307.22, 143.04)

=====================================  ==========================
``7_via`` from ``7_trim`` (t11)        value
=====================================  ==========================
placed cells, without taps and fill    19,923 (t10: 19,896)
standard-cell area (sign-off)          3,000.9 um2 (t10: 2,997.7)
hold buffers (own count)               2,884 (t10: 2,871)
signal wire (sign-off)                 464,119 um (t10: 469,385)
router violations (sign-off)           2 (t10: 0)
=====================================  ==========================

Own checks on ``7_via`` from ``7_trim``
---------------------------------------

``make checks`` (4 threads):

- scan shift: PASS, every chain of both levels.
- flat timing: FAIL on hold, worst on ``scan_in[1]`` into
  ``u_apb_bridge.access_address[1]`` as in t10, now -10.6 ps at SS and -6.8
  ps at FF in the functional mode and -21.3 ps at SS in the shift mode
  (t10: -1.3, -11.1); setup met. Sign-off passes that path (+3.6 ps at FF).
  Paths through partition pins: +17.7 ps at SS, +12.5 ps at FF for hold.
- Vt mix: PASS, 6.77% SLVT in the block.
- clock tree: PASS at both levels, both modes, both corners.
- hold buffers: 990 in the partition, 2,884 at the top.

The routing repair and the threshold-voltage swaps
--------------------------------------------------

Both stages take their cells and nets by name from the sign-off of the trim
alone above (``top.mk``); the flow repeats exactly at a fixed thread count,
as the clean-checkout run of t8 showed.

- ``tmr_store-route-fix`` (``eco_route.tcl``): ``net15325``, ``_07694_`` and
  ``net15370`` lose their wires, and the detailed router runs on the whole
  design on 12 threads with the other wires in place and the clock nets'
  non-default rules off for the session (211 nets, ``CTS_NDR_*``): 53
  markers after the first pass, none after the second, 17 minutes. The
  rules go back on before the database is written; sign-off holds those
  nets to the LEF's spacing in either case. With the rules on, the trim's
  first try above read 533 markers after the first pass and 515 after the
  second.
- ``tmr_store-vt`` (``eco_vt.tcl``): the clock leaves
  ``clkbuf_leaf_33_core_clk_regs`` and ``clkbuf_leaf_15_core_clk_regs``,
  which clock the 27 late registers of the last bus stage, become
  ``BUFx24_ASAP7_75t_SL``, and ``_17727_``, which drives
  ``u_apb_bridge.hold_data[16]/D`` (408 ps of setup slack), becomes
  ``OAI21x1_ASAP7_75t_R``. The stage checks that each twin has the same
  size and the same pin and routing-layer shapes; the GDS merges the cells
  of all three flavours.
- After the first sign-off of ``7_vt`` and its own checks (below, "first
  pass"), seven more cells became RVT on the four ``scan_in`` paths that
  flat timing read under the hold limit, each with over 1.3 ns of setup
  slack: ``hold15671``, ``input1290`` and ``place15313`` (``scan_in[1]``,
  -20.7 ps at SS in shift), ``hold16538`` and ``input1291``
  (``scan_in[2]``, -8.3 ps), ``hold16518`` (``scan_in[3]``, -4.4 ps) and
  ``input1296`` (``scan_in[7]``, -2.5 ps at FF). The stage was run again
  with the ten names, and sign-off and the own checks again on its
  result.

Sign-off of ``7_via`` (first pass of the swaps)
-----------------------------------------------

A complete ``signoff run`` of ``7_via`` made from ``7_vt`` with the three
first swaps (``-D
stage=7_via -j 12 --record``, drc included, 29 minutes beside the own
checks), with the pending rows of t10 that nothing failed under any more
(six slew rows and the setup row) taken out, ended::

   SIGNOFF OPEN tmr_store-base (not signed off): 27 passed; open: equiv, rtl;
   not applicable: frozen, antenna, rebuilt, faults, record

=============  ===========================================================
check          t11 (``7_vt``), against t10
=============  ===========================================================
slack          pass: setup 0.0 ps at SS on two scan lockup latches that
               borrow, +1.8 ps next, +79.4 ps at TT, +137.8 ps at FF (t10:
               -6.1 ps at SS); hold +8.5 ps at SS, +5.2 ps at TT and +1.9 ps
               at FF (``u_apb_bridge.hold_data[16]``, -0.5 ps before the RVT
               swap), the same in the shift mode (t10: +3.7 ps)
clocks         pass: port skew 46.13 ps at SS against 47.06 (27 registers
               at 47.99 ps before the SLVT leaves), 43.92 at TT, 44.15 at FF;
               clock slew 38.8 ps
electrical     pass: no pin over the slew, capacitance or fanout limits at
               any corner (t10: 5 pins at SS)
routing        pass: no marker (7_trim: 2)
drc            pass on 320 of the 1,600 windows (7_trim: M3.S.6 at 307.22,
               143.04 um)
ir             pass: 1.53% (VDD) and 1.54% (VSS) against 1.75%, an estimate
lvs, gatesim   pass, on the netlist with its SLVT and RVT cells
equiv, rtl     open, the 'tool:' rows, unchanged with signoff 1.6d: 64 of
               1,680 macro inputs, the partitions' ``scan_in`` pins behind
               the lockup latches, read as differing
=============  ===========================================================

Short excerpts::

   port_skew/func/SS/core_clk: 0.046132 ns (at most 0.04706),
     u_apb_bridge.access_address[1]$_SDFFE_PP0P_/CLK at 0.5877, mean 0.5416; 0 of 664 port registers over
   drop/VDD: 1.5296 % (at most 1.75), 10.7 mV at u_part5 (189.972, 240.753)
   drop/VSS: 1.5421 % (at most 1.75), 10.8 mV at u_part2 (309.636, 71.523)
   fail macros: 64 of 1680 macro inputs differ from the synthesised netlist: u_part7/scan_in[0], ...
     [open: tool: [[inserted]] takes only ports, ...]

=====================================  ==========================
``7_via`` from ``7_vt`` (t11)          value
=====================================  ==========================
placed cells, without taps and fill    19,923 (t10: 19,896)
standard-cell area (sign-off)          3,000.9 um2 (t10: 2,997.7)
cells of the hold repair (own count)   2,884: 2,881 HB4xp67, 2 BUFx4
                                       (trimmed), 1 BUFx2
threshold-voltage mix at the top       19,920 LVT, 2 SLVT, 1 RVT
signal wire (sign-off)                 464,118 um (t10: 469,385)
router violations (sign-off)           0
=====================================  ==========================

Own checks on ``7_via`` (first pass of the swaps)
-------------------------------------------------

``make checks`` (3 threads, at a lower priority beside the sign-off):

- scan shift: PASS, every chain of both levels.
- flat timing: FAIL on hold, on ``scan_in[1]`` into
  ``u_apb_bridge.access_address[1]`` alone: -11.1 ps at SS and -7.4 ps at
  FF in the functional mode, -20.7 ps at SS and -10.5 ps at FF in the shift
  mode (t10: -1.3 and -11.1 ps at SS). Sign-off passes that path (+3.7 ps
  at FF). The flat session counts the partitions' flops into the
  registers' mean, so its port budgets count from another register. Why
  the path lost 10 ps against t10 in the flat session was not looked into.
  Setup met; paths
  through partition pins +17.7 ps at SS and +12.5 ps at FF for hold.
- Vt mix: PASS, 6.77% SLVT in the block.
- clock tree: PASS at both levels, both modes, both corners.
- hold buffers: 990 in the partition, 2,884 at the top.

That flat-timing run read the LVT and SLVT libraries and the RVT port driver
only, and linked ``_17727_`` (``OAI21x1_ASAP7_75t_R``) as a black box, with
a warning and no failure. ``scripts/flat_timing.tcl`` and
``scripts/check_clock_tree.tcl`` now read all three flavours, in the
platform's releases, and flat timing fails on any cell that no library
describes but the fill, decap and tap cells; it failed so on a copy of the
netlist with one cell renamed (``tests/cases/unknown_cell.py``: "cells
without a timing view, linked as black boxes: NAND2x1_NO_SUCH_CELL (1)"),
and first on the kit's two SIMPLE RVT FF releases. Run again on ``7_via``,
flat timing gave the same figures (the path through ``_17727_`` is not the
worst) and the clock trees passed again.

Sign-off and own checks of ``7_via`` (the final stage)
------------------------------------------------------

The complete ``signoff run`` of ``7_via`` made from ``7_vt`` with the ten
swaps (flow of commit 3f42387; ``-j 12 --record``, drc included, 28
minutes), with the flat-timing row taken out of ``signoff/pending``,
ended::

   SIGNOFF OPEN tmr_store-base (not signed off): 27 passed; open: equiv, rtl;
   not applicable: frozen, antenna, rebuilt, faults, record

Every figure of the first pass stands but hold, which rose to +10.7 ps at SS
and +8.0 ps at TT in both modes (+1.9 ps at FF unchanged, on
``u_apb_bridge.hold_data[16]``); port skew 46.13 ps at SS, setup 0.0 ps at
SS on the two borrowing lockup latches (+1.8 ps next), routing and drc
without a marker, ir 1.53% and 1.54%. ``runs/signoff.csv`` holds this run's
figures.

``make checks`` on it (3 threads, at a lower priority beside the sign-off):

- scan shift: PASS, every chain of both levels.
- flat timing: PASS in both modes at both corners, setup met, hold +10.7
  ps at SS and +1.9 ps at FF in the functional mode, +10.7 ps and +0.3 ps in
  the shift mode; paths through partition pins +17.7 ps at SS and +12.5
  ps at FF.
- Vt mix: PASS, 6.77% SLVT in the block; the top has 19,913 LVT, 2 SLVT and
  8 RVT cells.
- clock tree: PASS at both levels, both modes, both corners.
- hold buffers: 990 in the partition, 2,884 at the top.

Repeated from a clean checkout
------------------------------

``make signoff`` on a clean clone of commit 46d24fc (the flow of 3f42387,
with this record), as root with an empty HOME and the Makefile's thread
counts, took 241 minutes and ended with exit status 0:

- The partition rebuilt from synthesis to its hold ECO; its netlist,
  abstract and three timing views came out byte for byte as those that t11
  read (its SPEF differs in its date line). Its sign-off: SIGNOFF PASS, 27
  checks (the lock, which lives outside the repository, was not found
  there).
- The top rebuilt from synthesis. Its ``4_cts`` database equals t10's, from
  which t11 had resumed, and its detailed route wrote the same design hash
  as t11's (``72a10066cedf6334713f`` in the flow's log). The four stages on
  the routed database (``7_trim``, ``7_route``, ``7_vt``, ``7_via``) wrote
  databases with the same SHA-256 as t11's, so the named nets and cells of
  the routing repair and the swaps were found and changed as in t11.
- The top's sign-off of ``7_via`` (``-j 8``, not ``--record``): SIGNOFF
  OPEN, 27 passed, open only ``equiv`` and ``rtl`` on their 'tool:' rows;
  all 119 figures of its report equal those of t11's ``--record`` run but
  the simulation time::

     SIGNOFF OPEN tmr_store-base (not signed off): 27 passed; open: equiv, rtl; not applicable: lock, frozen, antenna, rebuilt, faults

- Own checks as in t11: scan shift through every chain of both levels
  (partition chains of 267 and 268 flops, top chains of 2,590 to 2,599
  stages), flat timing (the same table to the tenth of a ps: hold +0.3 ps at
  FF in shift at worst), Vt mix 6.77%, clock trees, 990 and 2,884 hold
  buffers; formal, formal mutants, xprop, memory clocks and both floorplan
  checks pass. The merge proof's induction took 189 s of its 240 s
  time-out.
- The hand-off views of both levels were written (the hand-off of that
  commit; the resolved constraints and ``scripts/check_handoff.py`` came
  after it and ran on this checkout's identical databases).

What is left
------------

- ``equiv`` and ``rtl`` stay open on their 'tool:' rows; only SIGNOFF PASS
  signs the block off.
- The routing repair and the swaps take their lists from this run's
  sign-off and own checks; a change upstream of them means reading the lists again from a
  new sign-off (the trim finds its cells itself).
- The flow's extra input hold (30 ps) still puts delay cells on input paths
  that then need the trim; it should come down to what sign-off needs.
