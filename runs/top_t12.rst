Top, seventh routed run (run t12)
=================================

Run t12 rebuilds ``tmr_store`` (base revision) from synthesis after the one
RTL change since the freeze: each scan chain now runs from ``scan_in``
through the partitions, with a lockup latch between neighbours in the RTL
(``tmr_scan_lockup``), and then through its top segment to ``scan_out``
(design review F1). The flow is that of commits 048f219 and later: the
grid's V6 cuts are built to the rule, and the stages after routing find
their targets on the database they read. The partition views are those of
runs t7 to t11, whose database has not changed. The memory view is typical
only, so every slack and drop figure here is an estimate.

Changes against t11
-------------------

=====================================  ==================================================
t11 item                               change in t12
=====================================  ==================================================
``equiv:macros`` and ``rtl:macros``    the RTL drives every partition ``scan_in`` pin
open: 64 partition ``scan_in`` pins    as the layout does (``rtl/tmr_scan_lockup.sv``,
differ from the RTL                    ``scan_stitch.tcl``)
V6 cuts 34 nm apart, respaced after    ``add_pdn_connect -cut_pitch 0.078`` on the M2-to-M7
routing (``via_fix.tcl``, ``7_via``)   stacks: 46 nm on the floorplan database, and the
                                       respacing stage is gone
routing repair of three named nets     the nets that the router's checker marks on
                                       ``7_trim`` (``eco_route.tcl``)
Vt swaps of ten named cells            one LVT cell made RVT on the worst path of each
                                       hold endpoint under 2 ps in sign-off's extraction
                                       of ``7_route``, one mode and corner a session
                                       (``vt_survey.tcl``, ``eco_vt.tcl``)
bus branch 35 ps slower routed than    its root and trunk nets carry the tree builder's
estimated (coupling, t8)               non-default rule (double spacing)
=====================================  ==================================================

Placement and scan stitching
----------------------------

The first two placements stopped in the stitching hook::

   [ERROR FLW-0875] u_part4 scan_in[0] is not behind a lockup latch from u_part3
   scan_out[0]: part_scan_in\[32\] driven by scan_lockup_part4.g_latch\[0\].u_latch
   (DLLx3_ASAP7_75t_L)

Timing-driven global placement keeps its resizing, and it had made the RTL
latch a DLLx3. The hook now takes any DLL cell. The third placement passed
the hook, but the clock tree then read the latch-to-partition paths at
-115 ps in the flow's functional timing (the flow leaves ``scan_en`` free),
because global placement had put each RTL latch midway between its two
partitions, 200 um or more from the pin it drives, and a latch opens only
for the half period. The hook now sets each RTL latch beside the partition
pin it drives, so that the long wire lies ahead of it where the path has a
whole cycle, and the top segments' latches beside their segments' first
flops. The fourth placement still showed -96 ps there: placement had left
two repeaters between each latch and its pin, where the latch used to be.
The hook removes them before it moves the latch. ``make
tmr_store-check-floorplan`` on the final placement::

   PASS chain 2: u_part0 to u_part7 behind lockup latches, then 65 apb_pclk and 390 core_clk flops in its top segment
   PASS 3635 of 3635 scan flops on the chains
   PASS top segments of 454 to 455 flops, spread 0.2% (limit 10%)
   0 failed

The clock tree
--------------

A branch of its own for the east bus stage, tuned like the west one, was
tried first, against the port skew that t11 closed with SLVT leaves only.
With the 576 east registers off the stock tree, the tree builder had 565
register sinks left instead of 1,144, and built them with a level-1 buffer
(``clkbuf_1_1_1_core_clk_regs``, 12 leaves, 81 fF) whose leaves differed by
up to 272 ps at SS. The tree stage ended at -300.9 ps of setup with the east
stage on the mean, and at -81.8 ps with it held 10 to 20 ps after the mean
(expiry FIFO paths -95 ps between two of those leaves). The east stage went
back on the stock tree. The tree stage of the final placement::

   [INFO FLW-0899] 6 bus branch nets on CTS_NDR_0
   [INFO FLW-0889] delay chains: bus 2, edge 17, u_part0 0, ..., u_part7 0
   [INFO FLW-0881] fast: top registers 354.7 ps, partition flops 356.2 344.7 355.1 364.0 366.7 354.0 359.3 360.8, first bus stage 283.6, edge channels 344.9
   [INFO FLW-0882] 2495 hold buffers after the clock tree
   worst slack max -2.3
   worst slack min 10.0

Global route
------------

::

   [INFO FLW-0891] before repair
   worst slack max -59.8
   worst slack min -26.4
   [INFO FLW-0892] after repair and a new global route
   worst slack max -43.1
   worst slack min 3.4

