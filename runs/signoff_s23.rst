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

Progress
--------

Times are UTC, from the step records.
