s26: make signoff of both revisions at e04a5cc
==============================================

s25's build folder was lost with its machine (runs/signoff_s25.rst, "End of
the run"), so the layout of F3's RTL begins again. Commit e04a5cc was cloned
into an empty folder under ``/var/cache``, and ``make signoff`` began there at
06:32 UTC on 2026-12-31, as root with an empty HOME and only PATH, PDK_ROOT,
FLOW_HOME and PYTHON_EXE in the environment, at ``nice 5``. The build folder
was empty.

Against s25's 0c7f626 the commit changes the slew stage
(``flow/common/eco_slew.tcl``: a net that no larger driver repairs is split
by a buffer at the centre of its far loads, and the database is written
before the level is extracted; 81711fd and a58fdce), the warn partition's
buffer for it (``eco/warn.mk``), the shift-hop report
(``scripts/report_shift_hops.py``) and records. The RTL is that of s24 and
s25 (design review F3), and the base partition's chain is the same, so its
layout should repeat s25's, whose figures ``runs/signoff.csv`` holds.

The run's chain holds the warn top's stages, which would otherwise take the
top route lock when the base top's detailed route ends and keep the base
top's routing repair waiting for some three hours: a watch stops each
process of a ``warn-tmr_store-*`` step (SIGSTOP) until the base top's stages
have run, and then lets them go on (SIGCONT). A process stopped while it
waits on the lock is not among the lock's waiters, and a stop is not a
step's end, so the step records are as ``make signoff`` writes them.

Progress
--------

Times are UTC, from the step records.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - base partition: floorplan (with synthesis)
     - 06:32 to 06:39
     - built
   * - base partition: placement to ``6_final``
     - 06:39 to 07:57
     - routed with no marker
   * - base partition: sign-off's extraction, hold ECO (``7_eco``)
     - 07:57 to 08:13
     - built
   * - base partition: sign-off (``make signoff``'s step, no ``--record``)
     - 08:13 to 08:34
     - **SIGNOFF PASS**, all 34 checks, ``record`` among them. Every figure
       is s25's: +10.0 ps of setup at SS, +6.1 ps of hold at FF (+11.1 at
       SS), 23,810 cells at synthesis, 24,827 placed, 3,100.5 um2 of cells,
       52.0%, 162,131 um of wire, 0 router violations and 0 DRC, IR drop
       0.57%, 31.11 mW, port skew 21.0 ps, coverage 100% of lines and
       branches, mutants 86.7%
   * - warn partition: synthesis, floorplan from the base, placement
     - 06:39 to 07:04
     - built
   * - warn partition: tree to ``6_final``
     - from 07:04
     - routed; its finish running at 08:45
   * - base top: partition views, synthesis to global route
     - from 08:13
     - in its global route at 08:45
