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

Restarts
--------

The run was started again twice in the same folder, each time after the
checkout was fast-forwarded on main, and the step records of the earlier
commit no longer counted:

- 04:13, at a3e034f: the shift constraints (the crossing exceptions limited
  to the bridge's registers) and the model. The flow's stages that had ended
  kept their results; the base partition's global route and the warn
  partition's placement, which were running, ran again.
- 05:52, at f6e2fe9: the register tree's root five rows below the clock port
  in the base partition too. The base partition's sign-off at a3e034f (05:13 to
  05:32) had failed ``ir`` on 5.41 mV (0.77% against 0.75) at
  ``register_clock_root`` on the rail at y = 122.04 um, the cause already
  mended in the warn revision. The flow's own makefile does not redo a stage
  when the configuration changes, so the base partition's results from
  ``4_cts`` on, its ECO and view folders and the base top's folder were
  deleted by hand before the restart. The warn partition's first detailed
  route, running since 04:54, was lost with the restart, and its floorplan
  step rewrote its floorplan, so it was rebuilt from placement.

That first sign-off of the base partition, of the layout with the root two
rows down, gave: setup +12.1 ps at SS, hold +7.0 ps at FF, 24,455 cells at
synthesis (23,090 before F2), 3,158.5 um2, 52.4% utilization, ``drc``,
``lvs``, ``equiv``, ``rtl``, ``crossings``, ``slack``, ``electrical`` and
``power`` passing; ``bench`` and ``gatesim`` failing on ``collide`` and
``hog`` only, whose checks of ``rearm_ready`` were those of the old merge;
``record`` failing on the figures of the old RTL.

At 08:06 the checkout was fast-forwarded once more, in place and without
stopping ``make signoff``, to cb42e78, which adds the bench's tests of a
rearm stream into one macro, its check of ``rearm_ready`` against the new
rules, the warn workload's miss in ``signoff/pending`` and the new figures in
``runs/signoff.csv``. No file that a layout stage reads changed. ``make
warn-sources`` was run by hand so that the warn bench's copy follows. Steps
that began before then are recorded against f6e2fe9, and steps that begin
after it against cb42e78.

Progress
--------

Times are UTC, from the step records.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - base partition: flow to 6_final (from 4_cts), extraction, hold ECO,
       views
     - 05:52 to 06:58
     - built. Routed without violations; global route of the top's later
       start found no overflow
   * - base partition sign-off of ``7_eco`` (at f6e2fe9)
     - 06:54 to 07:10
     - SIGNOFF FAIL on the old bench alone: setup +12.7 ps at SS, hold +5.8
       ps at FF, drop 0.50% (``ir`` passes), 24,455 cells at synthesis,
       3,159.0 um2, 52.4%; ``bench`` and ``gatesim`` fail on ``collide`` and
       ``hog`` (the ready rule of the old merge), ``coverage`` and
       ``mutants`` with them, ``record`` on the four bench figures that the
       old tests printed. The top's sign-off waits on this step, so it was
       run again by hand at cb42e78 (below)
   * - warn partition: placement, flow to 6_final, extraction
     - 05:56 to 07:58
     - built
   * - base partition sign-off of ``7_eco`` at cb42e78, by hand
       (``signoff run signoff/tmr_partition.toml -D rev=base -j 4``, its own
       ``--out``)
     - 08:06 to 08:48
     - SIGNOFF PASS, 29 checks: setup +12.7 ps at SS, hold +5.8 ps at FF,
       24,455 cells at synthesis, 3,159 um2, 165,410 um of wire, 31.26 mW;
       ``bench`` 15 of 15, ``gatesim`` 24 of 24, ``mutants`` with seven
       survivors named in its notes
   * - warn partition: hold ECO, SLVT swaps, slew repair
     - 07:58 to 09:14
     - built
   * - warn partition: useful skew (``7_skew``)
     - 09:14 to 09:34
     - failed: the detailed route of the new clock buffers ended with no
       marker but with unrouted nets ("the detailed route left unrouted
       nets"); ``u_extract.candidate_macro[1]`` stood at -8.9 ps in the
       stage's own estimate, with too little room on its launch side for the
       shift. The warn partition's sign-off and the warn top were not run
   * - base top: flow from synthesis to ``6_final``, extraction, hold cell
       trim
     - 06:58 to 10:24
     - built: detailed route 2 h 46 min (peak 25 GB), the flow's final
       report at +10.1 ps of setup
   * - base top: routing repair (``7_route``)
     - from 10:24
     - running when the machine stopped; the log ends at 11:28

End
---

s23 ended there: the step records and results were kept in its build folder,
but the partition RTL changed again before the run could go on (design review
F3), so none of its layouts is of the current RTL. Its base partition
sign-off is the only complete sign-off of F2's RTL. Run s24 takes over.

The warn partition's ``7_skew`` failure was reproduced on s23's ``7_slew``
afterwards. The two nets without wires, ``eco_skew_net_11471`` and
``eco_skew_net_11476``, each from a new clock buffer to its register, had no
global-route guides: the stage inserted its buffers before it opened the
incremental global route, which then took a new net only where legalization
moved one of its pins into another gcell, and the router leaves a net without
guides alone. A second incremental route with the nets reconnected gave them
none either. With the route opened before the first buffer, all 18 changed
nets had guides and ``7_skew`` routed with no marker and no unrouted net (24
minutes, 12 clock buffers and one scan-input buffer at 8 registers,
``u_extract.candidate_macro[1]`` still at -8.9 ps in the stage's estimate).

Shift hops on the routed base top
---------------------------------

After the run, sign-off's ``parasitics`` and ``slack`` checks alone were run
on the base top's ``6_final`` of s23 (``signoff run signoff/tmr_store.toml -D
rev=base -D stage=6_final --only parasitics,slack``, its own ``--out``), to
see chain 2's hops between ``core_clk`` and ``apb_pclk`` after the tree. The
check failed on one hold path inside ``g_class[5]`` (-2.7 ps at FF, in both
modes), which the stages after ``6_final`` repair. Shift mode, from the
reports of each corner:

.. list-table::
   :header-rows: 1

   * - hop
     - setup at SS, TT, FF (ns)
     - hold
   * - ``scan_lockup_top_chain2`` to ``u_apb_bridge.apb_prdata[28]``
       (core_clk to apb_pclk)
     - 4.09, 4.28, 4.37
     - not among the five worst of the apb_pclk group at any corner (the
       fifth: +36.3, +19.9, +11.7 ps)
   * - ``u_apb_bridge.u_acknowledge_sync.sync_out`` to
       ``scan_lockup_apb_chain2`` (apb_pclk to core_clk)
     - 4.56, 4.60, 4.63
     - not among the five worst of the core_clk group at any corner (the
       fifth: +27.5, +17.1, +6.5 ps)
