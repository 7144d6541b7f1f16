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
     - 07:04 to 08:52
     - routed with no marker
   * - warn partition: extraction, hold ECO, SLVT swaps in four rounds
     - 08:52 to 09:42
     - built
   * - warn partition: slew repair (``7_slew``)
     - 09:42 to 10:10
     - built: four drivers resized and two nets split (``place9379`` and
       ``place9786``), as in the by-hand run on s25's ``7_vt``
   * - warn partition: useful skew (``7_skew``) and GDS
     - 10:10 to 10:39
     - built; its detailed route stood at 2 violations in its first pass
       where s25's two tries on the earlier ``7_slew`` rose to 1.3 million,
       and ended with none
   * - warn partition: sign-off (``make signoff``'s step, no ``--record``)
     - 10:39 to 11:18
     - SIGNOFF FAIL on ``record`` alone, with ``goals`` open as before (see
       below); 27 checks passed
   * - base top: partition views, synthesis to global route
     - 08:13 to 08:55
     - built; global route with no overflow, the flow's worst slack 0.0 ps
       of setup and +7.5 ps of hold there, as in s25
   * - base top: detailed route
     - from 08:55
     - 6,580 violations after the first pass (25 min), 1,123 after the
       second (37 min), then 878, 92, 35, 34, 32, 32; the last pass (the
       stubborn tiles) at 16 violations and 30 GB at 11:30

The warn partition's sign-off of ``7_skew`` passes every check on the layout:
+2.5 ps of setup at SS, +6.8 ps of hold at FF (+15.0 at SS), 0 router
violations and 0 DRC, IR drop 0.573%, 31.82 mW, 100% of lines and branches,
100% of the mutants. ``record`` failed because F3's RTL is not the one
whose figures ``runs/signoff.csv`` holds for this level (pw6, before F2):
16,856 timed endpoints against 16,521, 3,296 cells added at synthesis
against 3,131, and the bench's ``bench_warning_share`` (0.374), which the
file does not list. The goals stay open on 3,296 cells added against the
sheet's 2,200 and 57.3% against 55%, both in ``signoff/pending``.

The warn partition's sign-off ran again by hand with ``--record``, in a second
checkout whose build folder is this run's (``make warn-partition-signoff
WARN_SIGNOFF_FLAGS=--record WARN_ROUTE_CORES=4``, 11:33 to 12:26)::

   SIGNOFF OPEN tmr_partition-warn (not signed off): 27 passed; open: goals;
   not applicable: lock, antenna, rebuilt, levels, faults, record

Its 33 figures are in ``runs/signoff.csv``. The warn partition is therefore
not signed off: its two goals stay open in ``signoff/pending``, with s26's
figures.

Base top after its detailed route
---------------------------------

The detailed route's last pass ended with no violation. The finish, the
trim's extraction and the hold-cell trim ran by 12:18, and the routing
repair (``7_route``) was in its first pass at 13:35, when this record was
written. The top's later ECO stages, its sign-off of ``7_hold`` (which a
watch in the run replaces with the same command with ``--record``, in the
second checkout) and the shift-hop report had not run. The warn top's
stages are held by the run's watch and had not started. A working session
ends about an hour later, so the base top is not signed off in this
session; if the build folder is found again, ``make signoff`` goes on
from its recorded steps.

End of the run
--------------

The routing repair (``7_route``, 12:18 to 13:46) ended with status 0, and the
extraction of ``7_route`` and the port-skew stage (``7_skew``) were recorded
by 13:49, when the slew stage began. The working session ended with the slew
stage running; the slew, Vt and hold-buffer stages, the GDS, the top's
sign-off and the shift-hop report had not run. The machine was then
replaced, and the build folder was lost with it, so s27 lays both revisions
out again (runs/signoff_s27.rst). s26's figures of the two partitions stand
in ``runs/signoff.csv``; nothing of its base top was signed off.
