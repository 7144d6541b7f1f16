Integration notes for tmr_store
===============================

These notes are for the chip team that places ``tmr_store`` (base revision)
and closes the chip around it. The function at the ports and registers is in
``interface.rst``; the structure, floorplan and budgets are in ``spec.rst``.
Every figure below names the run that made it (see ``runs/index.rst``); the
figures of run t11 come from the database ``7_via`` of the flow at commit
3f42387. Figures that rest on the memory's typical-only timing view or on the
scaled copy of its power view are estimates.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/base/handoff/``,
one folder a level, each with a ``MANIFEST.txt`` that names the commit, the
database and the SHA-256 of every file:

==============================  ==============================================
file                            content
==============================  ==============================================
``tmr_store.gds``               layout, the partitions and memories merged in
``tmr_store.lef``               abstract: outline, pins, obstructions
``tmr_store_slow.lib``          timing view at SS, 0.63 V, 100 C
``tmr_store_fast.lib``          timing view at FF
``tmr_store_typical.lib``       timing view at TT, 0.7 V
``tmr_store.v``                 netlist of the routed database
``tmr_store.spef``              the flow's extraction of that database
``tmr_store_func.sdc``          constraints of the functional mode
``tmr_store_shift.sdc``         constraints of the scan-shift mode
==============================  ==============================================

The ``tmr_partition`` folder holds the same views of the partition, which the
top instantiates eight times; the chip needs only those of ``tmr_store``, and
the partition's for a flat analysis.

Each Liberty view is written in a session of its own corner, from the routed
database with its propagated clocks, the functional constraints without their
port driving cell, and ``scan_en`` left free, so that one view carries the
arcs of both modes. Setup, hold and clock-to-output arcs count from the clock
pin, with the block's clock insertion inside them, and each view gives the
insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``.

The mode constraints count their port budgets from the register clock pin
nearest the mean arrival of the block's registers, which the sign-off
command's own SDC helper picks on the layout. The hand-off copies have that
pin written in (``flow/common/resolve_sdc.tcl``), so they stand alone: a
second session reads each copy without the helper, and its worst port-path
slacks at all three corners must equal those of the original, or
``make handoff`` fails.

``scripts/check_handoff.py`` then reads each level's folder: the abstract,
the three Liberty views and the netlist must give the same ports, widths and
directions, every port that either SDC names must exist, and the manifest's
checksums must hold. The Liberty views list ``VDD`` and ``VSS`` as plain input
pins without arcs, as OpenROAD writes them. The inputs that the block never
reads (``apb_paddr[1:0]``, ``apb_pprot``, ``apb_pstrb[3:2]``,
``apb_pwdata[31:16]``, ``rearm_data[29:28]``, 25 pins) carry no timing arc;
the check accepts an untimed pin only where the sign-off configuration lists it as an
unread input or a constant output.

Outline and pins
----------------

The block is 500 x 312.5 um (class BLOCK, origin at its lower left corner),
placed R0. All signal pins sit on the outline on their layer's routing tracks:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - count
     - pins
   * - west
     - M4, M6
     - 576
     - ``rxbus_in``, the even bits on M4 and the odd bits on M6
   * - east
     - M4, M6
     - 576
     - ``rxbus_out``, as ``rxbus_in``
   * - north
     - M5
     - 60
     - ``rearm_valid``, ``rearm_ready``, ``rearm_data``, ``expiry_valid``,
       ``expiry_ready``, ``expiry_data``
   * - south
     - M5
     - 109
     - APB, ``core_clk``, ``apb_pclk``, ``core_rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``
   * - top
     - M9
     - 2
     - ``VDD``, ``VSS`` straps, see Power

The bus pins of each edge stand in two rows centred on the central strip:
the even bits on every third M4 track (0.144 um) and the odd bits on every
second M6 track (0.128 um). The abstract obstructs M1 to M9 over the whole
outline, with the pin shapes inside the obstruction (the top of this block
reads its partitions' abstracts, written the same way, and routes to their
pins). No chip wire may cross the block on any layer. The block routes signals
on M2 to M7 and uses M8 and M9 for power only.

Clocks
------

==========  ===========  ==============================  ====================
clock       period       insertion at the top registers  pin
                         (mean, SS / FF, run t11)
