s24: make signoff of both revisions with the gap at the fourth rearm
====================================================================

Commit f102ff1 was cloned into an empty folder under ``/var/cache``, where
later working sessions find the checkout, its file dates and its build folder
as they were, and ``make signoff`` began there at 15:09 UTC on 2026-12-30, as
root with an empty HOME and only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE in
the environment, at ``nice 5`` (script in the run folder, outside the
repository). The build folder was empty.

Against s23's cb42e78 the commit changes the partition RTL of both revisions
(design review F3): a run of held rearms asks for its gap when its fourth
rearm waits, not its second, so a run of two or three held rearms costs the
rearm port nothing. The partition's pins, outline and macro placement are
unchanged. It also changes ``flow/common/eco_stage.tcl``, whose ECO routes
named nets left unrouted and routed them once more; that retry did not help
and was replaced while the run went on (see "Checkout brought forward"). Both partitions are synthesized and laid out again, and
both tops are built on the new partition views. The top signs off and hands
off its ``7_hold``.

A first start at 14:42 of 083f1a7, whose gap came only where a run took a
clear's port, was stopped at 14:58 in the partitions' placement, when the
reference model showed that rule breaking the delivery bound (design review
F3), and is not part of this run.

Progress
--------

Times are UTC, from the step records.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - started
     - 15:09
     - both partitions' floorplans

Checkout brought forward
------------------------

The checkout was fast-forwarded in place, without stopping ``make signoff``:

- 15:41, to b8beb79: the useful-skew stage opens its incremental global route
  before its first new buffer, which mends the unrouted nets of s23's warn
  partition ``7_skew`` (reproduced and mended on s23's ``7_slew``, see
  runs/signoff_s23.rst), and the ECO route's retry goes. The commits between
  change the model's tests, ``signoff/pending``, records and documents. No
  stage had read the changed flow files yet. Steps that began before then are
  recorded against f102ff1, and steps that begin after it against b8beb79.