No overflow. The 51 setup endpoints under zero are the expiry skid buffer
and the expiry output registers behind ``expiry_ready``, whose input path
carries an HB4xp67 (95 ps at SS) that the flow's hold repair put there for
the 30 ps of extra input hold that ``flow.sdc`` asks. The port budget's
reference pin that the flow picked is a lockup latch's clock pin
(``scan_lockup_part4.g_latch[0].u_latch/CLK``), about 40 ps after the
skid buffer's leaf. The hold-cell trim after routing is the stage for these
delay cells.

Detailed route and the flow's final report
------------------------------------------

Detailed routing on 12 threads, beside other runs, took 0th-pass 6,946
violations (t11: 6,933), then 1,207, 987 and 85, and ended at 0. The flow's
final report read setup -18.79 ps at SS (TNS -23.58 ps), and
``make tmr_store-report-modes``, which reads the flow's extraction for each
corner, gave::

   [INFO FLW-0891] func slow: setup WNS -18.8 ps, TNS -23.4 ps, hold WNS 12.5 ps
   [INFO FLW-0891] func fast: setup WNS 169.0 ps, TNS 0.0 ps, hold WNS -1.9 ps
   [INFO FLW-0891] shift slow: setup WNS 673.8 ps, TNS 0.0 ps, hold WNS 30.5 ps
   [INFO FLW-0891] shift fast: setup WNS 773.7 ps, TNS 0.0 ps, hold WNS 5.2 ps

The layout picture is the routed top:

.. image:: img/tmr_store_t12_routed_small.png

Equivalence
-----------

``signoff run --only equiv,rtl`` on ``6_final``::

   PASS  equiv        6 of 6 items passed, 30 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  rtl          6 of 6 items passed, 33 s

Both items that t11 left open pass, with the partition pins now driven alike
in the RTL and the layout, so the two 'tool:' rows left
``signoff/pending``. The scan-shift simulation passes on every chain of both
levels on ``6_final`` (``make check-scan-shift``, chains of 5,207 and 5,208
bits checked).

Stages after routing
--------------------

- Hold-cell trim (``7_trim``): sign-off's extraction of ``6_final`` and the
  four surveys found 15 setup endpoints under 5 ps at SS, 14 of them in the
  expiry skid buffer behind one HB4xp67 on the ``expiry_ready`` input
  (``hold18325``, -3.75 ps at worst), which became a BUFx4 with 16.8 ps of
  hold left. The worst endpoint, ``u_rxbus_pipe.west_stage[570]/SI`` at
  -18.79 ps, has no hold cell on its path.
- Routing repair (``7_route``): the router's checker marked 211 places on
  ``7_trim``, naming 79 signal nets. Their wires were removed and the
  detailed router took 832, 564, 560, 11, 4, 4 and then 0 violations, in 43
  minutes on 12 threads. The first try stopped because the checker's
  report names bus bits bare (``class_time[55]``) and the database keeps them
  escaped.

Sign-off of ``7_trim``
----------------------

Sign-off without the function, logic and deck checks (``--only
size,...,goals``, 4 threads), before the routing repair and the swaps::

   FAIL  slack        33 of 36 items passed
           fail setup/func/SS: -0.01879 ns (at least 0), scan_lockup_top_chain0/Q to u_rxbus_pipe.west_stage[570]$_DFF_P_/SI; 1 of 8447 endpoints miss
           fail hold/func/FF: -0.001865 ns (at least 0), u_rearm_front.word_connection[13]$_SDFF_PP0_/QN to u_rearm_front.g_request[5].index_q[10]$_DFF_P_/D; 2 of 8443 endpoints miss
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.059799 ns (at most 0.04706), u_rxbus_pipe.rxbus_out[99]$_DFF_P_/CLK at 0.5804, mean 0.5206; 278 of 662 port registers over
   FAIL  levels       0 of 1 items passed
           fail tmr_partition: build/signoff/tmr_partition-base/report.json says PASS, but changed since: rtl/tmr_store.sv

Routing, electrical, crossings, structure, placement, macros, grid, power,
ir, sdc, constrained and exceptions pass.

Causes:

- The setup miss is a half-cycle path in the functional mode, where sign-off
  times the scan inputs of the flops even with ``scan_en`` held at 0. Chain
  0's top segment begins at the westmost slice's flop nearest ``u_part7``,
  a first-stage bus register on the early bus branch, and its lockup latch,
  on the register tree, opens at the falling edge about 70 ps after that
  branch. In t11 no top segment began behind a latch. The stitching must not
  start a segment behind a latch on a register of the early branch.
- The port skew is the east bus stage: with the scan and latch changes the
  register tree's mean at SS fell to 520.6 ps while the east stage's leaves
  stayed near 580 ps (t11: 46.13 ps after two SLVT leaves, 47.99 ps before).
