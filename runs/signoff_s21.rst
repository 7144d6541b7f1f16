s21: make signoff of both revisions with the hold buffers at the pin
=====================================================================

Commit 48b814b was cloned into an empty folder with ``build/`` a link to an
empty folder, and ``make signoff`` began there at 03:45:11 UTC on
2026-12-29, as root with an empty HOME and only PATH, PDK_ROOT, FLOW_HOME
and PYTHON_EXE in the environment, at ``nice 5``, as in s17 to s20. The
machine had been replaced since s20, so no build folder of an earlier run
was on it. The commit adds, against s20's b849ea1, one change of the flow:
the top's hold-buffer stage places a hardened partition pin's buffers at
the pin instead of at the partition's corner (runs/top_warn.rst, tw7's
complete sign-off). The base top's hold stage found no partition pin to
buffer in t14, so the base revision should come out as in s17.

The run records each step in ``build/signoff_steps`` and goes on from the
first step not recorded when the same command starts again in the same
checkout (``scripts/signoff_step.sh``). A stop of the machine's working
session ends it, and the next session starts it again if the build folder
is still there.

Progress
--------

The run did not end: the machine's working session stopped, and the machine
was replaced before the next, so its build folder and logs are gone and the
run cannot go on from its step records. The table gives every step recorded
up to 08:47 UTC, the last look at the records. Times are UTC, from the step
records.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - base partition: floorplan, flow to 6_final, extraction, hold ECO and GDS
     - 03:45 to 04:41
     - built
   * - base partition sign-off of ``7_eco``
     - 04:41 to 04:53
     - SIGNOFF PASS, 29 checks; setup +14.8 ps at SS, hold +6.8 ps at FF,
       23,090 cells at synthesis, 2,999.8 um2, as p7 and s17
   * - warn partition: sources, synthesis, floorplan from the base's,
       placement, flow to 6_final, hold ECO, four SLVT rounds, slew repair,
       useful skew, GDS
     - 03:48 to 05:42
     - built
   * - warn partition sign-off of ``7_skew``
     - 05:42 to 06:01
     - SIGNOFF OPEN, 29 passed, open on its two goals alone (3,131 cells
       added against 2,200; 57.2% against 55%); setup +3.4 ps at SS, hold
       +6.7 ps at FF, 0.555% of drop, 0 DRC, ``record`` 30 of 30, as pw6 and s17
   * - base top: partition views, flow to 6_final, sign-off extraction, hold
       cell trim
     - 04:41 to 06:30
     - built
   * - base top: routing repair (waited on the route lock while the warn
       top routed), extraction of ``7_route``, port-skew stage
     - 06:30 to 08:26
     - built; the slew, Vt, hold, GDS, sign-off, own-check and hand-off
       steps had not started at 08:47
   * - warn top: partition views, flow to 6_final (detailed route ended on 4
       violations, 30 GB at its peak), extraction, hold cell trim
     - 05:42 to 07:52
     - built; its routing repair was waiting on the route lock at 08:47

Release bars on the base partition
----------------------------------

``signoff run signoff/tmr_partition.toml -D rev=base --release -j 4 --out
...`` on this run's ``7_eco``, beside the run, took 18 minutes 29 seconds::

   PASS  drc          3 of 3 items passed, 959 s
   PASS  gatesim      24 of 24 items passed, 1001 s
   PASS  mutants      2 of 2 items passed, 1104 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tmr_partition-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release bars on the warn partition
----------------------------------

``signoff run signoff/tmr_partition_warn.toml -D stage=7_skew --release -j 4
--out ...`` on this run's ``7_skew``, beside the run, took 26 minutes 49
seconds. Under the release bars nothing may stay open, so the two goals in
``signoff/pending`` fail, and every other check passes::

   FAIL  goals        1 of 3 items passed, 0 s
         fail warn_cells_added: 3131 (at most 2200)
         fail utilisation_pct: 57.207 (at most 55)
   SIGNOFF FAIL tmr_partition-warn (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

End
---

The run reached neither top's sign-off. What it showed: both partitions
rebuilt from a clean checkout to the figures of p7 and pw6, with the base
partition signed off and passing the release bars, and both tops routed
through their flow to ``6_final`` and the hold cell trim without an
out-of-memory stop, with the route lock keeping their detailed routes apart.
Run s22 starts again from a clean checkout (runs/signoff_s22.rst).
