Warning revision of tmr_store on the base floorplan
===================================================

The warn top is the top's own flow and stages with ``REV=warn`` (``make
warn-store-grt``, ``make warn-store``; ``eco/warn.mk``). It reads the patched
copy of the RTL that ``make warn-sources`` writes (``designs/tmr_store_warn.json``)
and the warn partition's abstract and timing views of its last stage
(``7_vt``). The top's floorplan script builds the outline, pins, partition
placement and grid from the same configuration as the base;
``make warn-store-frozen`` compares the partitions, rows and grid of the
latest warn top database with the base's signed-off ``7_vt``, and sign-off's
``[frozen]`` table in ``signoff/tmr_store_warn.toml`` compares the outline
and the pins.

tw0: a first placement on pw5's views
-------------------------------------

Run tw0 took the warn top to global routing in a separate checkout (commit
27a9293), on views written from pw5's database after its SLVT stage. Those
are not the views of the partition that is signed off (pw6 places the
register tree's root elsewhere), so tw0 judges the top's own logic, its
floorplan and its placement, and none of its figures stands for a layout
that is kept.

Floorplan. ``check_frozen_floorplan.py`` on tw0's ``3_place`` against the
base's ``7_vt``::

   macros       8 of 8 compared
   rows         2121 of 2121, 0 differ
   supply grid  107695 shapes and vias of 107695, 0 lost, 0 added
   check_frozen_floorplan: PASS

Cells. ``signoff run signoff/tmr_store_warn.toml --only size,goals``::

   FAIL  goals        0 of 5 items passed
           fail warn_cells_added: 1034 (at most 500)
   figures: synth_cells=12955 warn_cells_added=1034

(The other four goal items are the bench and outline figures, which that
run did not measure.) The drop adds 1,034 cells to the top at synthesis
against the sheet's few hundred. At the top the patch changes only
``tmr_regs`` and the wiring in ``tmr_store`` that takes the windows to the
partitions. ``tmr_regs`` gains, for each of the eight classes, a 10-bit
window register written by bytes behind two clock gates, the floor from the
class's rate, its compare and select, and a 10-bit output register that
holds the window with the floor applied, and one more case in the read
multiplexer. By the cell types, 160 of the added cells are flops, the two
10-bit registers of each class, and the other 874 are 211 inverters, 87
buffers and 576 gates; the parts were not synthesized apart. No logic is
added or cut for size; the goal stays in ``signoff/pending``.

.. list-table:: Flow figures of tw0 against the base top's t13 (the flow's
   own estimates, functional mode; slacks in ps)
   :header-rows: 1

   * - figure
     - t13 (base)
     - tw0 (warn, pw5 views)
   * - cells at synthesis
     - 11,921
     - 12,955
   * - utilization, placed
     - 71%
     - 71%
   * - hold buffers after the tree
     - 2,362
     - 2,672
   * - worst setup / hold after the tree
     - 0.0 / +10.0
     - 0.0 / -5.2
   * - worst setup / hold at global route
     - -40.9 / -3.8
     - -45.0 / -24.4
   * - setup TNS at global route
     - -326.1
     - -180.8
   * - wire at global route (um)
     - 503,097
     - 554,498

At global route the worst hold endpoints run from the ``expiry_ready``
input into ``u_expiry_merge.skid_data`` and ``expiry_data`` (-24.4 to
-11.5 ps), and two scan lockup latches follow (-16.9 and -15.0 ps). Those
inputs carry the flow's 30 ps of extra hold (``flow/tmr_store/flow.sdc``,
see the README's open items), and the capture flops stand about 100 ps
after the port reference at FF. In t13 the same kind of endpoint read
-3.8 ps here and +2.4 ps at sign-off after the post-route stages, so tw0
shows no miss of the warn logic that the base's stages do not meet; that
stands to be seen on the routed warn top.

tw1: the placement on pw6's views
---------------------------------

Run tw1 took the warn top to global routing again (separate checkout,
commit e95c2b0 and the views of pw6's ``7_slew``, the partition layout
that this record's partition runs end on; see partition_warn.rst). The
synthesis is tw0's (12,955 cells). ``check_frozen_floorplan.py`` on tw1's
``3_place`` against the base's ``7_vt`` passed again (8 of 8 partitions,
2,121 rows, 107,695 shapes and vias of the grid).

.. list-table:: Flow figures of tw1 (the flow's own estimates, functional
   mode; slacks in ps)
   :header-rows: 1

   * - figure
     - t13 (base)
     - tw0 (pw5 views)
     - tw1 (pw6 views)
   * - utilization, placed
     - 71%
     - 71%
     - 71%
   * - hold buffers after the tree
     - 2,362
     - 2,672
     - 2,626
   * - worst setup / hold after the tree
     - 0.0 / +10.0
     - 0.0 / -5.2
     - -14.7 / -13.0
   * - worst setup / hold at global route
     - -40.9 / -3.8
     - -45.0 / -24.4
     - -39.0 / -13.8
   * - setup TNS at global route
     - -326.1
     - -180.8
     - -308.7
   * - wire at global route (um)
     - 503,097
     - 554,498
     - 558,525

At global route tw1's worst setup endpoints are partition scan inputs
behind the lockup latches (``u_part4/scan_in[0]`` -39.0, ``u_part6/scan_in[5]``
-33.4, ``u_part4/scan_in[7]`` -27.5 ps) and the expiry merge's skid
registers (-14.4 ps); the worst hold endpoints are the expiry merge's
``expiry_data`` registers (-13.8 ps), with the flow's 30 ps of extra hold
on their inputs, and one lockup latch (-11.1 ps). These are the kinds of
endpoint that t13 also had at global route and that its post-route stages
and sign-off closed (the lockup latch to ``u_part5/scan_in[0]`` was t13's
worst setup at sign-off, +10.5 ps).

tw3: placed again on pw6's views of 7_skew and routed
-----------------------------------------------------

