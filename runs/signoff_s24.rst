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
   * - base partition: synthesis to ``6_final``
     - 15:09 to 16:23
     - built: 23,826 cells at synthesis (24,455 with F2's merge), detailed
       route 43 min with no marker, the flow's final report at +10.0 ps of
       setup
   * - warn partition: synthesis on the base floorplan to ``6_final``
     - 15:15 to 17:19
     - built: 26,402 cells at synthesis, detailed route 68 min with no
       marker, the flow's final report at -15.1 ps of setup, which its SLVT,
       slew and skew stages are there to take
   * - base partition: hold ECO (``7_eco``)
     - 16:25 to 17:39
     - failed: one hold buffer, then a detailed route that stood at 114
       metal-spacing markers on the trees of the write banks' clock gates
       (``clknet_0_u_merge.g_port[*].bank_clk`` and their leaves, against
       VSS, VDD and neighbours on M1 and M2) through every pass, across one
       DRT-1231 retry of 333 nets. The tree's non-default rules were in place
       for that route, which the other ECO stages take off
   * - warn partition: hold ECO
     - from 17:23
     - running when the run was stopped

End
---

s24 was stopped at 18:44. Its base partition could not go on: ``make
signoff`` replays a recorded failure at the same commit, and a checkout
brought forward would have had its warn partition's floorplan, which that
step always makes again, and everything after it redone. The hold ECO now
takes the rules off for its route (0c7f626), and run s25 starts from a clean
checkout of that commit. s24's base partition ``6_final`` was kept to try
the mended stage on (see runs/signoff_s25.rst).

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
