Runs
====

One row per run that decided something. Slack is the worst at the SS corner
in the functional mode, in ps. Figures that rest on the typical-only memory
view are estimates. Area is standard-cell area without taps, in um2.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - commit
   * - p1
     - tmr_partition
     - synthesis, 23,106 cells
     -
     -
     -
     -
     -
     - 2,698
     - 9f95693
   * - p2
     - tmr_partition
     - detailed placement, 52.6% utilization
     - +5.2
     - 0
     - not run
     - not run
     - not run
     - 2,826
     - a94be1f
   * - t1
     - tmr_store
     - placement, stock adder map
     - -433
     -
     - not run
     - not run
     - not run
     -
     - before a94be1f
   * - t2
     - tmr_store
     - detailed placement, 11,861 cells synthesized
     - +58.5
     - 0
     - not run
     - not run
     - not run
     - 2,114
     - a94be1f