Run tw3 (``make warn-store-grt``, then ``make warn-store``, commit a33a4e7,
in a checkout that holds pw6's results) wrote the warn partition's views of
``7_skew``, the partition database that is signed off, and took the top
from synthesis to the routed database. The flow's estimate at global route
was -31.1 ps of setup, -6.7 ps of hold and -415.7 ps of setup TNS, with
no overflow on any layer and 554,224 um of wire; the same figures came
out again when ``make warn-store`` placed and routed it once more from the
same views. The detailed route took 64 minutes on 12 threads and ended
after its last pass with 3 violations on M3 (two spacing, one short), which
the routing repair takes up.

The routing repair stopped. The router's checker found 239 markers on
``7_trim`` (155 of them end-of-line keep-out on M2, M3 and M5), about as
many as on the base's ``7_trim`` (246), and the stage took the wires off
their 92 nets. Four minutes into the first pass the router stopped::

   [ERROR DRT-1231] Pin u_expiry_merge.g_buffer\[4\].g_slot\[7\].word\[12\]$_DFF_P_/D does not have access point

The pin's net ``_00088_`` had no marker. The flop's D pin lies across the
edge of a first-pass worker (at x = 203.49 um) and its one access point,
at x = 203.517 um, lies in the next worker, so the worker that holds the
pin's shape and the net's old wires over it finds no access point of its
own. Clearing the cells' stored access points changed nothing, because
the router computed the same 257 instance patterns again. With the wires
of ``_00088_`` taken off as well, the route passed that worker and stopped
the same way on the SE pin of ``u_expiry_merge.g_buffer[3].g_slot[7].word[19]``
(net ``net15692``).

Two ways of going on inside the same session failed. Routing again after
the stop, with the wires of every net within 5 um of the pin taken off
(the retry of ``eco_hold.tcl``), carried the stopped route's markers into
the next and stood at 1,106 violations from its fifth pass to its twelfth,
when it was stopped. So ``eco_route.tcl`` now writes the pin's net to
the pass's stuck file (``7_route_pass1_stuck.txt`` in the first pass) and stops, and ``make tmr_store-route-fix`` runs
the stage again in a new session, up to six times, with the nets of that
file routed again from their guides beside the checker's. The base's
repair never stopped this way, so it routes as before as long as its
route does not stop.
tw3's repair ran with the file already holding both nets, as the third
session of the loop would.

With both nets in the file, tw3's repair passed those workers and ran on.
Its passes read 1,254, 658 and 635 violations, then 25, 20 and 12, and
from the thirteenth pass on two, both M3 spacing to VSS::

   violation type: Metal Spacing
       srcs: net:VSS net:net15644
       bbox = (198.3240, 150.0890) - (198.3420, 150.1030) on Layer M3
   violation type: Metal Spacing
       srcs: net:VSS net:net15675
       bbox = (446.5440, 166.2890) - (446.5620, 166.3030) on Layer M3

The base's repair reached none after nine passes (950, 539, 551, 12, 2, 2,
1, 1, 0). tw3's still stood at two after 40 passes, and a route that ends
with a marker writes no database (the stage stops, as sign-off's routing
check would fail it), so tw3 has no ``7_route`` and its later stages did
not run.

.. list-table:: tw3 against t13 (flow figures; slacks in ps)
   :header-rows: 1

   * - figure
     - t13 (base)
     - tw3 (warn)
   * - worst setup / hold at global route
     - -40.9 / -3.8
     - -31.1 / -6.7
   * - setup TNS at global route
     - -326.1
     - -415.7
   * - wire at global route (um)
     - 503,097
     - 554,224
   * - detailed route: time, violations left
     - 62 minutes, 1
     - 64 minutes, 3
   * - checker markers on 7_trim, their nets
     - 246, 95
     - 239, 92
   * - routing repair
     - 0 after 9 passes
     - stopped twice (DRT-1231), then 2 after 40 passes

``make tmr_store-route-fix`` now runs the repair in two passes. The first
(``7_trim`` to ``7_route_pass1``) stops after 20 router passes and writes
its database when it leaves at most 10 markers; the second starts a new
session on it, routes the nets of the checker's markers there again, and
must leave none. On a copy of the base's ``7_trim``, with the first pass
held to two router passes so that it would leave markers, the first wrote
``7_route_pass1`` with 539 router violations left, and the second found 168
markers of the checker on it, on 56 nets, and began its route; that run
was not followed to its end, and the two passes have not been run on the
warn top. Not run on tw3: the post-route stages, sign-off, the own checks
and the hand-off views of the warn top.


tw4: routing repair in two passes, post-route stages and sign-off
-----------------------------------------------------------------

Run tw4 took tw3's ``7_trim`` (the same placement, tree and detailed route
on pw6's views of ``7_skew``) through ``make REV=warn tmr_store-route-fix``
at commit 58f8242, then through the second repair pass again at commit
48edc58, then ``make REV=warn`` ``tmr_store-vt-parasitics``,
``tmr_store-skew``, ``tmr_store-slew``, ``tmr_store-vt`` and
``tmr_store-gds GDS_STAGE=7_vt``, and ``make warn-store-signoff
WARN_SIGNOFF_FLAGS=--record``, all in one checkout and build folder.

.. image:: img/tmr_store_warn_tw4_routed_small.png

The picture is tw4's ``7_vt``, the signed-off stage, drawn by
``make REV=warn tmr_store-image-routed`` with ``IMAGE_ODB=7_vt``.

**Routing repair.** The first pass (``7_trim`` to ``7_route_pass1``) stopped
twice with DRT-1231 on the two pins of tw3 (``_00088_``, then ``net15692``),
each time writing the pin's net to its stuck file, and ran a third session
with both nets routed again: 239 checker markers on 94 nets, router passes
at 1,254, 658, 635, 25, 20, 12, then 2 for seven passes, and 3 after the
20th, so it wrote ``7_route_pass1`` with three violations, all M3 spacing
to VSS (two on ``net15644``, one on ``net15675``). About 90 minutes with
the two stopped sessions, on 12 threads.

The second pass at 58f8242 found 163 checker markers on 54 nets there,
routed them again, and stood at one violation from its seventh router pass
to its 48th, the same M3 spacing as tw3's::

   violation type: Metal Spacing
       srcs: net:VSS net:net15675
       bbox = (446.6520, 166.2890) - (446.6700, 166.3030) on Layer M3

