s23: make signoff of both revisions with the changed merge
==========================================================

Commit b3f6d31 was cloned into an empty folder with ``build/`` a link to an
empty folder, and ``make signoff`` began there at 03:57 UTC on 2026-12-30, as
root with an empty HOME and only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE in
the environment, at ``nice 5``, as in s17 to s22. The machine had been
replaced since s22, so no build folder of an earlier run was on it.

Against s22's dfcd857 the commit changes the partition RTL of both revisions
(design review F2): a rearm held behind another that a clear held back asks
for a one-cycle gap in the rearm stream, a row whose clear loses its port at
two reads in a row fills the lost-clear record, and a lost candidate leaves
its row waiting and unserved. The partition's pins, outline and macro
placement are unchanged, and so are the flow and the constraints. Both
partitions are therefore synthesized and laid out again, and both tops are
built on the new partition views. The top signs off and hands off its
``7_hold``.

A first start at 03:48 of the commit before, 9aefd3e, whose gap came at every
rearm held behind a clear, was stopped after nine minutes in the base
partition's floorplan and is not part of this run.

Restarts
--------

The run was started again twice in the same folder, each time after the
checkout was fast-forwarded on main, and the step records of the earlier
commit no longer counted:

- 04:13, at a3e034f: the shift constraints (the crossing exceptions limited
  to the bridge's registers) and the model. The flow's stages that had ended
  kept their results; the base partition's global route and the warn
  partition's placement, which were running, ran again.
- 05:52, at f6e2fe9: the register tree's root five rows below the clock port
  in the base partition too. The base partition's sign-off at a3e034f (05:13 to
  05:32) had failed ``ir`` on 5.41 mV (0.77% against 0.75) at
  ``register_clock_root`` on the rail at y = 122.04 um, the cause already
  mended in the warn revision. The flow's own makefile does not redo a stage
  when the configuration changes, so the base partition's results from
  ``4_cts`` on, its ECO and view folders and the base top's folder were
  deleted by hand before the restart. The warn partition's first detailed
  route, running since 04:54, was lost with the restart, and its floorplan
  step rewrote its floorplan, so it was rebuilt from placement.

That first sign-off of the base partition, of the layout with the root two
rows down, gave: setup +12.1 ps at SS, hold +7.0 ps at FF, 24,455 cells at
synthesis (23,090 before F2), 3,158.5 um2, 52.4% utilization, ``drc``,
``lvs``, ``equiv``, ``rtl``, ``crossings``, ``slack``, ``electrical`` and
``power`` passing; ``bench`` and ``gatesim`` failing on ``collide`` and
``hog`` only, whose checks of ``rearm_ready`` were those of the old merge;
``record`` failing on the figures of the old RTL.

Progress
--------

Times are UTC, from the step records.
