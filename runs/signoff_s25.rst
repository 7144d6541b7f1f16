s25: make signoff of both revisions with F3's merge and the mended hold ECO
===========================================================================

Commit 0c7f626 was cloned into an empty folder under ``/var/cache``, where later
working sessions find the checkout, its file dates and its build folder as
they were, and ``make signoff`` began there at 18:45 UTC on 2026-12-30, as root
with an empty HOME and only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE in the
environment, at ``nice 5``. The build folder was empty.

Against s24's b8beb79 the commit changes the hold ECO (``flow/common/eco_hold.tcl``:
the clock tree's non-default rules off for its detailed route, which s24's base
partition failed on) and the bench (``spread`` and ``held_runs``, the gap
classified by four words, the figures in ``runs/signoff.csv``). The RTL is that
of s24 (design review F3). The partitions' layout figures in
``runs/signoff.csv`` are still those of s23, so the partitions' ``record``
check will fail on them until they are recorded from this run.

The mended hold ECO was also run by hand on s24's base partition
``6_final`` (``make eco-partition`` in s24's checkout brought to 0c7f626),
beside this run, from 18:46: it placed the same hold buffer
(``eco_hold_buffer_6144`` ahead of ``u_merge.g_port[0].bank_armed_mask[3]``'s
scan input), its route read 0 markers after the first pass, and it wrote
``7_eco`` with its GDS by 18:58, where s24's stage had stood at 114 markers
for 74 minutes. That database was not signed off.

Progress
--------

Times are UTC, from the step records.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - base partition: floorplan (with synthesis)
     - 18:45 to 18:50
     - built
   * - base partition: placement to ``6_final``
     - from 18:50
     - in its detailed route at 19:39
   * - warn partition: synthesis, floorplan from the base, placement
     - 18:50 to 19:06
     - built
   * - warn partition: tree to ``6_final``
     - from 19:06
     - in its detailed route at 19:39

The working session ended at about 19:45 with both partitions in their first
detailed route, which a session's end stops. ``make signoff`` was started again
in the same checkout at 0c7f626 at 20:43 and went on from the recorded steps:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - base partition: placement to ``6_final`` (first detailed route again)
     - 20:43 to 21:29
     - routed with no marker
   * - base partition: sign-off's extraction, hold ECO (``7_eco``)
     - 21:29 to 21:43
     - built; the ECO's route left no marker
   * - base partition: sign-off (``make signoff``'s step)
     - 21:43 to 22:01
     - SIGNOFF FAIL on ``record`` alone: 23,810 cells at synthesis against
       s23's 24,455 in ``runs/signoff.csv`` (2% allowed); 27 checks passed
   * - base partition: sign-off with ``--record``, by hand in a second
       checkout of 0c7f626 whose ``build`` is this run's
       (``signoff run signoff/tmr_partition.toml -D rev=base -j 4 --record``)
     - 22:22 to 22:55
     - **SIGNOFF PASS**, 27 checks (``record`` writes): setup +10.0 ps at SS,
       hold +6.1 ps at FF (+11.1 at SS), 23,810 cells at synthesis, 24,827
       placed, 3,100.5 um2 of cells, 52.0%, 162,131 um of wire, 0 router
       violations and 0 DRC, IR drop 0.57%, 31.11 mW, port skew 21.0 ps,
       bench 15 figures as recorded (``spread`` 0 low cycles), coverage
       100% lines and branches, mutants 86.7%. Its figures are in
       ``runs/signoff.csv`` since 522385c. Layout:
       ``runs/img/tmr_partition_s25_routed_small.png``
   * - base top: synthesis to placement, tree, global route
     - 21:46 to 22:17
     - built; global route with no overflow, the flow's worst slack 0.0 ps
       of setup and +7.5 ps of hold there
   * - base top: detailed route
     - 22:17 to 00:52
     - killed by the kernel's out-of-memory killer at 00:52 (31.1 GB peak,
       2 h 35 min in, in a late pass with 16 violations), while the warn
       partition's stages and the probes below ran beside it on the same
       machine; not recorded, as ``scripts/signoff_step.sh`` intends
   * - base top: detailed route again (``make signoff`` in the same
       checkout, from ``5_1_grt``)
     - from 01:20
     - running when this record was written, with nothing else beside it
   * - warn partition: first detailed route again, finish
     - 20:43 to 22:00
     - routed with no marker
   * - warn partition: extraction, hold ECO, SLVT swaps in four rounds
     - 22:00 to 22:54
     - built
   * - warn partition: slew repair (``7_slew``)
     - 22:54 to 22:55
     - failed: 49 pins over the 320 ps limit at SS in six nets of placement
       buffers (7 to 24 loads over up to 67 x 98 um; the flow's own final
       report had them too, 384.2 ps at worst, as s24's layout of the same
       RTL, where s23's of F2's RTL had 341.4 ps). ``place9379``'s net read
       362.2 ps at ``_25124_/A1`` and still 322.1 ps with a BUFx24, and the
       stage stopped there. The warn levels' chain ends with it in this
       run

The slew stage was mended in 81711fd: a net that no larger driver repairs
is split by a buffer (BUFx4f SLVT in the warn partition) at the centre of its
far loads, inside an incremental global route. Run by hand on this run's
``7_vt`` (4 threads, in a folder of its own, 23:23 to 23:54), it resized four
drivers, split ``net9378`` (10 of 24 loads) and ``net9785`` (12 of 17), routed
with no marker and left no pin over its limit in the flow's extraction. That
``7_slew`` was copied into this run's build folder and the useful-skew stage
(``make warn-partition-skew`` at 522385c) run on it twice, at 23:55 and 00:15:
both times its detailed route's first pass rose from 0 to 1,339,593
violations between 20% and 100% of its workers, with 13 GB of memory against
5.7 GB at 10%, and the router then crashed (exit 139, "checkConnectivity
break" on 1,465 nets). The skew stage routed cleanly on s23's ``7_slew``, which
the stage before the mend wrote without a global route. A plain
``detailed_route`` on the mended stage's ``7_slew``, with no edit (6 threads,
00:45), rose the same way (524,237 violations at 30% of its first pass),
while the same command on this run's ``7_vt`` stood at 38 at 30% and 92 at
80%. The mended stage's database is therefore what the router cannot take up
again, though its own route ended with no marker and every net has its
wires. The hold ECO, which also routes after an incremental global route and
whose ``7_eco`` the router took up again in this run, writes its database
before it extracts the level; the mended slew stage extracted first, and the
router's errors were on zero-length wire segments. a58fdce makes the slew
stage write first. Run by hand on this run's ``7_vt`` at a58fdce (4 threads,
01:42 to 02:13, beside the base top's route while that stood near 12 GB, with
a watch that would have stopped it under 7 GB of free memory), it resized the
same four drivers, split the same two nets, routed with no marker, and found
no pin over its limit in the SPEF it wrote. A plain detailed route of that
``7_slew`` then stood at 38 violations at 30% of its first pass, as ``7_vt``'s
did (stopped there). That ``7_slew`` replaces the broken one in this run's
build folder; the skew stage has not been run on it. The warn
partition is therefore not signed off, and the warn top was not started.

