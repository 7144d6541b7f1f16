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

.. list-table:: Steps that ended before this record (UTC, 2026-12-28, from the step records)
   :header-rows: 1

   * - step
     - start
     - end
     - status
   * - ``base-floorplan-partition``
     - 16:56
     - 16:59
     - 0
   * - ``base-finish-partition``
     - 16:59
     - 17:28
     - 0
   * - ``warn-partition-synth``
     - 16:59
     - 17:01
     - 0
   * - ``warn-sources``
     - 16:59
     - 16:59
     - 0
   * - ``warn-partition-floorplan``
     - 17:01
     - 17:03
     - 0
   * - ``warn-partition-place``
     - 17:03
     - 17:08
     - 0
   * - ``warn-partition-finish``
     - 17:08
     - 17:56
     - 0
   * - ``base-eco-parasitics-partition``
     - 17:28
     - 17:29
     - 0
   * - ``base-eco-partition``
     - 17:29
     - 17:43
     - 0
   * - ``base-partition-signoff``
     - 17:43
     - 17:53
     - 0
   * - ``base-tmr_store-partition-views``
     - 17:43
     - 17:45
     - 0
   * - ``base-tmr_store-final``
     - 17:45
     - 19:39
     - 0
   * - ``warn-partition-eco-parasitics``
     - 17:56
     - 17:57
     - 0
   * - ``warn-partition-eco``
     - 17:57
     - 17:59
     - 0
   * - ``warn-partition-vt-parasitics``
     - 17:59
     - 18:00
     - 0
   * - ``warn-partition-vt``
     - 18:00
     - 18:12
     - 0
   * - ``warn-partition-slew``
     - 18:12
     - 18:24
     - 0
   * - ``warn-partition-skew``
     - 18:24
     - 18:39
     - 0
   * - ``warn-partition-gds``
     - 18:39
     - 18:39
     - 0
   * - ``warn-partition-signoff``
     - 18:39
     - 19:07
     - 0
   * - ``warn-tmr_store-partition-views``
     - 18:39
     - 18:43
     - 0
   * - ``base-tmr_store-trim-parasitics``
     - 19:39
     - 19:40
     - 0
   * - ``base-tmr_store-trim``
     - 19:40
     - 19:41
     - 0

The base partition's sign-off gave SIGNOFF PASS (29 checks) and the warn
partition's SIGNOFF OPEN (29 passed, open on its two goals), as in s17. At
this record the base top was in its routing repair (``base-tmr_store-route-fix``
from 19:41) and the warn top's flow (``warn-tmr_store-final``, from 18:43) in
its detailed route; the stop of the working session ends them, and the next
start of the same command in the same checkout runs them again, the flow
from its first missing result.


Not resumed
-----------

Run s18 was not started again. Its warn top was expected to fail (above),
and the next session traced the warn top's port skew to the tree
(runs/top_warn.rst, tw7) and changed the tree step, the hold-buffer stage,
the warn partition's sign-off folder and the own flat-timing check. The
clean-checkout run of that flow is s19 (runs/signoff_s19.rst). s18's
partition results stand as recorded above; its base top was not signed off.
