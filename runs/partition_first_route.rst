First routing of tmr_partition
==============================

This record covers runs p3 to p5 of the base ``tmr_partition``, the first
past placement, with the clock tree, repair at both corners, routing, GDS and
sign-off added to the flow. p3 stopped in detailed routing and gave the
figures from which the outline was sized. p4 is the same flow on the new
outline with the macros moved onto the routing tracks, and p5 mends what
sign-off found in p4.

Clock tree
----------

The tree builder puts macro clock pins on a tree of their own, so the
``rclk`` pins and the write-clock inverters leave ``core_clk`` before the tree
is built and join it afterwards. The register files need ``rclk`` at least
45 ps ahead of the flops at FF. We tried three places for them on copies of
the placed database of p2 (arrivals with placement parasitics, mean over
the pins, ps).

.. list-table::
   :header-rows: 1

   * - memory branch
     - rclk FF
     - flops FF
     - lead FF
     - lead SS
   * - one BUFx12 a column on the tree's root net
     - 152
     - 154
     - 2
     - 12
   * - a BUFx12 a column and one a macro, from the register tree's input net
     - 116
     - 156
     - 40
     - 68
   * - its own root buffer at the port, register tree one buffer later
     - 115
     - 166
     - 51
     - 88

A column buffer alone drives four 25 fF clock pins over 84 um of wire, and
that wire added 52 ps at FF. With a buffer beside each macro the branch has
three buffers against the four of the register tree below its input net, and
an ASAP7 buffer is about 25 ps at FF, so one stage was missing. The flow now
gives the memories their own root buffer at the port and puts one more buffer
ahead of the register tree and the clock gates. That costs about 11 ps of
insertion at FF and 15 at SS.

p3: detailed routing stopped
----------------------------

Global routing was clean after ten extra iterations and timing was nearly met,
so detailed routing was started. It stopped after two minutes:

.. code-block:: text

   [WARNING DRT-0418] Term g_macro\[0\].u_sram.u_mem/rdata_out[0] has no pins on routing grid
   [WARNING DRT-0419] No routing tracks pass through the center of Term g_macro\[12\].u_sram.u_mem/rdata_out[0]
   [ERROR DRT-0255] Maze Route cannot find path of net g_macro\[2\].u_sram.write_data\[31\] in worker of routeBox ( 7980 63840 ) ( 11970 67830 ).
   Error: detail_route.tcl, 54 DRT-0255

Every pin of a register file is a 24 nm M4 stub on its edge, on a 48 nm pitch
that matches the M4 tracks. The macros stood on the core rows at 0.270 um plus
multiples of 28 um, and neither is a multiple of 48 nm, so the pins of all 16
macros fell between tracks (1,833 DRT-0418 and DRT-0419 warnings). On the west
edge of column 0 the router found no path for 15 nets. The macro placement
script now moves each macro up to the next M4 track and sideways to the next M5
track, and stacks each row on the first track above the row below. The four
rows now start at 0.288, 28.320, 56.352 and 84.384 um.

Outline
-------

Detailed routing adds no cells, so the global-routed database of p3 gives the
routed utilization.

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - cells after scan, tree and repair (23,614)
     - 2,962
   * - register files
     - 3,745
   * - taps (2,658)
     - 77.5
   * - core, 103.518 x 122.040 um
     - 12,633
   * - utilization
     - 53.7%

That is 2.7 points over the 51% target. The height stays four macros and the
pin strip, so the core width is (2,962 + 3,745) / (0.51 x 122.04 - 0.749) =
109.08 um, where 0.749 um2 per um is the tap area that comes with the width.
The core is now 109.080 x 122.040 um (2,020 sites) in a 109.512 x 122.580 um
die.

p4: routed, sign-off failed
---------------------------

On the new outline every macro pin sits on a track, and the router
finished with no violation after 18 minutes on 8 threads. The flow's final
report, with the SPEF read for each corner, gave +6.9 ps of setup at SS and
-10.0 ps of hold at SS (-6.8 at FF), on one path each. Sign-off failed four
checks:

.. code-block:: text

   FAIL  electrical   3 of 13 items passed
           fail slew/func/SS: 2172 pins over; worst u_compare.lane_late[246]$_DFF_P_/SE 20.49 ns (at most 0.32)
           fail capacitance/shift/SS: 1 pins over; worst scan_en 2588 fF (at most 92.16)
           fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_en, scan_out[0], ...
   FAIL  slack        27 of 36 items passed
           fail hold/func/SS: -0.00687 ns (at least 0), scan_in[0] to u_merge.g_port[0].bank_field_mask[3]$_SDFF_PP1_/SI
           fail setup/shift/SS: -9.1452 ns (at least 0), scan_en to u_compare.lane_late[256]$_DFF_P_/SE; 2164 of 8663 endpoints miss
   FAIL  structure    4 of 6 items passed
           fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": exp_data[20]
           fail unread_input: 80 unread inputs not listed under [[allow]] what = "unread_input": warn_window[0], ...
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for tmr_partition-base