- The levels item needs the partition's own sign-off run again, because its
  report names the top's RTL among its bench files.

Threshold-voltage swaps and sign-off of ``7_vt``
-----------------------------------------------

Sign-off's extraction of ``7_route`` and the four surveys found two hold
endpoints under 2 ps, both at FF in the functional mode::

   VT: u_rearm_front.g_request[5].index_q[10]$_DFF_P_/D (-1.93 ps in func_FF.txt): _13539_, 346.79 ps of setup slack at SS
   VT: u_rearm_front.g_request[5].entry_q[4]$_DFF_P_/D (-1.19 ps in func_FF.txt): _13523_, 114.52 ps of setup slack at SS
   [INFO FLW-0859] 2 cells swapped to another threshold voltage

The first run of the stage stopped because the functional SS session was
given the shift SS survey before it existed; each SS survey now measures the
cells that the surveys before it name.

A complete ``signoff run`` of ``7_vt`` (``-j 10``, drc included, 38
minutes, beside the partition's own sign-off and the own checks) ended::

   SIGNOFF FAIL tmr_store-base (not signed off): 26 passed; failed: slack, clocks, levels, record;
   not applicable: frozen, antenna, rebuilt, faults

=============  ===========================================================
check          t12 (``7_vt``), against t11 (``7_via``)
=============  ===========================================================
equiv, rtl     pass, 6 of 6 items each (t11: open, 64 of 1,680 macro
               inputs differ)
slack          setup -17.2 ps at SS in the functional mode on one endpoint,
               ``scan_lockup_top_chain0/Q`` to
               ``u_rxbus_pipe.west_stage[570]/SI`` (t11: 0.0); hold +0.7 ps
               at FF, +20.2 ps at SS (t11: +1.9 at FF)
clocks         port skew 59.6 ps at SS against 47.06, 275 of 662 port
               registers over, all of the east bus stage (t11: 46.13 with
               two SLVT leaves); clock slew 37.6 ps
levels         failed in this run because the partition's own sign-off ran
               at the same time and its report was being written; run alone
               afterwards (``--only levels``): pass
record         power 18.66 mW against the recorded 266.58: the partitions'
               power counts only through ``levels``
routing, drc   pass, 0 router violations, drc 3 of 3
lvs, gatesim   pass; gatesim 24 of 24
ir             pass, 1.46% (t11: 1.54%), an estimate
bench,         pass; mutants 2 of 2
coverage,
mutants
=============  ===========================================================

=====================================  ==========================
``7_vt`` (t12)                         value
=====================================  ==========================
placed cells, without taps and fill    19,685 (t11: 19,923)
standard-cell area (sign-off)          2,974.6 um2 (t11: 3,000.9)
hold buffers (own count)               2,649 (t11: 2,884)
signal wire (sign-off)                 468,302 um (t11: 464,119)
router violations (sign-off)           0 (t11: 0)
=====================================  ==========================

The partition's own sign-off was run again on this commit, because its
report names the top's RTL among its bench files, and gave SIGNOFF PASS
(29 passed, ``make signoff-partition``); its database is the one of p7.

Own checks on ``7_vt``
----------------------

``make checks`` (3 threads):

- scan shift: PASS, every chain of both levels.
- flat timing: FAIL on setup in the functional mode at SS, -17.2 ps, the
  sign-off path above; hold met everywhere, +0.7 ps at FF at worst (t11
  needed seven RVT swaps on ``scan_in`` paths to pass hold). Paths through
  partition pins: setup +6.0 ps at SS, hold +26.2 ps at SS and +10.8 ps at
  FF.
- Vt mix: PASS, 6.78% SLVT in the block.
- clock tree: PASS at both levels, both modes, both corners.
- hold buffers: 990 in the partition, 2,649 at the top.

The flow against sign-off
-------------------------

The flow's routed report, with the flow's own extraction read for each
corner, read the same worst setup path as sign-off (-18.8 ps against
-18.79 ps on ``7_trim``) and the same worst hold path at FF (-1.9 ps
against -1.865 ps). The inputs that carry the flow's extra 30 ps of hold
were not compared path by path in this run, so ``flow.sdc`` keeps it and
the trim stays; the trim took the one HB4xp67 on the ``expiry_ready`` path
off, which the flow had put there for that extra hold.

Next
----

Both misses need a new placement (t13). The stitching must not begin a top
segment behind a latch on a register of the early bus branch (or must leave
the latch out where the capturing clock leads the launching one), and the
east bus stage's leaves must come back to the register tree's mean at SS,
which the branch tried here did not do without spoiling the rest of the
tree.
