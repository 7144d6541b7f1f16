s27: make signoff of both revisions at 6b19a71
==============================================

s26's build folder was lost with its machine (runs/signoff_s26.rst, "End of
the run"), so both revisions are laid out again. Commit 6b19a71 was cloned
into an empty folder under ``/var/cache``, and ``make signoff`` began there
at 22:37 UTC on 2026-12-31, as root with an empty HOME and only PATH,
PDK_ROOT, FLOW_HOME, PYTHON_EXE and TMPDIR in the environment, at ``nice
5``. The build folder was empty. Against e04a5cc, s26's commit, 6b19a71
changes only the README, the run records, ``runs/signoff.csv`` (the warn
partition's figures of s26) and ``signoff/pending`` (s26's goal figures), so
every layout should repeat s26's.

The machine has 15 cores of a 2.0 GHz Xeon and 47 GB. s14's clean-checkout
run of the base (RTL before F2) took 30 minutes from the partition's
placement to its hold ECO and 62 minutes of top detailed route on 12
threads; s26 took 94 minutes and 3 h 15 min for the same steps with F3's
RTL, each beside the warn partition's chain. From a clean checkout the base
top's sign-off is therefore more than one working session away.

Two watches run beside ``make signoff``, as in s26:

- The warn top's steps start as soon as the warn partition's are built and
  would route beside the base top's detailed route (some 30 GB at its
  peak) or take the top route lock ahead of the base top's routing repair.
  A watch stops each process of a ``warn-tmr_store-*`` step (SIGSTOP) until
  the base top's ``tmr_store-final`` step is recorded, and then only the
  warn top's locked detailed route until the base top's routing repair is
  recorded. A stop is not a step's end, so the step records are as ``make
  signoff`` writes them.
- While the base top's detailed route runs, a second watch ends the
  largest other OpenROAD process if the machine's available memory falls
  under 4 GB, so that the kernel does not end the route.

Progress
--------

Times are UTC, from the step records.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - base partition: floorplan (with synthesis)
     - 22:37 to 22:42
     - built
   * - base partition: placement to ``6_final``
     - 22:42 to 23:49
     - routed with no marker
   * - base partition: sign-off's extraction, hold ECO (``7_eco``)
     - 23:49 to 00:04
     - built; the ECO's survey reads +10.0 ps of setup and +11.1 ps of
       hold at SS, +5.8 ps of hold at FF, as in s26
   * - base partition: sign-off (``make signoff``'s step, no ``--record``)
     - 00:04 to 00:22
     - **SIGNOFF PASS**: 28 checks passed, ``record`` among them;
       ``lock``, ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and
       ``faults`` not applicable (``lock`` finds no locked files beside this
       checkout). Every figure is s26's: +10.0 ps of setup at SS, +6.1 ps
       of hold at FF (+11.1 at SS), 23,810 cells at synthesis, 24,827
       placed, 3,100.5 um2 of cells, 52.0%, 162,131 um of wire, 0 router
       violations and 0 DRC, IR drop 0.572%, 31.11 mW, port skew 21.0 ps,
       100% of lines and branches, mutants 86.7%
   * - base top: partition views, synthesis to global route
     - 00:04 to 00:44
     - built; the fast view's session read the FF libraries alone (and the
       typical memory view, the partition's only one); global route with
       no overflow, the flow's worst slack 0.0 ps of setup and +7.5 ps of
       hold, as in s26
   * - warn partition: synthesis, floorplan from the base, placement
     - 22:42 to 22:57
     - built
   * - warn partition: tree to ``6_final``
     - 22:57 to 00:44
     - routed with no marker
   * - warn partition: extraction, hold ECO, SLVT swaps in four rounds
     - 00:44 to 01:34
     - built
   * - warn partition: slew repair (``7_slew``)
     - 01:34 to 02:00
     - built
   * - warn partition: useful skew (``7_skew``) and GDS
     - 02:00 to 02:28
     - built
   * - warn partition: sign-off (``make signoff``'s step, no ``--record``)
     - 02:28 to 03:05
     - SIGNOFF OPEN on ``goals`` alone: 28 checks passed, ``record``
       among them, with s26's figures, which ``runs/signoff.csv`` now holds;
       ``lock``, ``antenna``, ``rebuilt``, ``levels`` and ``faults`` not
       applicable. Every figure is s26's: +2.5 ps of setup at SS, +6.8 ps
       of hold at FF (+15.0 at SS), 315.9 ps of slew at worst at SS (limit
       320), 0 router violations and 0 DRC, IR drop 0.502% on VDD and
       0.573% on VSS, 31.82 mW, 26,386 cells at synthesis (3,296 added),
       28,496 placed, 3,805.6 um2 of cells, 57.3%, 256,460 um of wire,
       100% of lines and branches, 100% of the mutants. ``goals`` fails on
       3,296 cells added against 2,200 and 57.30% against 55%, both in
       ``signoff/pending``
   * - base top: detailed route
     - from 00:44
     - 4,583 violations after the first pass (28 min), 921 after the
       second, then 717, 80, 35, 34, 32, 32 (s26: 6,580, 1,123, 878, 92,
       35, 34, 32, 32, on the same global route figures); the stubborn-tile
       pass, the ninth, at 16 violations and 30 GB at 50% at 03:18
   * - base top: detailed route ends, finish (``6_final``)
     - to 04:05
     - the stubborn-tile pass ended with no violation (3 h 13 min of
       detailed route in all, 30.4 GB at its peak)
   * - base top: sign-off's extraction of ``6_final``, hold-cell trim
     - 04:05 to 04:08
     - ``7_trim``: no setup endpoint under the trim's 5 ps margin at SS,
       so no hold cell was taken
   * - warn top: partition views
     - 02:28 to 04:08
     - held by the watch until 04:05, then written

At 04:10, when this record was written, the base top's routing repair
(``7_route``) was in its first pass and the warn top in its synthesis. The
base top's later ECO stages, its sign-off and the warn top follow; a working
session ends at about 06:35.
