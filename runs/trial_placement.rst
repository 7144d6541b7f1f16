Trial netlist and placement of both levels
==========================================

Runs p1, p2, t1 and t2, at commits 9f95693 and a94be1f, with the base
revision. Clocks are ideal, and the scan flops, clock gates, 5% OCV, 10% on
the memory view and 28 ps of setup uncertainty are in. Slack through the
memories rests on the kit's typical-only view, so it is an estimate.

Sizing
------

The first synthesis of the partition at ``COMPARES`` = 64 gave 23,106 cells
(2,141 flops, 24 clock gates, 16 memories), against 27,500 planned. Yosys's
generic count was 17,607 at 64 compares and 11,707 at 32, so 32 would land
near 15,000 mapped cells and 64 is the nearer of the two. ``COMPARES`` stays
at 64, which also keeps the sweep at 64 cycles. The top alone came to 11,861
cells after synthesis and 16,048 placed, against 17,000 planned.

The write bank of each macro holds 29 flops rather than the 135 of a full
address, data and mask word, because a write carries at most one rearm and one
clear. That is the main reason the partition came in under plan.

Partition
---------

The outline is 103.95 x 122.58 um. The width comes from the synthesized area
at 51%, and the height is four memories (112 um) and a 10 um strip under the
pins. Placement reached 52.6% utilization (cells, taps and macros over the
core). The ten worst paths all sit in extraction, between the compare
registers and the group winners, and between the group winners and the
candidate::

   slack depth  startpoint -> endpoint
     5.2    21  u_compare.lane_late[263]$_DFF_P_/QN -> u_extract.group_best[61]$_DFF_P_/D
     5.2    18  u_extract.group_best[15]$_DFF_P_/QN -> u_extract.candidate_macro[1]$_DFF_P_/D
     6.0    21  u_compare.lane_late[263]$_DFF_P_/QN -> u_extract.group_best[67]$_DFF_P_/D

The read path from the memory output through the class select and the 11-bit
subtract comes next at +21.5 ps. Its memory clock-to-output is 239.8 ps with
the derate, and the subtract maps to a ripple of MAJx2 cells. The early read
clock planned for the tree is not in these figures, since the clocks are
ideal.

Top
---

The first placement on the partition's abstract used the stock adder map and
missed by 433 ps on the 32-bit ``DROPPED`` counter and the class-time
counters, whose carries rippled through FAx1 cells. With an empty
``ADDER_MAP_FILE`` the same paths met, and the worst is now the ``DROPPED``
counter at +58.5 ps. The through bus between its stages arrives at 506 ps with
four repeaters, 384 ps of slack.

==========  =========  =========
level       WNS (ps)   target
==========  =========  =========
partition   +5.2       -47
top         +58.5      -47
==========  =========  =========

Not checked
-----------

Hold, the clock trees, routing, congestion and the fast corner were not run.
The top was timed with partition views written from the partition's floorplan
database, so the top's slack leaves out paths inside the partitions.
