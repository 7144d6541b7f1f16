Runs
====

One row per run that decided something. Slack is the worst at the SS corner
in the functional mode, in ps. Figures that rest on the typical-only memory
view are estimates. Area is standard-cell area without taps, in um2.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - commit
   * - p1
     - tmr_partition
     - synthesis, 23,106 cells
     -
     -
     -
     -
     -
     - 2,698
     - 9f95693
   * - p2
     - tmr_partition
     - detailed placement, 52.6% utilization
     - +5.2
     - 0
     - not run
     - not run
     - not run
     - 2,826
     - a94be1f
   * - t1
     - tmr_store
     - placement, stock adder map
     - -433
     -
     - not run
     - not run
     - not run
     -
     - before a94be1f
   * - t2
     - tmr_store
     - detailed placement, 11,861 cells synthesized
     - +58.5
     - 0
     - not run
     - not run
     - not run
     - 2,114
     - a94be1f
   * - p3
     - tmr_partition
     - global route at 53.7% utilization, detailed route stopped (DRT-0255)
     - -0.4
     - -0.4
     - +12.4 (+5.0 at FF)
     - 0
     - not run
     - 2,962
     - intermediate flow, before 1db2ea9
   * - p4
     - tmr_partition
     - GDS and sign-off (FAIL), 51.0% utilization
     - +6.9
     - 0
     - -6.9 (-4.9 at FF)
     - 0
     - 0
     - 2,973
     - intermediate flow, before 1db2ea9
   * - p5
     - tmr_partition
     - GDS and sign-off (FAIL, one hold path), 51.2% utilization
     - +14.8
     - 0
     - +3.0 (-4.4 at FF)
     - 0
     - 0
     - 3,000
     - 1db2ea9
   * - t3
     - tmr_store
     - global route, partition views from placement; stopped in the router's repair
     - 0.0 (flow)
     -
     - +5.0 (flow)
     - 0
     - not run
     -
     - intermediate flow, before 592bca0
   * - t4
     - tmr_store
     - global route, partition views from routing; detailed route not finished
     - -44.5
     - -511.7
     - -27.4
     - 0
     - 9,224 after the first pass
     - 2,981
     - 592bca0
   * - p6
     - tmr_partition
     - hold ECO on p5, GDS, sign-off PASS, 51.3% utilization
     - +14.8
     - 0
     - +18.7 (+6.8 at FF)
     - 0
     - 0
     - 3,000
     - 91e98b7
   * - t5
     - tmr_store
     - t4 repeated from the floorplan; detailed route not finished
     - not read
     - not read
     - not read
     - 0
     - 617 after eight passes, stopped
     - not read
     - 592bca0
   * - t6
     - tmr_store
     - routed to GDS (6_final); complete sign-off of 7_via (vias respaced) FAIL on ir, slack, clocks, electrical (see top_route.rst)
     - -34.9
     - -782.6
     - -3.5 at FF
     - 0
     - 0 (router); sign-off drc passes on 7_via
     - 2,886
     - e0c0670, 7_via at 4a0b509
   * - p7
     - tmr_partition
     - p6's database signed off again with the bench of 37362d3, PASS
     - +14.8
     - 0
     - +18.7 (+6.8 at FF)
     - 0
     - 0
     - 3,000
     - 37362d3
   * - t7
     - tmr_store
     - routed to GDS with the grid in bump columns, scan_en buffered, an edge-channel clock branch; complete sign-off of 7_via FAIL on slack (hold), clocks, electrical, ir passes (see top_t7.rst)
     - 0.0
     - 0
     - -15.2 at FF
     - 0
     - 0 (router); sign-off drc passes on 7_via
     - 2,941
     - bfa47c2
   * - t8
     - tmr_store
     - routed to GDS with channel runs closed to M3 and M5, a 20% slew margin, far clock sinks rebuffered; complete sign-off of 7_via FAIL on slack (setup -17.2, hold on the 576 bus inputs), electrical (26 pins); clocks pass (see top_t8.rst)
     - -17.2
     - -37.0
     - -33.0 at FF
     - 0
     - 0 (router); sign-off drc passes on 7_via
     - 2,979
     - 783e32a
   * - t9
     - tmr_store
     - routed to GDS with the channel regions over the partitions' edge tracks and the first bus stage 29 ps earlier; complete sign-off of 7_via FAIL on slack (setup -35.3, hold -3.3 at FF on 2 endpoints), clocks (port skew, 13 registers), electrical (34 pins) (see top_t9.rst)
     - -35.3
     - -106.1
     - -3.3 at FF
     - 0
     - 0 (router); sign-off drc passes on 7_via
     - 2,977
     - b22561e
   * - t10
     - tmr_store
     - routed to GDS with the channel nets' buffers made BUFx12f before global routing and 30 ps more hold at the lockup latches; complete sign-off of 7_via FAIL on slack (setup -6.1 at SS), electrical (5 pins); hold and clocks pass (see top_t10.rst)
     - -6.1
     - -38.1
     - +3.7 at FF
     - 0
     - 0 (router); sign-off drc passes on 7_via
     - 2,998
     - 0ba0347
   * - t11
     - tmr_store
     - routed to GDS with M7 open over the partitions for global routing, then the hold-cell trim, the routing repair and the Vt swaps on the routed database; complete sign-off of 7_via OPEN on the 'tool:' rows (equiv, rtl) only: slack, clocks, electrical, routing, drc pass (see top_t11.rst)
     - 0.0
     - 0
     - +1.9 at FF
     - 0
     - 0 (router); sign-off drc passes on 7_via
     - 3,001
     - cebcc13
   * - t11, clean
     - both levels
     - ``make signoff`` from a clean checkout of 46d24fc: the same databases as t11 from the top's routed database on; partition SIGNOFF PASS, top SIGNOFF OPEN on the 'tool:' rows with t11's figures; own checks and hand-off as t11 (see top_t11.rst)
     - 0.0
     - 0
     - +1.9 at FF
     - 0
     - 0 (router); sign-off drc passes on 7_via
     - 3,001
     - 46d24fc
   * - pw3
     - tmr_partition (warn)
     - routed to GDS on the frozen base floorplan with the RTL patch's third form (+10,555 cells at synthesis); sign-off of 6_final without drc FAIL on slack and both goals (59.7%), frozen, placement, routing and grid pass (see partition_warn.rst)
     - -30.9
     - -194.6
     - +8.0 at FF
     - 0
     - 0 (router)
     - 4,126
     - 73021ab
   * - pw4
     - tmr_partition (warn)
     - global route with the patch's second form of the lane (+1,951 cells, 54.3% placed); setup missed on the compare path and in the extraction tournament (see partition_warn.rst)
     - -55.0
     - -508
     - not run
     - 0
     - not run
     -
     - 73021ab
   * - t12
     - tmr_store
     - rebuilt from synthesis with the RTL's new scan order and the query-driven stages after routing, to 7_vt; complete sign-off FAIL on slack (setup -17.2 at SS on one scan input), clocks (port skew 59.6 ps) and levels and record (a race with the partition's run; levels passes alone); equiv and rtl pass (see top_t12.rst)
     - -17.2
     - -17.2
     - +0.7 at FF
     - 0
     - 0 (router); sign-off drc passes on 7_vt
     - 2,975
     - ec0bd25
   * - pw5
     - tmr_partition (warn)
     - fourth form of the compare path (window end added per class ahead of the input register), routed, 7_eco unchanged from 6_final; complete sign-off FAIL on slack, electrical (slew, 37 pins), ir (0.80%), goals (cells, utilization) and record; frozen passes (see partition_warn.rst)
     - -7.9
     - -25.9
     - +6.7 at FF
     - 0
     - 0 (router); sign-off drc passes
     - 3,778
     - 5a228ce
   * - t13
     - tmr_store
     - placed again with the stitch and tree changes, routed, then trim, routing repair, port-skew swaps, slew repair and Vt stage to 7_vt; complete sign-off PASS, 30 checks; own checks pass (see top_t13.rst)
     - +10.5
     - 0
     - +2.4 at FF
     - 0
     - 0 (router); sign-off drc passes on 7_vt
     - 2,976
     - 7c1ce53
   * - pw5, 7_vt
     - tmr_partition (warn)
     - the SLVT stage on pw5's 7_eco (28 swaps); sign-off of timing, electrical and ir only: setup and slew pass, ir fails at the register tree's root (0.80%) (see partition_warn.rst)
     - +1.4
     - 0
     - +6.7 at FF
     - 0
     - not run
     - not read
     - 8705b0a
   * - pw6
     - tmr_partition (warn)
     - pw5's placement, the tree's root five rows lower, routed again; hold ECO (none), SLVT swaps in four rounds, slew repair (one flop made SDFHx2), useful skew at group_best[34] (-20.5 to +9.0 ps) to 7_skew; complete sign-off OPEN on the two goals (cells, utilization); frozen, drc, lvs, slack, ir (0.56%) and electrical pass (see partition_warn.rst)
     - +3.4
     - 0
     - +6.7 at FF
     - 0
     - 0 (router); sign-off drc passes
     - 3,793
     - b5ba442
   * - pw7
     - tmr_partition (warn)
     - make warn-partition from a clean clone, 105 minutes: every netlist from 6_final to 7_skew equal to pw6's byte for byte, its GDS equal record for record apart from dates (see partition_warn.rst)
     - +3.4 (pw6's)
     - 0
     - +6.7 at FF (pw6's)
     - 0
     - as pw6
     - 3,793
     - a33a4e7
   * - tw0
     - tmr_store (warn)
     - synthesis (12,955 cells, +1,034), floorplan as the base's (frozen-floorplan check passes), placement and global route on pw5's views (see top_warn.rst)
     - -45.0 (flow, global route)
     - -180.8
     - -24.4 (flow)
     - 0
     - not run
     - not read
     - 27a9293
   * - tw1
     - tmr_store (warn)
     - tw0's synthesis placed and routed globally again on pw6's views (see top_warn.rst)
     - -39.0 (flow, global route)
     - -308.7
     - -13.8 (flow)
     - 0
     - not run
     - not read
     - e95c2b0
   * - tw3
     - tmr_store (warn)
     - placed and routed on pw6's views of 7_skew (64-minute detailed route, 3 violations left); the routing repair stopped twice on DRT-1231, then stood at 2 markers (M3 spacing to VSS) after 40 passes and wrote no database (see top_warn.rst)
     - -31.1 (flow, global route)
     - -415.7
     - -6.7 (flow)
     - 0
     - 2 markers after the repair
     - not read
     - a33a4e7, b6df656
   * - tw4
     - tmr_store (warn)
     - tw3's 7_trim: routing repair in two passes (two flops moved off a VSS via stack in the second), post-route stages to 7_vt and GDS; sign-off FAIL on slack (setup -44.0 ps, lockup latches into u_part4's scan inputs; hold -0.4 ps) and the cell goal; port skew 41.7 ps, drc, lvs, ir (1.58%) pass (see top_warn.rst)
     - -44.0 (sign-off)
     - -109.8
     - -0.4 at FF (sign-off)
     - 0
     - 0 (router); sign-off drc passes
     - 3,188
     - 58f8242, 48edc58
   * - tw5
     - tmr_store (warn)
     - make warn-store with the tree on the port registers' median (80 delay buffers), routing repair in two passes (DRT-1231 twice in the first, one flop moved in the second), post-route stages to 7_vt and GDS; sign-off of timing only: setup passes, hold -6.3 ps at FF at one scan input (see top_warn.rst)
     - 0.0 (sign-off, lockup latches; +3.8 next)
     - 0
     - -6.3 at FF (sign-off)
     - 0
     - 0 (router); sign-off drc not run
     - not read
     - 6d3aca8
   * - tw6
     - tmr_store (warn)
     - tw5's 7_vt through the new hold-buffer stage to 7_hold (10 BUFx2 at 8 endpoints, 18 nets routed clean), GDS, sign-off FAIL on port skew (58.8 ps at SS against 47.06) and levels (no warn partition run in its folder), open on the cell goal; frozen, drc, lvs, slack pass (see top_warn.rst)
     - 0.0 (sign-off, lockup latches; +3.8 next)
     - 0
     - +3.0 at FF (sign-off)
     - 0
     - 0 (router)
     - 3,163
     - d90c02c
   * - t14
     - tmr_store (base)
     - trial of the hold-buffer stage on t13's netlist of 7_vt: one BUFx2, two nets routed clean; sign-off of timing only (see top_warn.rst, tw6)
     - +10.5 (sign-off)
     - 0
     - +4.8 at FF (sign-off)
     - 0
     - 0 (router); sign-off drc not run
     - not read
     - 68e6074
   * - s14
     - tmr_partition and tmr_store (base)
     - make signoff from a clean checkout: both levels rebuilt to GDS (p7's and t13's databases again), sign-off PASS at both (29 and 30 checks), own checks pass, hand-off views build and check (see signoff_s14.rst)
     - +14.8 / +10.5
     - 0
     - +6.8 / +2.4 at FF
     - 0
     - 0 (router); sign-off drc passes at both
     - 3,000 / 2,976
     - d0a9251
   * - s17
     - both levels of both revisions
     - make signoff of both revisions from a clean checkout, resumed once: base partition and top PASS (29 and 30 checks, the same figures as s14), base own checks and hand-off pass; warn partition OPEN (goals), and FAIL under --release on those goals; warn top's detailed route ended by the out-of-memory killer, later steps not run (see signoff_s17.rst)
     - +14.8 / +10.5 (base); +3.4 (warn partition)
     - 0
     - +6.8 / +2.4 at FF (base); +6.7 (warn partition)
     - 0
     - 0 (router); sign-off drc passes at the three levels judged
     - 3,000 / 2,976 (base)
     - 74df771
   * - s18
     - both levels of both revisions
     - make signoff of both revisions from a clean checkout with the hold-buffer stage; not resumed after a stop of the machine's session, since later commits changed the warn top's flow (see signoff_s18.rst)
     - not reached
     -
     -
     -
     -
     -
     - 96e055e
   * - s19
     - both levels of both revisions
     - make signoff from a clean checkout; stopped at 21:36 UTC on 2026-12-28 during the partitions' routes, since tw7's top route beside it had been killed for memory and the tops' routing steps were to take a lock (see signoff_s19.rst)
     - not reached
     -
     -
     -
     -
     -
     - 9eed2ae
   * - tw7
     - tmr_store (warn)
     - from synthesis with the port branch at the tree (port_branch_0, 8 leaves, 83 late port registers), through routing (0 violations) and the post-route stages to 7_hold and GDS; sign-off groups clocks, slack, size, placement, routing pass, levels open on the warn partition's run; port skew 38.6 ps at SS against 47.06; own flat timing passes in both modes (see top_warn.rst, tw7)
     - 0.0 (sign-off, lockup latches)
     - 0
     - +3.6 at FF (sign-off)
     - 0
     - 0 (router); sign-off drc not run
     - 3,153
     - 1550e53 (tree), c5c842d (post-route)
   * - s20
     - both levels of both revisions
     - make signoff of both revisions from a clean checkout with the tops' route lock and tw7's flow; stopped after 49 minutes, since tw7's complete sign-off found the hold-buffer stage's slew fault that this run's warn top would repeat (see signoff_s20.rst)
     - not reached
     - 
     - 
     - 
     - 
     - 
     - b849ea1
   * - s21
     - both levels of both revisions
     - make signoff of both revisions from a clean checkout, with the top's hold buffers at the partition pin; both partitions signed off as p7 (PASS) and pw6 (OPEN on goals), both tops routed to the hold cell trim; lost with the machine before the tops' sign-off (see signoff_s21.rst)
     - not reached
     - 
     - 
     - 
     - 
     - 
     - 48b814b
   * - s22
     - both levels of both revisions
     - make signoff of both revisions from a clean checkout, with the warn bench's lane checks; both partitions through their ECO stages, base top in its first detailed route, then lost with the machine (see signoff_s22.rst)
     - not reached
     - 
     - 
     - 
     - 
     - 
     - dfcd857
   * - s23
     - both levels of both revisions
     - make signoff of both revisions from a clean checkout with F2's merge; base partition SIGNOFF PASS (setup +12.7 ps at SS, hold +5.8 ps at FF), warn partition stopped in its useful-skew stage on two unrouted nets, base top routed (2 h 46 min of detailed route) and in its routing repair when the machine stopped; superseded by F3 (see signoff_s23.rst)
     - +12.7 (partition)
     - 
     - +5.8 (partition)
     - 0 (base top)
     - 
     - 3,159 (partition)
     - cb42e78
   * - s24
     - both levels of both revisions
     - make signoff of both revisions from a clean checkout with F3's merge, from 15:09 on 2026-12-30; both partitions routed without markers, base partition's hold ECO failed on 114 spacing markers on clock-gate trees with their non-default rules in place; stopped for s25 (see signoff_s24.rst)
     - base partition +10.0, flow estimate
     - 
     - 
     - 
     - 
     - 
     - f102ff1
   * - s25
     - both levels of both revisions
     - make signoff of both revisions from a clean checkout with F3's merge and the hold ECO's route without the tree's non-default rules, from 18:45 on 2026-12-30 (see signoff_s25.rst): base partition SIGNOFF PASS of 7_eco (with --record); base top in its first detailed route from 22:17; warn partition stopped at 7_slew (49 pins over the slew limit), and the mended stage (81711fd) gave a database on which 7_skew's route failed
     - +10.0 ps at SS (base partition)
     - 0
     - +6.1 ps at FF (base partition)
     - 0
     - 0
     - 3,100.5 um2 of cells (base partition)
     - 0c7f626
   * - s26
     - both levels of both revisions
     - make signoff of both revisions from a clean checkout of e04a5cc, from 06:32 on 2026-12-31 (see signoff_s26.rst): base partition SIGNOFF PASS of 7_eco, figure for figure as s25; warn partition SIGNOFF OPEN on its two goals alone (sign-off of 7_skew with --record); base top routed with no violation (3 h 15 min of detailed route) and through its port-skew stage when the session ended; build folder lost with the machine
     - +10.0 ps at SS (base partition); +2.5 ps at SS (warn partition)
     - 0
     - +6.1 ps at FF (base partition); +6.8 ps at FF (warn partition)
     - 0
     - 0
     - 3,100.5 um2 of cells (base partition); 3,805.6 um2 (warn partition)
     - e04a5cc
   * - s27
     - both levels of both revisions
     - make signoff of both revisions from a clean checkout of 6b19a71 (the RTL and flow of e04a5cc), from 22:37 on 2026-12-31 (see signoff_s27.rst): base partition SIGNOFF PASS and warn partition SIGNOFF OPEN on its two goals alone, both figure for figure as s26; base top routed with no violation (3 h 13 min of detailed route) and in its routing repair at 04:10
     - +10.0 ps at SS (base partition); +2.5 ps at SS (warn partition)
     - 0
     - +6.1 ps at FF (base partition); +6.8 ps at FF (warn partition)
     - 
     - 
     - 
     - 6b19a71
