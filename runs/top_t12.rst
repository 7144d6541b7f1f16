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