Read in the database, that place is the SE pin of
``u_rearm_front.g_request[7].entry_q[10]`` (a scan flop at x = 446.094 um)
under the VSS via stack from M2 to M6 at x = 446.33 to 446.83 um: the
pin's M3 access at x = 446.553 um lies under the stack's M3 landing, and
the net's M3 wire ends 28 nm below it. No route of that net clears it while
the flop stands there. ``eco_route.tcl`` now reads the first pass's own
report in the second (``ROUTE_FIX_BEFORE``); for each marker there between
a supply and one signal net, it moves the cell of the net's pin nearest the
marker along its row by whole sites, to the nearest place where that pin
clears every supply via within 10 um by 0.1 um and the cell overlaps no
other (the fill is out), and routes the cell's nets again on guides from an
incremental global route. In tw4 it moved ``entry_q[10]`` by +0.648 um and
``u_regs.g_rate[6].g_byte[0].byte_q[6]`` by -0.702 um; ``byte_q[5]``, at
``net15644``'s other marker, found no free place within 100 sites and
stayed, its net routed again in place. 62 nets were routed again, the
router read 923, 406, 385, 12, 5, 1, 1 and 0 violations, and the pass wrote
``7_route`` with none (about 36 minutes). Where the first pass leaves no
violation, as the base's does, the second now writes the first one's
database unchanged: the checker marks 166 places on the base top's routed
database (112 end-of-line keep-out, 29 metal spacing), which the router's
last pass does not report and sign-off's deck passes.

