s18: make signoff of both revisions with the hold-buffer stage (in progress)
============================================================================

Commit 96e055e was cloned into an empty folder with ``build/`` a link to an
empty folder, and ``make signoff`` began there at 16:56:02 UTC on
2026-12-28, as root with an empty HOME and only PATH, PDK_ROOT, FLOW_HOME
and PYTHON_EXE in the environment, as in s17. The commit adds, against s17's
74df771, the top's hold-buffer stage (``7_hold``, signed off at both
revisions) and the warn top's port-skew rows in ``signoff/pending``. A first
start at commit 88c628c, without those rows, was stopped after 42 minutes
(it had reached the base partition's hold ECO) and its folder removed.

The run records each step in ``build/signoff_steps`` and goes on from the
first step not recorded when the same command starts again in the same
checkout (``scripts/signoff_step.sh``). A stop of the machine's working
session ends it; the next session starts it again.

Expected, from tw6 and trial t14: the base levels pass, the base top now on
``7_hold``; the warn partition is open on its two goals; the warn top fails
``record`` (the repository's warn top rows are tw4's, whose setup was
-44.0 ps), is open on port skew and its cell goal, and fails flat timing
among its own checks, so that its hand-off views and the top-level
revision comparison would not run.

Steps recorded so far
---------------------

STEPS_TABLE