The functional constraints hold ``scan_en`` at 0. The flow read them too, so
port buffering skipped ``scan_en`` and repair left its net alone, and one port
drove all 2,166 enable pins. The chains are stitched after the ports are
buffered, and stitching had removed the tied buffers of ``scan_out`` and left
``scan_in`` bare. The hold miss is the first stage of chain 0, a write-bank
flop 40 ps later than the mean arrival that ``scan_in`` is timed against. It
was repaired to the 5 ps margin on estimated parasitics and lost 12 ps to
extraction.

For p5 the flow reads its own constraints, the functional ones with
``scan_en`` free and timed like the other inputs, so that it is buffered and
its paths are repaired. Stitching puts a buffer behind every ``scan_in`` and
ahead of every ``scan_out``, and hold is repaired to a 10 ps margin. The
constant type bit and the unread warning windows belong to the base revision
and are listed under ``[[allow]]`` with that reason. The record check needs a
run with ``--record``.

p5: one hold path left
----------------------

``scan_en`` now leaves its port through a buffer tree, the scan ports have
their buffers, and sign-off passes everything but one hold path at FF, in
both modes:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.004356 ns (at least 0), scan_in[0] to u_merge.write_enable[0]$_SDFF_PP0_/SI; 1 of 6498 endpoints miss
           fail hold/shift/FF: -0.004356 ns (at least 0), scan_in[0] to u_merge.write_enable[0]$_SDFF_PP0_/SI; 1 of 8663 endpoints miss

It is the same kind of path as in p4. The first flop of chain 0 is clocked
23 ps after the flop nearest the mean arrival, against which ``scan_in[0]``
has a minimum input delay of 0, and the port buffer and 12 ps of wire do not
cover that and the 8 ps of hold uncertainty. Global routing showed +10.0 ps
there, the margin the repair aims at, and extraction took 17 ps of it, most of
it on the leaf net of the capturing flop. The next run should give the
``scan_in`` paths their hold margin on the extracted layout, for example by
placing each ``scan_in`` buffer beside the first flop of its chain, so that
the wire from the pin adds to the path. That is not tried yet.

Results
-------

Slack is in ps from the flow's own report of each stage, setup at SS and hold
at FF unless marked. Cells exclude taps and fill.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - p3
     - p4
     - p5
   * - tree, before repair
     - setup / hold
     - -18.8 / -58.0 (SS)
     - -6.3 / -50.8 (SS)
     - -59.4 / -33.5 (SS)
   * - tree, repaired
     - setup / hold
     - +1.0 / +4.9
     - +0.5 / +5.0
     - +1.6 / +9.8
   * - global route
     - setup / hold
     - -0.4 / +5.0
     - -1.5 / +5.2
     - +0.3 / +10.0
   * - global route
     - overflow
     - 0
     - 0
     - 0
   * - final, extracted
     - setup / hold
     - not reached
     - +6.9 / -6.8 (-10.0 at SS)
     - +14.8 / -7.0 (-3.4 at SS)
   * - sign-off
     - worst hold
     - not run
     - -6.9 (SS)
     - -4.4 (FF)
   * - routed
     - router violations
     - stopped
     - 0
     - 0
   * - routed
     - cells, hold buffers
     - 23,614, 565
     - 23,759, 750
     - 24,054, 990
   * - routed
     - utilization
     - 53.7%
     - 51.0%
     - 51.2%

On the extracted layout of p5 the register files' ``rclk`` arrives 56 ps
ahead of the flops' mean at FF (98 against 154 ps) and 92 ps ahead at SS.
The gated flops' mean is 5 ps behind the free flops' at FF and 21 ps at SS
(4 ps at both corners in p4). The memory power view gives 24.1 mW for the 16
macros at the workload's activity, 1.5 mW each, and the static drop was 0.65%
against the partition's 0.75%. p3 has no routed figures, so its last three
rows come from its global route.

Not checked
-----------

The hold miss of p5 stands in the pending list, and the fix proposed above was
not run. With those two rows the whole sign-off run should read OPEN, but it
was run whole only before they were added (FAIL); a run of the slack check
alone read them as open. Every figure on a path through a register file rests
on its typical-only view with a 10% derate and is an estimate. The timing
views of p5 were written, but no top was built on them here. Detailed routing
of p4 and p5 took 18 and 15 minutes on 8 threads.
