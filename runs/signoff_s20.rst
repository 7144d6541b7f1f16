s20: make signoff of both revisions with the route lock
=======================================================

Commit b849ea1 was cloned into an empty folder with ``build/`` a link to an
empty folder, and ``make signoff`` began there at 02:38:21 UTC on
2026-12-29, as root with an empty HOME and only PATH, PDK_ROOT, FLOW_HOME
and PYTHON_EXE in the environment, as in s17 to s19, at ``nice 5``. The
commit adds, against s19's 9eed2ae:

- the top routing steps' lock (``TOP_ROUTE_LOCK`` in
  ``flow/tmr_store/top.mk``), so that the two tops' detailed routes and
  routing repairs run one at a time;
- each top's sign-off waiting for its partition's, whose run its
  ``levels`` check reads;
- ``signoff/pending`` without the warn top's three port-skew rows, which
  tw7 passes (38.6 ps at SS), and ``runs/signoff.csv`` with tw7's warn top
  figures.

The flow is s19's: the port branch at the tree, the hold-buffer stage with
its margin at partition pins, and flat timing's reference registers. The
warn top should come out as trial tw7's (the same flow at commits 1550e53
and c5c842d, on the same warn partition), and the base as t14's.

The run records each step in ``build/signoff_steps`` and goes on from the
first step not recorded when the same command starts again in the same
checkout (``scripts/signoff_step.sh``). A stop of the machine's working
session ends it; the next session starts it again.

Progress
--------

Stopped
-------

At 03:27, 49 minutes in, with the partitions' floorplans, the warn
partition's placement and the base partition's routing recorded, the run was
stopped. A complete sign-off of trial tw7's ``7_hold`` beside it (the same
flow as this run's warn top) failed ``electrical`` on the slew of two pins,
because the hold-buffer stage placed the buffers of a partition pin at the
partition's corner (runs/top_warn.rst, tw7). The fix is a change of
``flow/tmr_store/eco_hold_buffers.tcl``, so this run's warn top would have
failed the same way; the next clean run starts from the commit with the
fix.