**Post-route stages.** The port-skew stage read the registers' mean at
590.1 ps at SS (504.2 in t13) and 68 of the 1,309 port registers over its
40 ps target (1 in t13); it made five clock cells SLVT, and 39 registers
stood over 47.06 ps in its estimate afterwards, at most 50.8 ps (the
``expiry_data``, ``skid_data`` and ``u_rearm_front.word_*`` registers
below ``clkbuf_2_1__f_core_clk_regs``, which clocks 273 registers, more than
the stage's limit of 100). A trial of the stage on tw4's ``7_route`` with the limit at 300 (not
kept) swapped that buffer and stopped at the next, which clocks 574, with
the same 39 over.
The slew stage found no pin over its limit, the Vt stage swapped one cell.

**Sign-off** (``signoff run signoff/tmr_store_warn.toml -D stage=7_vt``,
26 checks passed): SIGNOFF FAIL on ``slack`` and ``goals``, with ``levels``
open (the warn partition's own OPEN on its two goals), and ``lock`` not
applicable because the checkout stood outside the place where the locked
files are found. ``frozen``, ``drc`` (0), ``lvs``, ``routing`` (0 router
violations), ``clocks`` (port skew 41.7 ps against 47.06), ``ir``
(1.58% against 1.75%, estimate), ``electrical``, ``equiv``, ``rtl``,
``gatesim``, ``bench`` and ``mutants`` (90%) pass; the frozen-floorplan
check passes (8 partitions, 2,121 rows, 107,695 grid shapes and vias).

.. code-block:: text

   FAIL  slack        33 of 36 items passed
         fail setup/func/SS: -0.04404 ns (at least 0), scan_lockup_part4.g_latch[0].u_latch/Q to u_part4/scan_in[0]; 6 of 9423 endpoints miss, by 0.1098 ns in all
         fail hold/func/FF: -0.000367 ns (at least 0), u_expiry_merge.g_buffer[4].g_slot[1].word[3]$_DFF_P_/QN to u_expiry_merge.g_buffer[4].credit_q$_SDFF_PP0_/SI
         fail hold/shift/FF: -0.000367 ns (at least 0), the same path
   FAIL  goals        4 of 5 items passed
         fail warn_cells_added: 1034 (at most 500)
   SIGNOFF FAIL tmr_store-warn (not signed off): 26 passed; failed: slack, goals; open: levels

The five setup misses are the lockup latches ahead of ``u_part4``'s scan
inputs (-44.0, -31.8, -15.0, -12.4 and -5.9 ps), timed in the functional
mode through the partition view's scan-input arcs. Each latch opens on the
falling edge at 1,257 ps: its clock passes twelve delay buffers
(``delaybuf_99`` to ``delaybuf_110``, 370 ps) ahead of the register tree,
while ``u_part4``'s clock pin sees the rising edge at 258 ps after it.

**Own checks** (``make REV=warn checks CHECK_THREADS=2`` on ``7_vt`` and
pw6's ``7_skew``): scan shift passes through all eight chains at both
levels, the Vt mix passes (8.93% SLVT), the clock-tree check passes at both
levels in both modes, and the hold-buffer count reads 1,516 in the
partition and 2,867 in the top. Flat timing fails where sign-off does: in
the functional mode -54.7 ps of setup at SS (TNS -215.9), through a
partition pin, and -0.4 ps of hold at FF; the shift mode passes at both
corners (+8.3 and +6.7 ps of hold).

**Cause.** The tree builder balances each partition's clock pin to the
clock tree path of the partition's view, the latest register inside: 335.4
ps at SS in pw6's view against 245.5 in the base's. A survey of pw6's
``7_skew`` with sign-off's clock arrivals (the session of ``write_views.tcl``)
puts that latest register at ``u_merge.g_port[3].bank_fields[11]``, a
clock-gated bank register, 83.5 ps after the median of the 236 registers
at the partition's ports (251.9 ps); in the base the gap is 36.1 ps (latest
241.3, port registers' median 209.4). At FF the gaps are 74.8 and 21.7 ps,
at TT 77.9 and 23.5. So the warn top's tree took 111 delay buffers (57 in
t13), and its registers' mean came out at 621.8 ps at SS in the flow's
estimate after the tree (537.3 in t13): 84.5 ps later, where the
partition's port registers stand 42.5 ps later than the base's. Every path
from a top register into a partition's port register, the lockup latches'
among them, so lost about 42 ps against the base.

**Next: tw5.** The top's tree is now built on copies of the views whose
clock tree path is the median of the port registers
(``flow/tmr_store/cts_views.py``, commit 6d3aca8; the base keeps its
views). Tried first on tw4's placement with the copies written by hand
from the survey, the tree took 82 delay buffers, the registers' mean after
it was 533.2 ps at SS and 341.0 at FF, and global route read 0.0 ps of
setup (TNS 0.0) and -8.6 ps of hold, no overflow, 550,678 um of wire,
against tw3's -31.1, -415.7 and -6.7. A second trial with the base's gap
added to the median (288.0 ps at SS) read -3.6 ps of setup, TNS -11.6 and
-17.6 ps of hold, and was not taken. Run tw5 builds the warn top again
with ``make warn-store`` at 6d3aca8.

.. list-table:: tw4 against t13 (slacks in ps)
   :header-rows: 1

   * - figure
     - t13 (base)
     - tw4 (warn)
   * - delay buffers of the tree, registers' mean after it (SS, flow)
     - 57, 537.3
     - 111, 621.8
   * - routing repair
     - 0 after 9 passes
     - first pass 3 after 20; second 0 after 8 with two flops moved
   * - port registers over 40 ps after the mean (port-skew stage, SS)
     - 1 of 1,307
     - 68 of 1,309
   * - setup at SS, sign-off
     - +10.5
     - -44.0 (lockup latch to ``u_part4/scan_in[0]``)
   * - hold at FF, sign-off
     - +2.4
     - -0.4
   * - port skew at SS, sign-off (limit 47.06)
     - 45.7
     - 41.7
   * - static IR drop, sign-off (estimate)
     - 1.54%
     - 1.58%
   * - wire (sign-off), placed cells
     - 464,118 um, 19,676
     - 519,549 um, 20,603

tw5: the warn top again, its tree on the port registers' median
----------------------------------------------------------------

Run tw5 is ``make warn-store`` at commit 6d3aca8 in a checkout of its own,
on pw6's partition databases: views written again (with the port-register
survey), synthesis, placement, then the tree on the copies of the views
(clock tree path 251.9, 154.2 and 189.7 ps at SS, FF and TT, the medians of
236 port registers, against 335.4, 229.0 and 267.6 as written). Figures so
far, from the flow's own reports:

- tree: 80 delay buffers (111 in tw3); the registers' mean 544.0 ps at SS
  and 347.0 at FF after it (621.8 and 395.0 in tw3; 537.3 and 342.8 in
  t13); no delay chain at any partition pin.
- global route: -27.9 ps of setup, TNS -80.2, -13.5 ps of hold, no
  overflow, 554,142 um of wire (tw3: -31.1, -415.7, -6.7). The worst
  setup endpoints are top logic (``u_rearm_front.g_request[7].entry_q[6]``
  -27.9, ``entry_q[8]`` -12.1), no longer the lockup latches.
- detailed route: 78 minutes on 12 threads, beside other runs; 5
  violations left after the ninth pass (three shorts and one spacing on M3
  to a supply, among them the same M3 spacing of ``net15675`` to VSS at x =
  446.58 um that tw4's second repair pass moved a flop for).
- final report of the flow: worst setup 0.00 ps, TNS 0.00, core_clk's
  minimum period 940.88 ps; the lockup latch ahead of ``u_part4``'s scan
  input is clocked at 695.7 ps (786 in tw4's sign-off).
- hold-cell trim: 4 setup endpoints under its margin, no hold cell taken.

**Routing repair.** The first pass found 225 checker markers on 100 nets
of ``7_trim``. Its session stopped twice with DRT-1231, first on the SE pin
of ``u_expiry_merge.g_buffer[4].g_slot[6].word[0]`` (net ``net15653``),
then on the SI pin of ``g_class[7].u_class_clock.class_time[2]`` (net
``_00716_``); each time the loop of ``make tmr_store-route-fix`` wrote the
net to the stuck file and began a new session. The third ran its 20 router
passes (1,161, 634, 618, 13, 7, 7, 3, 3, then 2 and 1) and wrote
``7_route_pass1`` with one violation. The second pass found 125 checker
markers on 45 nets there, moved ``u_rearm_front.g_request[7].entry_q[10]``
by +0.648 um clear of the VSS vias at its marker on M3 (tw4's flop, tw4's
move), routed 46 nets again, and the router read 369, 364, 6, 2, 2 and 0
violations: ``7_route`` with none, 3 hours 24 minutes for both passes with
the two stopped sessions, beside the clean-checkout run s17.

**Post-route stages.** The port-skew stage read the registers' mean at
511.9 ps at SS (590.1 in tw4, 504.2 in t13), 80 of the 1,309 port
registers over its 40 ps target, and made 10 clock-path cells SLVT; the
registers below ``clkbuf_2_1__f_core_clk_regs``, which clocks 273, more
than the stage's limit of 100, stayed over its target in its estimate
(sign-off's port skew was not run on tw5). The slew stage found no pin over its limit. The
Vt stage listed 4 hold endpoints under 2 ps at FF in the functional mode
and 2 in the shift mode and swapped 3 cells: ``wire15737`` on the scan
input of ``u_expiry_merge.g_buffer[4].credit_q`` (-9.12 ps in its survey)
and one cell each on ``skid_data[4]`` and ``skid_data[22]``; the two shift
endpoints (``skid_data[1]`` and ``[2]``, -5.1 and -4.8 ps) had no cell with
60 ps of setup slack.

**Sign-off of timing** (``signoff run signoff/tmr_store_warn.toml -D
stage=7_vt --only slack``; no other check was run on tw5)::

   FAIL  slack        34 of 36 items passed, 156 s
         fail hold/func/FF: -0.006344 ns (at least 0), u_expiry_merge.g_buffer[4].g_slot[1].word[3]$_DFF_P_/QN to u_expiry_merge.g_buffer[4].credit_q$_SDFF_PP0_/SI; 1 of 9419 endpoints miss
         fail hold/shift/FF: -0.006344 ns (at least 0), the same path

Setup passes at every corner and mode: at SS the worst are the lockup
latches ahead of ``u_part3``, ``u_part5`` and ``u_part7`` at 0.0 ps (a
latch that lends its time reads zero), then ``u_regs.dropped_count[31]`` at
+3.8 ps; tw4's -44.0 ps at ``u_part4``'s scan inputs is gone. The one hold
miss is tw4's path, now -6.3 ps: the capture flop's clock passes
``clkbuf_leaf_9_core_clk_regs`` (87 ps on its long output) and arrives at
407 ps at FF, the launch's at 313 ps, and the path has two buffers. The
Vt stage swaps one cell of a path, which gave 2.8 ps here; the miss is what
the hold-buffer stage of run tw6 is for.


tw6: hold buffers after the Vt stage (7_hold)
---------------------------------------------

Run tw6 is the new stage ``make REV=warn tmr_store-hold`` (commit d90c02c,
``flow/tmr_store/eco_hold_buffers.tcl`` with ``eco_route.tcl``) on tw5's
``7_vt``, in tw5's checkout and build folder, then ``make REV=warn
tmr_store-gds GDS_STAGE=7_hold`` and sign-off of ``7_hold``.

**The stage.** ``vt_survey.tcl`` surveys ``7_vt`` at FF in each mode, one
corner a session, on the extraction that the Vt stage read, and lists the
hold endpoints under 3 ps. ``eco_hold_buffers.tcl`` then times each at SS
(functional mode, one corner) and gives it a chain of BUFx2 at its pin, one
for each 8 ps of its miss under the margin, where its setup slack at SS
holds 25 ps for each buffer; the other cells stay locked while the new
ones are legalised, and an incremental global route gives their nets
guides. ``eco_route.tcl`` then routes those nets alone (``ROUTE_FIX_NETS``,
without the checker's markers), with the tree's non-default rules off for
the session as in the routing repair, and must leave no violation. With no
endpoint under the margin both sessions write ``7_vt`` unchanged.

The surveys listed 8 endpoints: the functional mode's
``u_expiry_merge.g_buffer[4].credit_q`` scan input at -6.34 ps (sign-off
read -6.344 on tw5) and ``class_time[7]``'s at +1.37, and in the shift
mode the D pins of ``u_expiry_merge.skid_data[1]`` and ``[2]`` at -5.11 and
-4.77 ps and four more D pins between +2.09 and +2.63 ps. Sign-off's shift
mode on tw5 had listed only the scan input under zero, so the survey's
shift-mode figures for those D pins (behind input ``input40``) are harsher
than sign-off's; their setup slack at SS was 34.9 to 81.3 ps, enough for
the check. The stage placed 10 buffers (two each at ``credit_q`` and
``skid_data[1]``) and routed their 18 nets in 14 minutes on 12 threads
(violations 2, 1, 1, 0).

The first try stopped after a clean route, in the fill: ``DPL-0050 No
fillers found for SLVTN``, since the routing session read the LVT library
alone and the skew stage's cells are SLVT. The routing pass of the stage
now reads the three flavours (commit d90c02c), and the second try wrote
``7_hold``.

**Sign-off of timing** (``--only slack`` on ``7_hold``): every item of
every mode and corner passes. Hold at FF is +3.0 ps at worst (-6.3 on tw5),
setup at SS is 0.0 ps at the three lockup latches that lend time and
+3.8 ps at ``u_regs.dropped_count[31]`` next, as on tw5. The three rows
of the warn top's setup and hold misses in ``signoff/pending`` then failed
as stale ("nothing fails under the pending row") and were removed
(commit 88c628c).

**The same stage on the base (trial t14).** On the base top's ``7_vt`` in
the working build folder (the netlist of t13 and s17), the surveys listed
one endpoint under 3 ps, the D pin of
``u_rearm_front.g_request[5].index_q[4]`` at +2.41 ps at FF with 593.9 ps
of setup at SS; one buffer, two nets, routed clean in 14 minutes. Sign-off
of timing on that ``7_hold`` (``--only slack``, commit 68e6074's stage,
whose routing session read the LVT library alone and filled without
complaint): setup +10.5 ps at SS as before, hold +4.8 ps at FF (+2.4 on
``7_vt``). No other check was run on it; run s18 builds the base through
the stage from a clean checkout.

.. image:: img/tmr_store_warn_tw6_routed_small.png

The picture is tw6's ``7_hold``, drawn by ``make REV=warn
tmr_store-image-routed`` with ``IMAGE_ODB=7_hold``.

**Sign-off of tw6's 7_hold** (``signoff run signoff/tmr_store_warn.toml -D
stage=7_hold -j 4 --record`` in tw5's checkout at commit 88c628c, 83
minutes beside other runs; the frozen-floorplan check first, which passed:
8 partitions, 2,121 rows, 107,695 grid shapes and vias, against the base's
``7_hold`` of trial t14)::

   SIGNOFF FAIL tmr_store-warn (not signed off): 26 passed; failed: clocks, levels; open: goals; not applicable: lock, antenna, rebuilt, faults, record

``frozen``, ``drc``, ``lvs``, ``routing``, ``slack`` (hold +3.0 ps at FF,
setup 0.0 at SS), ``electrical``, ``equiv``, ``rtl``, ``gatesim``,
``bench``, ``coverage``, ``mutants`` (the five survivors of tw4),
``crossings``, ``sdc``, ``ir`` and ``power`` pass, on 20,476 placed cells,
3,163.2 um2 and 519,583 um of wire. ``lock`` was not applicable, the
checkout standing outside the place where the locked files are found.
``levels`` failed because tw5's build folder held no sign-off run of the
warn partition (its views came from pw6's folder), and for the same reason
the partitions counted with no power of their own: the run's 19.7 mW and
1.46% of drop leave them out and are not the top's figures (tw4, with
them, read 273.4 mW and 1.58%). The warn partition's sign-off was then run
in that folder (``make warn-partition-signoff`` at commit 96e055e: SIGNOFF
OPEN, 28 passed, open on its two goals), and the top's ``power`` and
``levels`` checks again with ``--record``: ``levels`` still read "no run of
its own has judged this GDS" and the power stayed 19.7 mW, so the cause
there was not found. The figures that tw6's run wrote into that checkout's
``runs/signoff.csv`` were therefore not taken into the repository, whose
warn top rows stay tw4's: a later sign-off of the warn top fails ``record``
on setup (tw4's -44.0 ps against about 0.0) until a run with its
partitions' power records them. The run fails on the port skew of
``core_clk`` and is open on the cell goal:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 829 s
         fail port_skew/func/SS/core_clk: 0.058828 ns (at most 0.04706), u_expiry_merge.skid_data[3]$_SDFFE_PP0P_/CLK at 0.5703, mean 0.5115; 68 of 664 port registers over
         fail port_skew/func/TT/core_clk: 0.053169 ns (at most 0.04706), ...; 64 of 664 port registers over
         fail port_skew/func/FF/core_clk: 0.051775 ns (at most 0.04706), ...; 48 of 664 port registers over

The registers over the limit are the port registers of the expiry merge's
output and skid stages (``expiry_data``, ``skid_data``, their valid bits)
and of the rearm front's word stage (``word_connection``, ``word_timeout``,
``word_class``, ``word_opcode``, ``rearm_ready``), 60 to 70 ps after the
mean in the port-skew stage's estimate on tw5. All lie below
``clkbuf_2_1__f_core_clk_regs``, which clocks 273 registers; the stage
takes only cells with at most 100 below them, so it made ten leaves SLVT
and left the branch. In tw4 the same registers stood within the limit
(41.7 ps), with the registers' mean 80 ps later.

The branch's layout, read from tw6's ``7_hold``: its buffer stands at
(208.7, 158.5) um and drives 13 leaves and one clock load; twelve leaves
and their sinks lie between x = 193 and 289 um, and the thirteenth,
``clkbuf_leaf_9_core_clk_regs``, at (101.8, 176.6) um with its 10 sinks
(``u_expiry_merge.g_buffer[4]``'s, ``credit_q`` among them) around x = 100.
So the branch's net runs about 107 um west to one leaf, and carries 86.5 fF
at FF; that leaf alone takes 87 ps at FF. A timing session of ``7_hold`` at SS
(functional mode, the extraction that the Vt stage read; late arrivals)
puts the branch buffer's input at 514 ps and its output at 569: 55 ps in
that buffer. Its leaves' inputs then read 573 ps (``clkbuf_leaf_7``, 8 um
away), 605 (``clkbuf_leaf_12``, 62 um east) and 625 (``clkbuf_leaf_9``,
107 um west), so the long net costs its leaves up to 56 ps more, and
``skid_data[3]``'s clock reads 626 ps. The long net alone does not explain
the miss, though: a survey of the clock nets (every tree buffer whose
farthest sink stands over 60 um away) finds the same branch of the base's
``7_hold`` (trial t14) reaching a leaf 113.3 um away, and branches of 98 to
109 um in both revisions. In the base, the expiry merge's registers stand
before the mean (``credit_q`` 45.7 ps before it at SS in t13); in tw6 they
stand after it (58.8 ps): a move of about 100 ps against the mean, which
follows the tree's balance of the register tree to the partitions' views
and was not traced further. Shortening that branch (the far leaf hung on a
branch near it, or the net split) would take part of it back; neither has
been tried, and either needs the nets routed again.

**Own checks** (``make -k REV=warn checks CHECK_THREADS=2`` on tw6's
``7_hold`` and pw6's ``7_skew``): scan shift passes through all eight
chains at both levels, the Vt mix passes (8.94% SLVT), the clock-tree check
passes at both levels in both modes, and the hold-buffer count reads 1,516
in the partition and 2,768 in the top. Flat timing fails::

   mode   corner  setup ps     TNS ps   hold ps     TNS ps pins setup pins hold unannotated  result
   func   slow       -39.1     -578.9       8.9        0.0        0.0      19.6        2071  FAIL (489 s)
   func   fast        74.8        0.0      -5.4       -6.1       74.8      -5.4        2071  FAIL (505 s)
   shift  slow       696.6        0.0       8.9        0.0     4437.5      19.6        2071  pass (797 s)
   shift  fast       791.2        0.0      -5.4       -6.1     4604.2      -5.4        2071  FAIL (833 s)

The setup miss is ``rearm_data[26]`` into
``u_rearm_front.word_timeout[8]``, an input port into a register of the
late branch above, which sign-off reads at +6.0 ps; the hold miss is
``u_expiry_merge.g_buffer[3].credit_q`` into ``u_part3``'s ``credit``
register, through a partition pin (sign-off times the partition by its
view and reads +3.0 ps at worst). Flat timing reads the flow's extraction of
both levels and joins them at the pins, so its budgets and parasitics
differ from sign-off's; the gap on the input path (45 ps) was not traced.
Both misses stand as the warn top's own-check failures, beside the port
skew.



tw7: the late branch traced, a copy of its buffer at the tree, and the own checks' reference
-----------------------------------------------------------------------------------------

**The late branch, traced.** A survey of every register's clock arrival in
tw6's ``7_hold`` (sign-off's extraction at SS, functional mode, arrivals
read as sign-off reads them: the midpoint of the early and late edges, less
the mean of all 3,799 registers, 511.5 ps, as sign-off's) grouped by the
tree's level-2 buffers, with the port registers as sign-off's audit lists
them:

.. code-block:: text

   branch (level-2 buffer)          registers  mean    range           port registers
   core_clk_regs 2_0                      301  +28.5   +12.6..+117.3     0
   core_clk_regs 2_1                      273  +44.9   +26.0..+75.2     82  +30.7..+58.8
   core_clk_regs 2_2                      324  -28.0   -49.3..+80.9    292  -33.1..-24.2
   core_clk_regs 2_3                      309   -6.4   -55.6..+40.8    284  -12.4..+2.6
   core_clk (partitions' tree) 2_0..2_3  1,960  +33.5..+40.9              4  +22.1..+39.2
   first bus stage (own branch)           576  -150.7                 (not counted)
   edge channels (own branch)              56  +20.5                     2  +24.7..+25.6

The 664 counted port registers span -33.1 to +58.8 ps: 92 ps, under the
94.1 ps that the limit allows on both sides together, but off centre. The
576 first-stage bus registers, clocked 150 ps early on purpose, count in
the mean and pull it 23 ps down. The late ones are the 82 below
``clkbuf_2_1__f_core_clk_regs``; among its 13 leaves, the five in the east
(``clkbuf_leaf_11`` to ``14`` and ``16``, x = 229 to 288 um) stand +51.6
to +58.8 ps, the western ones +26 to +38, and the branch's net also runs
to the leaf at x = 100 um. In the base (t14, same survey) the same branch's
port registers stand +5.5 to +34.4 ps and its east leaves +25 to +35: the
warn top's branch carries 273 registers against 202, more load on the same
net.

The same survey on tw6's ``4_cts`` in the tree's own placement estimate
(both corners loaded as in the flow, clock wires as M5) already shows it:
that branch's port registers +35.2 to +54.7 ps after the mean at SS, against
+58.8 in sign-off's extraction after routing. The fault is the tree's, and
it is visible before repair. That matters, because repair pads hold for the
clock that it finds: tw6's input paths into those registers carry up to
three HB4 cells (``rearm_data[26]`` to ``u_rearm_front.word_timeout[8]``:
238 ps of hold cells, setup +6.0 ps at SS with the late capture), so a
clock made earlier after routing would have missed setup there. The fix
therefore belongs to the tree step.

**The fix** (commit 1550e53, ``flow/tmr_store/port_branch.tcl``, sourced by
``post_cts.tcl`` after the delay chains and before repair): a leaf with a
port register more than 35 ps after the mean at SS in the tree's estimate is
late; a parent buffer with at least ten late port registers below it, and
other loads as well, gets a copy of its cell driven from its own input net
and placed at its late leaves' centre, and the late leaves move to it. On
tw6's ``4_cts`` (a scratch session of the same code) it moved eight leaves
with 83 late port registers to ``port_branch_0`` at (252.5, 169.0) um and
took the port registers from -20.8..+54.7 to -20.0..+44.2 ps in the
estimate; the branch's own port registers from +35..+55 to +23.1..+30.2 ps.
The four left over 35 ps are single registers behind clock gates (three
with one late register each), which the routed top's port-skew stage
swaps. On the base's ``4_cts`` it finds two single late registers and moves
nothing, so the base's database is unchanged.

**Run tw7** is the warn top from synthesis (unchanged netlist, the source
paths aside) through the flow at commit 1550e53, in a checkout of its own
with tw5's warn partition and views (``/var/cache`` trial folders, not
committed). Its tree step logged::

   [INFO FLW-0907] before the port branches: 666 port registers at SS, -20.8 to +54.8 ps from the mean of 544.0 ps, 86 over 35
   [INFO FLW-0910] port_branch_0 beside 8 leaves of clkbuf_2_1__f_core_clk_regs (83 late port registers), at (252.5, 169.0) um: ...
   [INFO FLW-0907] after 1 port branches: 666 port registers at SS, -20.0 to +44.2 ps from the mean of 543.2 ps, 4 over 35
   [INFO RSZ-0032] Inserted 2515 hold buffers.

2,515 hold buffers at the tree against tw6's 2,579. At global route, after
repair: setup -2.9 ps, hold +5.0 ps (the flow's estimate).

**Flat timing's reference.** The own flat-timing check read the top's
constraints in the flat design, where ``at_mean_arrival`` takes the mean of
every register, the partitions' 230,000 among them; sign-off at the top
reads the partitions as views and leaves their registers out. In tw6 the
flat session so counted ``rearm_data[26]``'s budget from
``u_expiry_merge.g_buffer[1].g_slot[6].word[8]`` (595.8 ps, late edge)
where sign-off's reference, ``u_rxbus_pipe.rxbus_out[523]``, stands at
550.7 ps: the 45 ps between -39.1 and +6.0. The check now runs a session of
the top alone with the partition's view for each mode and corner
(``scripts/flat_reference.tcl``), which picks the register by sign-off's own
``at_mean_arrival`` (``rxbus_out[513]`` at SS on the flow's extraction), and
the flat session's constraints count from it (``::port_reference`` in
``func.sdc`` and ``shift.sdc``). Run again on tw6's ``7_hold`` and pw6's
``7_skew`` (functional mode)::

   mode   corner  setup ps     TNS ps   hold ps     TNS ps pins setup pins hold unannotated  result
   func   slow         0.0        0.0       8.9        0.0        0.0      19.6        2071  pass (226 s)
   func   fast        74.8        0.0      -5.4       -6.1       74.8      -5.4        2071  FAIL (224 s)

The check failed, as it must, on a folder without the views ("missing
/tmp/noviews/tmr_partition_slow.lib") and on a reference pin that the flat
design lacks ("reference register pin u_no_such.register/CLK of core_clk
is not in the flat design").

**Hold at the partitions' pins.** The hold miss that stays is flat timing's:
``u_expiry_merge.g_buffer[3].credit_q`` into ``u_part3``'s ``credit``
register, -5.4 ps at FF, and ``u_rearm_front.g_request[6].valid_q`` into
``u_part6``'s ``rearm_valid``, -0.7 ps. By the partition's view (tw6's
``7_hold``, sign-off's extraction at FF) the same paths end at the pins
``u_part3/exp_credit`` with +17.8 ps and ``u_part6/req_valid`` with +17.4
ps: flat reads them 23.2 and 18.1 ps worse. No other partition input pin
stands under 30 ps by the view, in tw6 or in the base's t14. Where the gap
comes from (the view's scalar hold constraint, the derates on the
partition's own clock path, which a view's constraint does not take) was
not traced. The top's hold-buffer stage now buffers a partition's input pin
under 28 ps by the view (``TOP_HOLD_BLOCK_MARGIN``: the 3 ps margin and
that gap, rounded up), as many BUFx2 as the other endpoints get for the
same shortfall. On tw6's ``7_vt`` (a scratch copy, ``7_hold_test``) the
surveys listed the two pins, and the stage put two BUFx2 ahead of each
beside the eight endpoints of before (14 buffers, 24 nets).

**The warn partition's run folder.** ``make warn-partition-signoff`` wrote
to ``build/warn/signoff_partition``; the top's ``levels`` check looks for
the partition's own run under ``build/signoff`` (``signoff help levels``),
which explains tw6's "no run of its own has judged this GDS" and its
partitions counted with no power. The target now leaves the run in
sign-off's own folder, ``build/signoff/tmr_partition-warn`` (commit
ab38a1f). In tw7's folder it gave SIGNOFF OPEN, 28 passed, open on the two
goals, as before.

**The warn top's rows in runs/signoff.csv.** ``record`` holds a run's main
figures within 2% of the file (a slack within 2% of the period, 18.8 ps).
The file kept tw4's warn top rows, whose setup (-44.0 ps) no later top
comes near. Its setup, hold, cell-area and wire-length rows now hold tw6's
figures from its complete sign-off of ``7_hold`` (0.0 ps, +3.0 ps, 3,163.17
um2, 519,583 um); the power row keeps tw4's 273.35 mW, the last run that
counted the partitions' power (tw6's 19.7 mW left it out, see above).

**tw7's results** (sign-off run on ``7_hold`` in tw7's folder with
``signoff/tmr_store_warn.toml``, ``--only`` groups, each with its own
``--out``; the route and post-route stages of ``tw7_run.sh`` at commit
c5c842d, ended 00:38 UTC on 2026-12-29). Detailed route ended with 0
violations. Sign-off's ``clocks``::

   port_skew/func/SS/core_clk  pass  0.038578 ns (at most 0.04706), u_expiry_merge.g_buffer[6].g_slot[7].word[12]$_DFF_P_/CLK at 0.5485, mean 0.5099; 0 of 664 port registers over
   port_skew/func/TT/core_clk  pass  0.030847 ns (at most 0.04706), u_rearm_front.word_connection[13]$_SDFF_PP0_/CLK at 0.4218, mean 0.3909; 0 of 664 port registers over
   port_skew/func/FF/core_clk  pass  0.025951 ns (at most 0.04706), u_rearm_front.word_connection[13]$_SDFF_PP0_/CLK at 0.3497, mean 0.3238; 0 of 664 port registers over
   slew/func/TT                pass  52.966 ps (at most 60)

Port skew passes at all three corners (38.6, 30.8 and 26.0 ps against
47.06), so the three pending rows of tw6 failed as stale ("nothing fails
under the pending row") and are removed from ``signoff/pending``. The rest
of what was run:

.. code-block:: text

   PASS  slack        36 of 36 items passed   setup_slack_ns=0 (the lockup latches) hold_slack_ns=0.00363
   PASS  size         2 of 2                  synth_cells=12955 cell_area_um2=3152.8
   PASS  placement    4 of 4
   PASS  routing      6 of 6                  wire_length_um=5.1985e+05
   OPEN  levels       tmr_partition: build/signoff/tmr_partition-warn/report.json says OPEN [open: listed at the block's level]

``levels`` now finds the warn partition's own run (SIGNOFF OPEN on its two
goals), and so leaves the top open rather than failing. The own flat-timing
check (``make check-flat-timing REV=warn``, tw7's ``7_hold`` with the warn
partition's ``7_skew``) passes in both modes at both corners::

   mode   corner  setup ps     TNS ps   hold ps     TNS ps pins setup pins hold unannotated  result
   func   slow         0.0        0.0       7.0        0.0        0.0      57.5        2071  pass (218 s)
   func   fast        68.8        0.0       2.1        0.0       68.8       2.1        2071  pass (224 s)
   shift  slow       696.4        0.0       7.0        0.0     4415.0      48.1        2071  pass (216 s)
   shift  fast       791.1        0.0       3.6        0.0     4598.2       9.1        2071  pass (219 s)
   flat_timing: PASS

The partitions' input pins, which flat timing read at -5.4 and -0.7 ps in
tw6, now stand at +2.1 ps and better (the buffers of the hold-buffer stage
at those pins). The 2,071 unannotated nets are as in tw6 and were not
traced. Not run on tw7: ``drc``, ``lvs``, ``power``, ``ir``, ``gatesim``,
``mutants``, ``electrical`` and the other own checks; the clean run (s20)
runs all of them. ``runs/signoff.csv`` takes tw7's hold (+3.6 ps), cell
area (3,152.8 um2) and wire length (519,850 um) for the warn top; setup
stays 0.0 ps and power tw4's 273.35 mW.

.. image:: img/tmr_store_warn_tw7_routed_small.png

The routed warn top of tw7 (``7_hold``), the same outline, pins and
partition placement as the base.

tw7's complete sign-off, and the hold buffers of a partition pin
----------------------------------------------------------------

A complete ``signoff run signoff/tmr_store_warn.toml -D stage=7_hold -j 4``
on tw7's folder (every check, in a folder of its own) failed
``electrical`` on the slew of two pins at SS::

   eco_hold_buffer_18584/A   494 ps  (limit 320)
   _11079_/Y (INVx1)         388 ps

The hold-buffer stage (``flow/tmr_store/eco_hold_buffers.tcl``) had placed
the two BUFx2 for ``u_part3/exp_credit`` at the location of ``u_part3``,
which is the block's corner, at (374.5, 10.0) um, while the pin lies at
(457.6, 133.7) um and its driver, the INVx1, at (445.2, 135.5) um; the
driver reached them over some 200 um of wire. The buffers of
``u_part6/req_valid`` stood at ``u_part6``'s corner, (254.9, 177.4) um,
against the pin's (322.4, 179.0) um, at 188 ps of slew. Of the checks that
had ended before the machine's working session stopped, ``size``,
``design``, ``structure``, ``frozen``, ``equiv``, ``crossings``, ``grid``,
``parasitics``, ``corners``, ``slack``, ``placement``, ``lvs``, ``rtl``,
``ir``, ``coverage`` and ``routing`` passed; ``drc``, ``gatesim``,
``mutants``, ``power``, ``record``, ``levels`` and ``goals`` had not ended.

The stage now places a hardened block pin's buffers at the pin's own
shape, and stops with an error where the pin has none. Its placement pass,
run on tw7's ``7_vt``, put them at (457.65, 135.0) um and (322.43,
177.4) um, beside their pins. The routing pass of that edit and a sign-off
of it did not finish before the machine's working session stopped; the
clean run that follows (s21) runs the stage and every check on it. The
stage has no slew check of its own: sign-off's ``electrical`` is the check
that finds such a fault, as it did here.