Going on
--------

- Base top: ``make signoff`` in s25's checkout (0c7f626) goes on from its
  recorded steps; the partition's sign-off that the top's ``levels`` check
  reads is the passing run above, in the build folder's
  ``signoff/tmr_partition-base``. The top's sign-off of ``7_hold`` then runs
  by hand in the second checkout, with ``--record`` and its own ``--out``
  for any partial run, and ``make report-shift-hops`` reads its
  per-endpoint slacks.
- Warn partition: the skew stage and the GDS on the ``7_slew`` of a58fdce
  (in the build folder), then its sign-off
  (``make warn-partition-signoff WARN_SIGNOFF_FLAGS=--record``) and the
  warn top, never beside another top's detailed route or a router probe.

End of the run
--------------

The base top's second detailed route and its finish (step
``base-tmr_store-final``) ended at 04:10 UTC on 2026-12-31 with status 0: no
violation after the router's last pass, and +14.55 ps of worst setup slack in
the flow's own final report. The sign-off's extraction for the hold-cell trim
(``base-tmr_store-trim-parasitics``) began at 04:10, and the working session
ended soon after. The machine was replaced before the next session: s25's
checkout and build folder, with the routed base top and the warn partition's
``7_slew``, were lost with it, and none of the top's ECO stages or
sign-offs was run. Run s26 starts again from a clean checkout
(runs/signoff_s26.rst).
