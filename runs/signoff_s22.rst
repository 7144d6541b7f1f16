s22: make signoff of both revisions with the warn bench's lane checks
======================================================================

Commit dfcd857 was cloned into an empty folder with ``build/`` a link to an
empty folder, and ``make signoff`` began there at 09:11 UTC on 2026-12-29,
as root with an empty HOME and only PATH, PDK_ROOT, FLOW_HOME and
PYTHON_EXE in the environment, at ``nice 5``, as in s17 to s21. The machine
had been replaced since s21, so no build folder of an earlier run was on it.

Against s21's 48b814b the commit changes no RTL, constraint or flow file of
either revision: it adds the warn bench's window-end check in every lane
and its slow-rate class clock check (``eco/warn/tb.patch``, see
runs/mutants_warn.rst), which the warn sign-offs' ``bench`` and ``mutants``
run, and records. The layouts should come out as in s21.

The whole run takes longer than one working session (s21: both partitions
in just over two hours, then the tops' detailed routes and routing repairs
one at a time under the route lock, since a top's detailed route peaks at
25 to 30 GB and a routing repair at 16.5 GB on a machine of 47 GB). It records each step in
``build/signoff_steps`` and goes on from the first step not recorded when
the same command starts again in the same checkout at the same commit.

Progress
--------

The run has not ended; this section follows it. Times are UTC, from the
step records.
