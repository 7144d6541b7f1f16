s17: make signoff of both revisions from a clean checkout (base done, warn top not run)
=========================================================================================

Commit 74df771 was cloned into an empty folder with ``build/`` a link to an
empty folder, and ``make signoff`` ran there as root with an empty HOME and
only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE in the environment::

   env -i PATH=$PATH HOME=/tmp/clean17_home PDK_ROOT=$PDK_ROOT FLOW_HOME=$FLOW_HOME \
       PYTHON_EXE=$PYTHON_EXE nice -n 19 bash -c 'time make signoff'

It is the first run of ``make signoff`` with both revisions in it, and the
first that records its steps (``scripts/signoff_step.sh``, in
``build/signoff_steps``).

How it ran
----------

- It started at 08:42:55 UTC. The machine's working session stopped at
  about 14:33, which ended the run with two steps in progress (the base
  top's slew stage and the warn top's flow to ``6_final``); neither left a
  record, since a step ended by a signal writes none.
- The same command started again at 14:35:25 in the same checkout, at the
  same commit. It replayed the 26 recorded steps from their records
  ("not run again") and ran the two steps again: the base slew stage from
  its start, the warn top's flow from its first missing result (the
  detailed route, after global route).
- At 15:14 the kernel's out-of-memory killer ended the warn top's detailed
  route (its OpenROAD process held 15.4 GB), while trial runs of the new
  hold-buffer stage (run tw6 and the base trial below) and the base top's
  sign-off and own checks shared the machine's 47 GB. The step
  ``warn-tmr_store-final`` ended with status 2 and is recorded as failed;
  make went on with the base chain (``-k``) and ran none of the warn top's
  later steps.
- The warn top was not run again in this checkout: tw5 had shown, by then,
  that the flow of 74df771 leaves it a hold miss of -6.3 ps at FF
  (runs/top_warn.rst, tw5), and the flow has a new stage for it since
  (7_hold, commit 0e0f0d2 and after). Run s18 is ``make signoff`` from a
  clean checkout of the flow with that stage.

The second session's make ended at 16:18:54 with exit status 2 (``real
103m29s``), from the failed warn step; the first session's ran from 08:42:55
to about 14:33 and left no final line, since the stop ended it: about 7
hours 35 minutes over the two sessions, beside the warn chain and other
runs, so that is not the time on an idle machine.

What it gave
------------

.. list-table:: Steps and verdicts (UTC, from the step records)
   :header-rows: 1

   * - step
     - time
     - result
   * - base partition: floorplan, flow to 6_final, extraction, hold ECO and GDS
     - 08:42 to 10:38
     - built
   * - base partition sign-off of ``7_eco``
     - 10:38 to 11:03
     - SIGNOFF PASS, 29 checks; ``record`` 24 of 24 figures within 2% of the recorded rows
   * - warn partition: sources, synthesis, floorplan from the base's, placement,
       flow to 6_final, hold ECO, four SLVT rounds, slew repair, useful skew, GDS
     - 08:47 to 12:28
     - built
   * - warn partition sign-off of ``7_skew``
     - 12:28 to 12:53
     - SIGNOFF OPEN, 29 checks passed, open: goals (3,131 cells added against
       2,200; 57.2% against 55%); ``record`` 30 of 30 figures within 2% of the recorded rows
   * - base top: views, flow to 6_final, trim, routing repair, port-skew, slew
       and Vt stages, GDS
     - 10:38 to 13:32, 13:32 to 14:20; then (second session) 14:35 to 14:57
     - built; ``7_vt.v`` equals, byte for byte, that of the working build
       folder, which s14 found equal to t13's
   * - base top sign-off of ``7_vt``
     - 14:57 to 16:08
     - SIGNOFF PASS, 30 checks; ``record`` 26 of 26 figures within 2% of the recorded rows
   * - base own checks
     - 14:57 to 15:29
     - all pass
   * - base hand-off views
     - 16:08 to 16:18
     - written; ``check_handoff`` 0 failed at each base level
   * - warn top: views
     - 12:28 to 12:30
     - written
   * - warn top: flow to 6_final
     - 12:30 to about 14:33 (stopped with the session); 14:35 to 15:14
     - failed: detailed route ended by the out-of-memory killer
   * - warn top's later stages, sign-off, own checks, hand-off; check-revisions
     -
     - not run

The base top's sign-off figures are t13's: setup +10.5 ps at SS, hold
+2.4 ps at FF, port skew 45.7 ps at SS against 47.06, static drop 1.54%
(estimate), 19,676 placed cells, 2,976.2 um2, 470,724 um of wire, 266.3 mW
(estimate). The base own checks: ``check_scan_shift`` (8 chains at each
level), ``flat_timing``, ``check_vt_mix`` (SLVT 6.78% against 28%), the
clock-tree check, the merge proof and its mutants, ``check_xprop``,
``check_memory_clocks`` (16 memories) and the floorplan checks of both
levels pass.

Release bars on the warn partition
----------------------------------

``signoff run --release`` ran on the warn partition's ``7_skew`` of this
checkout (37 minutes on 4 threads, beside other runs)::

   signoff run signoff/tmr_partition_warn.toml -D stage=7_skew --release -j 4
   SIGNOFF FAIL tmr_partition-warn (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

Under the release bars nothing may be open, so the two goals in
``signoff/pending`` fail there: 3,131 cells added against 2,200 and 57.2%
against 55%. Every other check passes, ``frozen`` and ``record`` among
them. The base levels' release runs were not made in s17; the last ones
are s14's, on netlists that s17 rebuilt byte for byte.