==========  ===========  ==============================  ====================
core_clk    941.2 ps     540.4 / 343.9 ps                south edge, centre
apb_pclk    10 ns        82.5 / 49.1 ps                  south edge
==========  ===========  ==============================  ====================

``apb_pclk`` is asynchronous to ``core_clk``; every crossing goes through the
APB bridge's handshake and synchronizers, and the constraints bound those
paths to one core period with no hold check. The core registers of the top
spread from 410.5 to 618.1 ps at SS (269.3 to 413.5 ps at FF), because the
first stage of the through bus has a branch of its own that leads the mean
(``spec.rst``, Clocking). The partitions' clock pins are balanced so that
their flops lie near the same mean. Uncertainty in the constraints: 28 ps for
setup and 8 ps for hold on ``core_clk``, 300 ps and 8 ps on ``apb_pclk``.

Port budgets
------------

Each budget is the time outside the block, counted from the mean clock
arrival of the block's registers; the minimum input delay is 0 everywhere, so
an input may change at that mean and no earlier.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - max delay
     - min delay
   * - ``rearm_valid``, ``rearm_data``, ``expiry_ready``
     - in
     - 470 ps
     - 0
   * - ``rearm_ready``, ``expiry_valid``, ``expiry_data``
     - out
     - 425 ps
     - 0
   * - ``rxbus_in``
     - in
     - 510 ps
     - 0
   * - ``rxbus_out``
     - out
     - 510 ps
     - 0
   * - APB, on ``apb_pclk``
     - in and out
     - 4.0 ns
     - 0
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4.0 ns
     - 0
   * - ``core_rst_n``, ``apb_presetn``
     - in
     - asynchronous: one core period to the reset synchronizers, no hold check
     -

The budgets assume a BUFx2 (RVT) driving each input and 4 fF on each output,
and 5% on-chip variation on cells and wires (10% on the memory, whose view is
typical only). In the functional mode ``scan_in`` and ``scan_out`` keep their
4.0 ns and get six core cycles, since scan_in reaches only the scan input of a
chain's first flop.

Power
-----

``VDD`` and ``VSS`` are M9 straps, 2 um wide, three 7 um apart in a 16 um
column under each column of a rail's bumps; M9 carries nothing else. The
block's supply analysis assumes a bump of each rail every 50 um in both
directions, VDD bumps centred at (12.5 + 50 i, 12.5 + 50 j) um and VSS bumps
at (37.5 + 50 i, 37.5 + 50 j) um from the block's origin, each feeding the
straps under a 16 x 16 um pad. A chip bump map that differs needs the drop
analysed again (``flow/tmr_store/bump_sources.py`` writes the feed points).

=====================================  ======================================
item                                   value
=====================================  ======================================
supply                                 0.7 V typical, 0.63 V at SS
block power                            about 265 mW (planning estimate,
                                       ``spec.rst``, Power grid)
static drop, block (top and partition  top 1.53% VDD, 1.54% VSS (t11,
shares of 2.5% per rail)               estimate), against its 1.75%; the
                                       partition 0.65% (p7), against 0.75%
=====================================  ======================================

Scan
----

Eight chains, ``scan_in[i]`` to ``scan_out[i]``, shift at 100 MHz on
``core_clk`` with ``scan_en`` high. Chain i runs from ``scan_in[i]`` through
chain i of ``u_part0`` to ``u_part7``, 2,141 scan flops a partition over its
eight chains (267 or 268 a chain), with a lockup latch (DLLx1) between
neighbouring partitions, and then through a top segment of 454 or 455 flops
behind a lockup latch of its own to ``scan_out[i]`` (chain 2: 65 ``apb_pclk``
flops, a second lockup latch and 390 ``core_clk`` flops;
``scripts/check_top_floorplan.py`` on the placed top of run t12). The kit's
scan flop has only an inverted output, so the data inverts at every flop. In
shift, the memories' write registers carry chain data and write the memories
at random, so a core reset must follow any scan test, and functional use can
start once ``rearm_ready`` rises (see Resets). In shift, ``apb_pclk`` must be
pulsed in phase with ``core_clk``, from the same tester edge, because chain 2
passes between its ``core_clk`` and ``apb_pclk`` flops through lockup latches.
The reset synchronizers' flops and the first stage of each data synchronizer
are off the chains (10 flops at the top).
``scan_en`` must be held low in functional operation.

Resets
------

