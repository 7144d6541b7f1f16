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

Times are UTC on 2026-12-29, from the step records as last read at 11:06.

.. list-table::
   :header-rows: 1

   * - step
     - ended
   * - base partition: floorplan
     - 09:14
   * - warn partition: sources, synthesis, floorplan, placement
     - 09:14 to 09:23
   * - base partition: flow to 6_final, extraction, hold ECO
     - 09:42 to 09:56
   * - base top: partition views
     - 09:57
   * - base partition sign-off of ``7_eco``
     - 10:05 (verdict not read before the machine was replaced)
   * - warn partition: flow to 6_final, extraction, hold ECO, SLVT rounds,
       slew repair, useful skew, GDS
     - 10:06 to 10:47
   * - warn top: partition views
     - 10:49

At 11:06 the base top was in its first detailed route (pass 1, 40%) and the
warn partition's sign-off was running.

End
---

The machine was replaced before the run could go on, and its build folder,
logs and step records went with it, so s22 gives no verdict. Its steps up to
the partitions' hold ECOs took the same times as in s21. The next clean run,
s23, is of a later commit with a changed partition RTL (design review F2), so
s22 was not started again.
