s19: make signoff of both revisions with the port branch (stopped)
=================================================================

Commit 9eed2ae was cloned into an empty folder with ``build/`` a link to an
empty folder, and ``make signoff`` began there at 20:32:04 UTC on
2026-12-28, as root with an empty HOME and only PATH, PDK_ROOT, FLOW_HOME
and PYTHON_EXE in the environment, as in s17 and s18, at ``nice 5``. The
commit adds, against s18's 96e055e:

- the tree step's port branch (``flow/tmr_store/port_branch.tcl``), which
  in the warn top moves the late port registers' leaves to a copy of their
  parent buffer, and in the base moves nothing (runs/top_warn.rst, tw7);
- the warn partition's sign-off in sign-off's own folder, where the warn
  top's ``levels`` check finds it;
- the top's hold-buffer stage buffering a partition's input pins under 28
  ps at FF (``TOP_HOLD_BLOCK_MARGIN``);
- the own flat-timing check counting the port budgets from the top's own
  reference registers (``scripts/flat_reference.tcl``);
- the warn top's rows of ``runs/signoff.csv`` from tw6's sign-off (power
  from tw4's).

The base revision's databases should come out as s18's and t14's: its tree
step moves nothing, and its hold stage finds no partition pin under 28 ps
(t14). Trial tw7 ran beside it in a checkout of its own, on the same flow
for the warn top, to read the port skew after routing before this run's
warn top gets there.

The run records each step in ``build/signoff_steps`` and goes on from the
first step not recorded when the same command starts again in the same
checkout (``scripts/signoff_step.sh``). A stop of the machine's working
session ends it; the next session starts it again.

Stopped
-------

At 21:33 the kernel's out-of-memory killer ended trial tw7's detailed route
(peak 30.6 GB, in its seventh pass on stubborn tiles) while this run routed
both partitions. A top's detailed route peaks at 25 GB (s18's base top,
25.1 GB) and a routing repair pass at 16.5 GB (tw6), and ``make signoff``
builds both tops side by side, so that s18 and s19 would have run two such
steps at once on a machine of 47 GB, as s17 did when its warn top's route
was killed. The run was stopped at 21:36, with the steps up to the warn
partition's and the base partition's routes recorded (the base partition's
hold ECO and the warn partition's finish were running), and not resumed:
the top's routing steps now take a lock and run one at a time (commit after
9eed2ae, ``TOP_ROUTE_LOCK`` in ``flow/tmr_store/top.mk``), and the next
clean run starts from that commit.
