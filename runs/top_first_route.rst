First clock tree and route of the top
=====================================

Runs t3 and t4 take ``tmr_store`` from placement through scan stitching, the
clock tree, repair and global routing, with the base revision at 56cb185 and
the flow changes below not yet committed. Both use the same floorplan scripts.
Run t3 timed the partitions by views written from the partition's placed
database, and run t4 by views written from its routed database
(``6_final.odb``), one corner a session. In both, the views leave ``scan_en``
free, so that they carry the ``scan_in`` and ``scan_out`` arcs that the shift
mode needs. The memory view is typical only, so every slack here is an
estimate.

Scan
----

The top's 3,645 flops became 3,635 SDFHx1 scan flops and ten plain ones: the
four flops of each reset synchronizer and the first stage of each data
synchronizer. Each chain's top segment holds 454 or 455 flops, taken from a
west-to-east slice and ordered from its ``scan_in`` pin by nearest neighbour.
Chain 2 lies nearest the APB bridge and also carries its 65 ``apb_pclk``
flops, behind ``scan_lockup_apb_chain2``. With one DLLx1 in front of each
partition's ``scan_in`` that makes 65 lockup latches::

   [INFO FLW-0876] Top segments of 454, 454, 455, 454, 454, 455, 454, 455 flops (APB flops on chain 2), 65 lockup latches

The floorplan check traces every chain from its port through the partitions
in floorplan order and passes on the placed database of t4. The scan shift
check then simulated the netlist of t4 at global route with the routed
partition's netlist inside. Each chain has 2,590 to 2,599 stages::

   chain 2: 2591 stages, inverted (455 flops, 9 lockup latches, then u_part0 chain 2 (267), ...
   check_scan_shift: PASS, 8 chains at each of tmr_partition, tmr_store

In the functional mode the first flop of each chain has only ``scan_in``
behind its SI pin. The false path from ``scan_in`` left those eight pins
unchecked, which stopped the placement check, so the scan ports now get a
six-cycle multicycle path in that mode instead, with their 4.0 ns budgets kept.

Clock tree on placement views
-----------------------------

The first tree of t3 could not be used::

   [INFO CTS-0036]  inserted 680 delay buffers
   1428.06         network latency u_rearm_front.g_request[3].index_q[7]$_DFF_P_/CLK
           4047.06 network latency u_regs.g_rate[7].g_byte[1].byte_q[2]$_DFF_P_/CLK

A view written before the partition has a tree shows its whole clock net at
the pin, ``capacitance : 1148.5471`` on ``core_clk``. Eight such pins made
the macro branch of the tree slow, and the latency balancer then padded every
other branch by up to 3 ns. With the pin capacitance set to 5 fF in a scratch
copy of the view the tree took 15 delay buffers. The views from the routed
partition give 11.1 fF, and the tree of t4 took 66. Views for the top must
therefore come from a partition that has its tree.

Hold at the through-bus input
-----------------------------

The port budgets count from the mean clock arrival of the top's registers,
and the inputs have a minimum delay of 0. The 576 registers of the bus's
first stage sit at the west end of the strip, the farthest leaves of the tree
from the root at the south centre, and are clocked 39 to 54 ps after the mean
at FF (31 to 45 ps at SS). With OCV, uncertainty and their own hold time,
each bus input needs about 100 ps of delay at FF. Repair with BUFx2 alone
stopped at the buffer limit::

   [INFO RSZ-0032] Inserted 4656 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The post-tree script now frees the HB delay cells for hold repair alone. That
repaired hold with 3,033 HB4xp67 in t3 and 3,091 in t4. Of those in t4, 1,747
sit on paths from input ports, most of them the bus, and 1,126 in front of SI
pins. The same cells are twice as slow at SS, so the bus inputs then missed
setup by up to 48 ps. Hold repair and the bus's setup fight over one path, and
the lasting fix is a tree that clocks the first bus stage at or before the
mean. That is not done yet.

With the routed partition's views the top's registers and the partitions'
flops are balanced within 50 ps at both corners::

   [INFO FLW-0881] slow: top registers 571.9 ps, partition flops 523.5 525.9 539.6 542.1 522.3 545.5 525.6 521.6
   [INFO FLW-0881] fast: top registers 371.2 ps, partition flops 353.5 355.8 359.3 361.8 353.6 351.4 339.7 357.1

The partition latencies are the views' own (250 ps at SS and 161 ps at FF
from pin to flops) added to the arrival at each partition pin. The
partitions' flops are thus clocked 26 to 50 ps before the top's registers,
which costs the top-to-partition paths that much setup and gives the
partition-to-top paths the same in hold.

Global route
------------

Global routing of t4 found no overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1383889        325908           23.55%             0 /  0 /  0
   M4             1315363        284160           21.60%             0 /  0 /  0
   M6              894676         99324           11.10%             0 /  0 /  0
   Total          7230879        844562           11.68%             0 /  0 /  0

