s25: make signoff of both revisions with F3's merge and the mended hold ECO
==========================================================================

Commit 0c7f626 was cloned into an empty folder under ``/var/cache``, where later
working sessions find the checkout, its file dates and its build folder as
they were, and ``make signoff`` began there at 18:45 UTC on 2026-12-30, as root
with an empty HOME and only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE in the
environment, at ``nice 5``. The build folder was empty.

Against s24's b8beb79 the commit changes the hold ECO (``flow/common/eco_hold.tcl``:
the clock tree's non-default rules off for its detailed route, which s24's base
partition failed on) and the bench (``spread`` and ``held_runs``, the gap
classified by four words, the figures in ``runs/signoff.csv``). The RTL is that
of s24 (design review F3). The partitions' layout figures in
``runs/signoff.csv`` are still those of s23, so the partitions' ``record``
check will fail on them until they are recorded from this run.

The mended hold ECO was also run by hand on s24's base partition
``6_final`` (``make eco-partition`` in s24's checkout brought to 0c7f626),
beside this run, from 18:46: it placed the same hold buffer
(``eco_hold_buffer_6144`` ahead of ``u_merge.g_port[0].bank_armed_mask[3]``'s
scan input), its route read 0 markers after the first pass, and it wrote
``7_eco`` with its GDS by 18:58, where s24's stage had stood at 114 markers
for 74 minutes. That database was not signed off.

Progress
--------

Times are UTC, from the step records.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - base partition: floorplan (with synthesis)
     - 18:45 to 18:50
     - built
   * - base partition: placement to ``6_final``
     - from 18:50
     - in its detailed route at 19:39
   * - warn partition: synthesis, floorplan from the base, placement
     - 18:50 to 19:06
     - built
   * - warn partition: tree to ``6_final``
     - from 19:06
     - in its detailed route at 19:39

The working session ended at about 19:45 with both partitions in their first
detailed route, which a session's end stops; ``make signoff`` started again in
this checkout at 0c7f626 goes on from the recorded steps.