Both resets are asynchronous and active low at the pins; each must stay low
for at least two rising edges of its own clock, with the clock running
(``interface.rst``, Resets). After ``core_rst_n`` rises, ``rearm_ready`` and
``STATUS.ready`` rise at the 68th rising edge of ``core_clk`` after the core
domain leaves reset.

Status of this hand-off
-----------------------

- ``tmr_partition`` (base) is signed off (SIGNOFF PASS, run p7).
- ``tmr_store`` (base) is signed off (SIGNOFF PASS, 30 checks, run t13 on
  ``7_vt``, flow of commit 7c1ce53).
- ``make signoff`` from a clean checkout of commit d0a9251 (run s14, 213
  minutes) rebuilt both base levels to the same databases, gave SIGNOFF PASS
  at both, passed every own check and wrote the hand-off views of both
  levels, which ``scripts/check_handoff.py`` passes.
  ``make signoff`` of both revisions from a clean checkout of commit
  74df771 (run s17) did the same for the base levels again.
- The top's flow now ends with a hold-buffer stage (``7_hold``, after the
  Vt stage's ``7_vt``), and the top's views are written from that stage.
  On the base's netlist it adds one buffer (trial t14: hold +4.8 ps at FF,
  setup +10.5 ps at SS, timing only); views built through it come from
  a whole ``make signoff`` run, which s18 to s20 did not complete. The views that
  s14 and s17 wrote are those of ``7_vt``. Where the stage buffers a
  partition's input pin, the buffers are placed at the pin.
- Margins are thin at three places (t13's sign-off): hold at FF is
  +2.4 ps at worst; the port skew of ``core_clk``, the distance of a
  port register's clock from the mean at SS, is 45.7 ps against the
  sign-off limit of 47.06 ps (5% of the period), on
  ``u_expiry_merge.g_buffer[2].credit_q``, which stands before the mean; and
  setup at SS is +10.5 ps. The figures in these notes from before
  run t13 are t11's.
- The warning revision (``warn``) keeps the outline and every pin position.
  Its RTL and bench exist as patches in ``eco/warn/``, but its layout is not
  signed off at either level, so only the base revision's views are handed
  off (see "Switching between the revisions" below). Its partition misses
  only its two size goals (cells and utilization); its top misses its cell
  goal, and its port skew of ``core_clk``, 58.8 ps at SS against 47.06 in
  run tw6, passes at 38.6 ps in run tw7. tw7's complete sign-off failed
  the slew limit at two hold buffers of partition pins, which were placed
  at the partition's corner; run s21 builds the warn top with the buffers
  at the pins.
- The memory's timing view is typical only, derated by 10% at SS and FF, so
  every slack through a memory is an estimate, as is every power and drop
  figure that rests on the scaled power view.

Switching between the revisions
-------------------------------

The hand-off sheet's final RTL drop adds a pre-expiry warning, delivered as
revision ``warn`` beside ``base``. The drop waits on the transport firmware
team's approval of the warning semantics, so the base revision is delivered
as well, and a chip can take either.

- Both revisions of each level have the same outline and the same pins:
  names, directions, layers and shapes. ``make check-revisions`` compares the
  two hand-off abstracts of each level pin by pin and shape by shape
  (``scripts/check_revisions.py``); it has been seen to fail on a copy of the
  base top's abstract with one pin moved by 48 nm. On the partition it
  passes on the warn views of run pw6 (241 pins, 285 port shapes, 0
  differ), which are not signed off; the top's warn views are not built.
- To switch, replace every view of ``tmr_store`` (GDS, LEF, the Liberty of
  each corner, netlist, SPEF and the two modes' SDC) with the other
  revision's set from ``build/<rev>/handoff/tmr_store``, and time the chip
  again with the new Liberty and SPEF. Placement, routing to the pins, the
  power connection and the clock and reset wiring stay as they are.
- Function: with every ``WINDOW[k]`` at 0, its reset value, revision
  ``warn`` gives the same words at the same edges as ``base`` (interface of
  ``tmr_store``, "Revisions"). Software tells the two apart by the ``ID``
  register (0 base, 1 warning), and a consumer of the expiry stream that may
  see ``warn`` must read the word's type bit, which is always 0 in ``base``.
- Timing: the revisions share the port budgets and constraints. The figures
  of ``warn`` come from its own sign-off, which is not complete (see the
  README).

