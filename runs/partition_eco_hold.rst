Hold ECO on the routed partition
================================

Run p6 takes the routed database of p5 (``6_final.odb``) through one ECO round
that mends its last hold miss. Sign-off of p5 failed only on one path at FF,
in both modes:

.. code-block:: text

   fail hold/func/FF: -0.004356 ns (at least 0), scan_in[0] to u_merge.write_enable[0]$_SDFF_PP0_/SI; 1 of 6498 endpoints miss
   fail hold/shift/FF: -0.004356 ns (at least 0), scan_in[0] to u_merge.write_enable[0]$_SDFF_PP0_/SI; 1 of 8663 endpoints miss

Cause
-----

The first flop of chain 0 is clocked 23 ps after the flop that ``scan_in`` is
timed against, and its data comes only through the port buffer and 12 ps of
wire. Hold repair aimed at 10 ps on global-route parasitics, and extraction
took 17 ps of that, mostly on the leaf net of the capturing flop. The other
``scan_in`` paths have the same shape and kept a few ps.

Fix
---

``make eco-partition`` runs ``flow/tmr_partition/eco_hold.tcl`` on
``6_final.odb`` with the SPEF that sign-off extracted at SS and FF, one per
corner. It asks timing for every hold endpoint under 5 ps at FF and puts a
``BUFx2_ASAP7_75t_L`` in front of each, placed at its flop. The other cells
are locked while the new ones are legalized, the wires of the nets whose pins
changed are destroyed, and the incremental global route and a detailed route
follow. Fill and the supply connections are then restored. The flow's own GDS
step streams the new database from a DEF in a folder of its own, and the
sign-off configuration reads ``7_eco.odb`` and ``7_eco.gds``.

The session found three endpoints, the first flops of chains 0, 3 and 1.
Its timing reads the flow's constraints (``scan_en`` free), which put the
chain 0 path 2.6 ps below sign-off's figure, so the session is the more
pessimistic of the two here.

.. code-block:: text

   ECO: 3 hold endpoints under 5 ps at FF
   u_merge.write_enable[0]$_SDFF_PP0_/SI hold FF -7.0
   u_extract.waiting[16]$_SDFFE_PP0P_/SI hold FF 4.2
   class_now[10]$_DFF_P_/SI hold FF 4.4

Legalization moved the three buffers by 1.1 um in all. The nets
``scan_in_chain_0``, ``scan_in_chain_1`` and ``scan_in_chain_3`` and the three
new nets were rerouted. The detailed route of the whole partition took about
12 minutes on 6 threads and ended with no violation in a first attempt, which then stopped in its own timing report before writing the database. The script now writes its outputs ahead of that report.

Results
-------

Hold slack is in ps, at each corner in the functional mode.

.. list-table::
   :header-rows: 1

   * - figure
     - p5, sign-off
     - p6, ECO session
     - p6, sign-off
   * - scan_in[0] to u_merge.write_enable[0], FF
     - -4.4
     - +12.6
     - above the worst
   * - worst hold, FF
     - -4.4
     - +6.6
     - +6.8
   * - worst hold, SS
     - +3.0
     - +18.7
     - +18.7
   * - worst hold, TT
     - +0.1
     - not timed
     - +12.2
   * - worst setup, SS
     - +14.8
     - +14.8
     - +14.8

The whole sign-off run of ``7_eco.odb`` ended::

   SIGNOFF PASS tmr_partition-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with 0 router violations, DRC and LVS clean, 51.3% utilization, 31.0 mW and a
static drop of 4.6 mV (0.65%) against the partition's 0.75%. The power and
the drop rest on the scaled typical-only memory view, so they are estimates.
The run was made with ``--record``, so ``runs/signoff.csv`` now holds its
figures.

Not checked
-----------

The ECO session's slack comes from the flow's extraction rules, not
sign-off's, and sign-off alone decides. The first run of the make target
stopped in the GDS step because its log folder did not exist. The recipe now
creates it, and the GDS of this run was streamed by that step alone, from the
database that the first run had written.