The router's heat map exists only in a session with a display, so we took
the congestion of the central strip (y 133.9 to 178.7 um) from the route
guides instead: the nets crossing each 0.57 um gcell of a layer, over its
full track count, with supply straps and blockages not deducted. Every 25 um
column of the strip stays below 51% on average on M4, which carries half the
bus, and below 44% on M2. Single gcells reach 118% on M4 and 144% on M2 at
the two bus stages and at the centre, where the guides include pin access.

==============  ============  ===========  ===================
layer           strip mean    strip peak   gcells over 100%
==============  ============  ===========  ===================
M2              35.9%         144%         149
M3              8.1%          139%         79
M4              35.3%         118%         75
M5              4.5%          118%         9
M6              16.4%         101%         1
M7              0.1%          67%          0
==============  ============  ===========  ===================

The strip carries logic along its whole length and its mean use is about a
third of the tracks, so design-review finding R12 holds on this route.

The global router's incremental pass after its own repair ran for more than
15 minutes in t3 without finishing and was stopped. Run t4 skips that repair,
so the repair after the tree is the last one.

Other fixes
-----------

Every block pin crossed the die edge by half its length, because
``place_pin`` takes the pin's centre. The pins are now set in by 0.2 um and
end on the edge. The M8 and M9 straps of each rail were 25 um apart, so a
16 um bump pad could miss its own rail. They now repeat every 12.5 um, as the
specification derives.

Timing by stage
---------------

The flow's own figures after the tree use the clock wire resistance of M5. A
fresh session on the same database with the platform's clock wire resistance
reads far worse, and the global route of t4 lies between the two. The global
route figures use the router's guides, not extracted parasitics.

=============================  =======  ======  ==========  =========  ==========
stage of t4                    mode     corner  setup WNS   setup TNS  hold WNS
=============================  =======  ======  ==========  =========  ==========
tree, flow's repair            func     both    0.0         \-         -9.2
tree, platform clock RC        func     SS      -40.3       -463.8     -104.7
tree, platform clock RC        func     FF      +68.7       0          -175.8
tree, platform clock RC        shift    SS      +626.5      0          -97.8
tree, platform clock RC        shift    FF      +763.9      0          -159.5
global route                   func     SS      -44.5       -511.7     -26.3
global route                   func     FF      +159.2      0          -27.4
global route                   shift    SS      +582.7      0          -13.5
global route                   shift    FF      +707.1      0          -18.3
=============================  =======  ======  ==========  =========  ==========

All slack is in ps. At global route three groups miss:

- Setup at the bus's first stage, down to -44.5 ps at SS
  (``u_rxbus_pipe.west_stage[46]``), from the HB cells that hold repair put in
  front of it.
- Hold from the partitions into the expiry merge, -27.4 ps at FF
  (``u_expiry_merge.g_buffer[4].g_slot[2].word[15]``). The partitions' flops
  run 26 to 50 ps ahead of the top's registers, so their outputs reach the
  top's credit buffers early.
- Hold on the rearm port register in the shift mode (-18.3 ps at FF), and in
  the APB bridge in the functional mode (-15.6 ps at FF on
  ``u_apb_reset_sync.u_stage2``).

Nothing repaired them after the tree, since the global router's repair is
skipped. The next run should delay each partition's clock pin by about
40 ps after the tree, clock the bus's first stage from an early branch, and
repair again at global route with the incremental pass fixed.

Results
-------

=====================================  ===============  ===============
after the tree and its repair           t3               t4
=====================================  ===============  ===============
partition views                        placed, 5 fF     routed
delay buffers in the tree              15               66
mean latency of top registers (SS)     396 ps           572 ps
hold buffers                           3,033            3,091
worst setup slack, flow's repair       0.0 ps           0.0 ps
worst hold slack, flow's repair        +5.0 ps          -9.2 ps
cells, without taps                    \-               20,052
standard-cell area                     \-               2,981 um2
global route overflow                  0                0
=====================================  ===============  ===============

Not checked
-----------

Detailed routing of t4 started at 21:50 and was stopped at 80% of its second
pass with 3,398 violations. Run t5 repeated the flow
of commit 592bca0 from the floorplan on the same views, on 8 threads, and its
detailed routing converged slowly:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9930.
   [INFO DRT-0199]   Number of violations = 1943.
   [INFO DRT-0199]   Number of violations = 1833.
   [INFO DRT-0199]   Number of violations = 921.
   [INFO DRT-0199]   Number of violations = 841.
   [INFO DRT-0199]   Number of violations = 779.
   [INFO DRT-0199]   Number of violations = 618.
   [INFO DRT-0199]   Number of violations = 617.

Each pass took about ten minutes, and with the count flat at 617 the run was
stopped. Global routing of t5 had no overflow (11.8% of the
resources used, 520,375 um of wire). The violations were not read by type
or place yet, so we do not know whether they gather in the central strip or
at the partition pins. The result of the detailed route, fill, the GDS, the
routed picture, the IR check with the bump sources and the sign-off run of the
routed top are not in this record.

Before routing, sign-off passed lock, design, placement, macros, size,
structure and crossings on the global-route database, failed equivalence on
the 64 partition scan inputs behind the lockup latches, and failed the grid
check on 7,542 supply pins of tree and hold buffers, which the post-tree
script now joins to the supplies. Extracted timing, clock slew, port skew and
antennas were not run.
