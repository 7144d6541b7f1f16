# Fenghuang-TMR

Fenghuang-TMR is the retransmission timer store of an 800G RDMA NIC. The block,
`tmr_store`, keeps a 16-bit retransmit deadline for each of 32,768 connections,
compares all of them against their rate class's time every 64 cycles, and
reports each armed deadline that has passed on a 24-bit expiry stream. The
entries live in eight instances of one hardened partition, `tmr_partition`,
with 16 two-clock 64x64 register files each (128 in all), around a central strip
that carries the shared logic and the 576-bit receive bus passing through from
west to east. It is built on ASAP7 at 1.0625 GHz (941.2 ps).

![routed top](runs/img/tmr_store_t13_routed_small.png)

The picture is the routed top (run t13): the eight partitions in two rows, the
central strip between them with the two bus stages at its ends and the shared
logic at its centre, and the bus pins on the west and east edges. The routed
partition is pictured in [runs/partition_first_route.rst](runs/partition_first_route.rst).

**Status.** Neither revision is signed off at both levels with the delivered
RTL, which is that of commit 57d7836 (the write-port merge of design review F2
and F3) and has not changed since. Each level stands as follows.

| level | with the delivered RTL | last finished sign-off or hand-off |
|---|---|---|
| base partition | **SIGNOFF PASS** of `7_eco` | s27 at 6b19a71, as s26 at e04a5cc and s25 at 0c7f626, figure for figure |
| warn partition | SIGNOFF OPEN on its two goals in `signoff/pending` alone (sign-off of `7_skew`); every other check passes, `record` among them | s27 at 6b19a71, as s26 at e04a5cc (with `--record`), figure for figure |
| base top | not signed off: routed with no violation in s25 and s26, whose build folders were lost with their machines before its ECO stages ended | SIGNOFF PASS of `7_vt` with the RTL before F2 (t13; s14 at d0a9251, s17 at 74df771) |
| warn top | not laid out | none: its last layout (tw7 at c5c842d, RTL before F2) was not signed off |
| hand-off views | not written for either revision | base: both levels, top of `7_vt`, RTL before F2 (s14 and s17); warn: partition of pw6 alone |

Run s27, `make signoff` of both revisions at both levels from a clean checkout
of 6b19a71, began at 22:37 UTC on 2026-12-31 (runs/signoff_s27.rst). By
04:10 it had repeated s26's sign-off of both partitions figure for figure,
and the base top had routed with no violation and stood in its routing repair;
the warn top's steps are held until the base top's routing repair has run,
so that the two tops do not route side by side. From a
clean checkout the base top takes about nine hours to its sign-off on this
machine (s26: 1 h 40 min of partition, 40 min to global route, 3 h 15 min of
detailed route and some 3 h of ECO stages before a sign-off of about an hour),
more than one working session; `make signoff` started again in the same
checkout goes on from its recorded steps.

The stage of the top that is handed off is `7_hold`, the hold-buffer stage,
which had only a timing sign-off on the base netlist before F2 (trial t14: one
buffer, two routed nets). The tables below give the figures of the runs that
they name: the partitions' rows are of the delivered RTL, the tops' layout
rows of the RTL before F2 (marked so), and the bench rows of the delivered
RTL. Release 1.0 is not declared. See "What is open".

The RTL froze at commit 818e711 (see "RTL freeze" in the specification). The
changes since have their reasons in the design review: F1, the scan order and
its lockup latches, and F2 and F3, the merge. The bench's coverage is checked on
every landing. The runs and their commits are listed in
[runs/index.rst](runs/index.rst).

The locked limits in `signoff/*.limits.toml` are copies of the locked
files, which are kept outside this repository where `signoff lock` looks
for them (`signoff help project`). The `lock` check compares the two on
every landing, and reports when the locked files are not found.

## Targets and results

### Base revision

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS with OCV | 941.2 ps, slack >= 0 | partition +10.0 ps (sign-off, extracted); top +10.5 ps at SS (sign-off of 7_vt, RTL before F2); flat +1.2 ps at SS (RTL before F2) | s26, e04a5cc and s27, 6b19a71 (partition); t13, 7c1ce53; s14, d0a9251 and s17, 74df771 |
| hold at SS and FF | slack >= 0 | partition +11.1 ps at SS, +6.1 ps at FF (sign-off); top +2.4 ps at FF (sign-off, RTL before F2); flat met, +2.4 ps at FF at worst, +16.8 ps at FF through partition pins (RTL before F2) | s26, e04a5cc and s27, 6b19a71 (partition); t13, 7c1ce53; s14, d0a9251 |
| rearm accepted per cycle | 1.0 | 1.0 in the workload (both revisions, warnings on in warn); `rearm_ready` never low while all 32,768 connections are armed in random order at one word a cycle (`spread`, four passes) | bench of 909e76d (F3's RTL), both levels |
| expiry delivered per cycle | 1.0 | 1.0 | bench workload of 909e76d |
| sweep of all entries | 64 cycles (at most 128) | 64 cycles | bench workload of 909e76d |
| rearm visible to the sweep | within 6 cycles | 4, or 5 after a port wait | bench race, 510244c; passes in the bench of 909e76d |
| clear written after its read | within 5 cycles | 4.5 | bench race, 510244c; passes in the bench of 909e76d |
| port budgets | rearm in 470, expiry out 425, bus 510 each way, APB 4.0 ns | in the constraints; sign-off `sdc` passes at the partition, early sign-off at the top | p6; CI |
| SLVT share | at most 28% of cells | 6.78% of the block's cells (the top's 4 SLVT clock cells from the port-skew stage included; RTL before F2) | p7, t13 (`make check-vt-mix`) |
| partition utilization | 51% base, 55% with the drop | 52.0% routed (sign-off), outline 109.512 x 122.580 um frozen | s26, e04a5cc and s27, 6b19a71 |
| block outline | rectangle, 1.6 to 1 | 500 x 312.5 um, 1.600 | t4, 592bca0 |
| plain channels | at most 12 um | 10.1 um | t2, a94be1f |
| pin edges | bus west in, east out; rearm and expiry north; APB and scan south | as specified, every pin on its layer's tracks (`scripts/check_top_floorplan.py`) | t6, e0c0670 |
| layers | partition M1 to M6, top M1 to M7, M8 and M9 power | sign-off `routing` passes at both levels (top: RTL before F2) | s26 (partition); t13 |
| port skew at port registers | 5% of the period, 47.06 ps (sign-off) | partition 21.0 ps; top 45.7 ps at SS (RTL before F2) | s26, e04a5cc and s27, 6b19a71; t13, 7c1ce53; s14, d0a9251 |
| static IR drop | 2.5% per rail (0.75% partition, 1.75% top) | partition 0.57%; top 1.54% (RTL before F2), both estimates: scaled typical memory view | s26, e04a5cc and s27, 6b19a71; t13; s14 |
| partition size | 27,500 cells planned | 23,810 after synthesis, 24,827 placed, 3,100.5 um2 of cells | s26, e04a5cc and s27, 6b19a71 |
| top size | 17,000 cells planned | 19,676 placed, 2,976 um2 at sign-off (RTL before F2) | t13 |

### Warning revision

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS with OCV | 941.2 ps, slack >= 0 | partition +2.5 ps (sign-off of 7_skew, extracted); top (RTL before F2, not signed off) 0.0 ps at the lockup latches (time lent), +3.8 ps elsewhere (sign-off run of 7_hold); flat 0.0 ps at SS (RTL before F2) | s26, e04a5cc and s27, 6b19a71; tw6, d90c02c; tw7, c5c842d |
| hold at FF | slack >= 0 | partition +6.8 ps at FF, +15.0 ps at SS (sign-off); top +3.6 ps (sign-off run of 7_hold, RTL before F2); flat +2.1 ps at FF (RTL before F2) | s26, e04a5cc and s27, 6b19a71; tw7, c5c842d |
| port skew at port registers | 47.06 ps (sign-off) | top 38.6 ps at SS, 30.8 at TT, 26.0 at FF (sign-off `clocks` of 7_hold, RTL before F2) | tw7, c5c842d |
| slew at SS | 320 ps | partition 315.9 ps at worst (sign-off, SS); top 494 ps into two hold buffers (tw7, RTL before F2), see "What is open" | s27, 6b19a71; tw7 |
| static IR drop | 0.75% partition, 1.75% top | partition 0.50% VDD, 0.57% VSS (estimate: scaled typical memory view); top 1.58% (estimate; tw4's run left the partitions' power out, RTL before F2) | s27, 6b19a71; tw4 |
| partition utilization | 55% with the drop | 57.3% routed (open, `signoff/pending`) | s26, e04a5cc and s27, 6b19a71 |
| cells the drop adds | about 2,200 a partition, a few hundred at the top | 3,296 a partition (open, `signoff/pending`); 1,034 at the top (RTL before F2) | s26, e04a5cc and s27, 6b19a71; tw0 |
| outline and pins | those of the base | sign-off `frozen` (pins, pin order, outline) and the frozen-floorplan check (macros or partitions, rows, grid) pass at both levels | s26 (partition); tw6 (against the base's 7_hold of trial t14, RTL before F2) |
| throughput | 1.0 rearm and 1.0 word a cycle, 64-cycle sweep | 1.0, 1.0 (both types), 64 cycles on the warn bench, the workload with warnings on taking 6,778 words in 6,778 cycles | bench of 909e76d (F3's RTL), both levels |

## What is open

- Layout of the delivered RTL: the base top's ECO stages after its detailed
  route, its sign-off of `7_hold` with `--record` and the shift-hop report;
  the warn top's layout and sign-off on the warn partition's views of
  `7_skew`; both revisions' hand-off views (`make handoff`, `make REV=warn
  handoff`) and their comparison (`make check-revisions`). s27 runs them.
  Release 1.0 is not declared: it waits on these. `signoff run --release`
  passed on both base levels of the RTL before F2 (s14) and fails on the
  warn partition on its two goals.
- Warn partition goals: 3,296 cells added at synthesis against the sheet's
  2,200, and 57.3% routed against 55% in the frozen outline (s26). No
  logic is added or cut for size; both stand in `signoff/pending`.
- Warn partition margins are thin: +2.5 ps of setup at SS and +6.8 ps of
  hold at FF in sign-off (s26). They come from stages on the routed
  database that the base partition does not run: the SLVT swaps in four
  rounds on sign-off's extraction, the slew repair (s26: four drivers
  resized, and the nets `place9379` and `place9786` split by a buffer at
  their far loads, since their wire and not their driver set the slew) and
  useful skew at capture registers. The row's group stage of the warning
  RTL has little room, and its group registers can stand far from their
  logic. The warning revision also waits on the transport firmware team's
  approval of the warning semantics. The specification, interface and
  model cover both revisions, the review of the drop's plan is in the
  design review (W1 to W9), `eco/warn/` holds the RTL and bench patches
  that `make warn-sources` applies to copies under `build/warn/src`, and
  `make ci-warn` runs the warn bench at both levels on every landing.
- Warn top: its flow differs from the base's in three steps, each made for
  a miss of an earlier layout (runs/top_warn.rst). The tree is built on
  copies of the partition views whose clock path is the median of the
  port registers' arrivals (`flow/tmr_store/cts_views.py`); the tree step
  copies a level-2 buffer beside its late port-register leaves
  (`flow/tmr_store/port_branch.tcl`, which finds no branch in the base);
  and the hold-buffer stage buffers a partition input pin under 28 ps by
  the view, at the pin (tw7's sign-off failed `electrical` on 494 ps of
  slew at SS, limit 320, into two such buffers placed at the partition's
  corner, some 200 um from their driver; the stage's placement pass on
  tw7 then put them beside their pins, and no route or sign-off followed). The cell goal (1,034 cells added at the top
  against the sheet's few hundred: the window registers of `tmr_regs`,
  tw0) stands in `signoff/pending`. Flat timing read two partition input
  paths about 20 ps worse than the views; the gap was not traced.
- The merge costs the rearm port cycles in two cases, both stated in the
  interface ("Rearm port"): one cycle when the fourth rearm of a run of held
  rearms waits, which only a stream of rearms into one macro makes, and two
  cycles one sweep after a row's second port loss in a row. The model's
  burst study with a rearm of one connection of macro 0 at every accept edge
  gives 275 low cycles while 32,767 expired entries drain (220 gap, 56
  record, one cycle both), all reported 131 cycles before the alias point.
  Arms of all 32,768 connections in random order at one word a cycle,
  timeout 0 and `expiry_ready` high, keep `rearm_ready` high throughout in
  the model (eight seeds, both revisions) and in the bench's `spread` test
  (four passes, both revisions, both levels). The rule's odds still allow
  a gap under such traffic: four words in a row for one macro of one
  partition after a clear held back the first.
- Bench run time: sign-off notes that the warn bench's runs take longer than
  its 40 s (126 s at the top and 63 s at the partition in all, on a loaded
  machine, for 909e76d), which makes `gatesim` and `mutants` slow; the base
  bench's took 84 s and 61 s of wall time.
- `hog_expiry`'s check is looser than the "Delivery" bound of one sweep
  plus 18 cycles. The bench's class-time model knows a class's phase only
  to within the crossing of a `RATE` write (the edge where the write takes
  effect is not seen at the ports), so each deadline lies between two
  edges, and the figure and the check count from the later one; some
  victims print a negative "cycles after its deadline". A trace of
  `+test=hog +seed=10` at both levels, with the design's own class time
  read beside the model, put the edge that the bench uses 107 cycles
  (class 2 at `RATE` 0xFFFF: 43 of crossing and one 64-cycle tick of arm
  phase) and 44 cycles (class 3) after the design's, and the real
  latencies at 49 and 16 cycles, within the bound; a latency of about 190
  cycles in class 2 would pass the check. Arming the victim while the
  model's two class times agree would remove the tick, not the crossing.
- The shift constraints time chain 2's hops between `core_clk` and
  `apb_pclk` as synchronous paths for setup and hold, with the crossing
  exceptions on the bridge's registers alone. Sign-off's `slack` check
  times them at every corner; `make report-shift-hops`
  (`scripts/report_shift_hops.py`) prints the slack of the four path ends
  at the chain's two lockup latches from a top's sign-off run and fails on
  a missing figure or a negative slack. On s23's routed base top of F2's
  RTL (`6_final`, before its ECO stages; sign-off's `slack` check alone),
  setup at SS, TT and FF was 4.09, 4.28 and 4.37 ns from
  `scan_lockup_top_chain2` into the APB registers (core_clk to apb_pclk)
  and 5.31, 5.23 and 5.19 ns from `scan_lockup_apb_chain2` onward
  (apb_pclk to core_clk); hold was +5.48, +5.33 and +5.25 ns and +4.54,
  +4.65 and +4.71 ns on those two hops, and the tightest hold of the four
  path ends was into `scan_lockup_apb_chain2`: +106.8, +75.0 and +52.9 ps.
  No hop missed. The report has not run on a top of the delivered RTL.
- `make signoff`'s sign-off step of the top runs without `--record`, so
  its `record` check compares the top's figures with those of t13 (RTL
  before F2) in `runs/signoff.csv`; the top's sign-off is therefore run
  again with `--record`, as the warn partition's was in s26.
- The stitching lets a top segment end on a flop of a late clock-gated
  branch: in t13 the last flop of chain 4, which drives `scan_out[4]`,
  stood 61.8 ps after the registers' mean at SS, and the port-skew stage
  brought it to 42.1 ps with four SLVT clock cells. The earliest port
  register, `u_expiry_merge.g_buffer[2].credit_q`, stands 45.7 ps before
  the mean at SS against the limit of 47.06 (t13 and s14). The next
  placement should end each segment on a flop of the register tree.
- The flow's repair at global route reads slew on its own estimate: one net
  (`net12683`) came out at 343.1 ps against 320 in sign-off's extraction
  and needed the slew stage, and in the warn partition the broadcast nets
  of scan flops needed the SLVT and slew stages. A slew margin in the
  flow's repair would take that work back into the flow.
- The flow and sign-off: the flow still asks the rearm, expiry and bus
  inputs for 30 ps, and the scan lockup latches for 30 ps, more hold than
  sign-off does (`flow/tmr_store/flow.sdc`), because its estimates of the
  clock branches differed from the routed extraction by up to 35 ps (t8);
  the trim takes back the hold cells that then cost setup (two in t13).
  The inputs that carry the extra hold were not compared path by path.
- The east bus stage stays on the stock tree, tapped three buffers further
  up its own path (t13); with it earlier, the registers' mean fell and the
  partitions' flops stand 11 to 24 ps after it at FF, where their delay
  chains can only add.
- The first detailed route of t13 stood at 20 shorts to VSS on M3 from its
  seventh pass on; the flow stops routing after nine passes and leaves the
  rest to the routing repair (the ninth pass took 20 to 1; s14 the same).
- The register tree's root of the partition stands five rows below the
  clock port in both revisions (REGISTER_ROOT_ROWS in
  `flow/tmr_partition/config.mk`), off the VDD rail at y = 122.04 um that the
  core's M5 straps miss. The base partition of s23, with the root two rows
  down, failed `ir` there (0.77% against 0.75).
- Two of the 50 mutants drawn at the top and four at the partition survive
  the base bench (the bars are met). They change a reset value that the
  clearing pass or a valid bit covers, load a write bank while no write is
  enabled, or rewrite a memory's last word, which no port shows. The top's
  mutant 5, which holds bit 4 of class 3's accumulator input high, survived
  until the base bench took the warn bench's `class_rates` test into its
  `apb` run (runs/mutants_base.rst); runs s14 to s22 used the bench before
  it. On the warning revision's RTL, the warn bench's window-end check in
  every lane and its slow-rate class clock check now catch the top's
  mutants 25 and 5 (29 of 30 of the top's draw). Mutants 3 and 104 at the
  top and 96 and 102 at the partition change only what the reset and the
  clearing pass overwrite, or write under an all-zero mask. Mutant 99 (a
  byte gate of `WINDOW[1]`) shows only on a read with write strobes set,
  which APB4 forbids, so no test was added for it
  (runs/mutants_warn.rst). The base draw's accumulator mutant had the
  same form as the warn mutant 5 and is caught the same way now.

## Using it

The project needs these tools on the path: the machine's `signoff` command
(the sign-off; only SIGNOFF PASS counts), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, SymbiYosys with Z3, and Python 3 with pytest.

The test command is `make ci`, which `.ci/run` calls after installing what is
missing. It runs the reference model's tests, the bench and its mutants at both
levels, the partition through placement with its floorplan check, the
early sign-off of both levels, the warning revision's bench at both levels, and
the cases of `make signoff`'s step records (`tests/cases/signoff_step_cases.sh`:
a failed step is replayed, a step ended by a signal, by an out-of-memory kill or
on a changed tree is not recorded; the cases fail on the script before the
out-of-memory rule) and of the shift-hop report (`tests/cases/shift_hops_cases.sh`:
a missing corner, a missing path end, a line it cannot read and a negative
slack each fail).

| target | what it does |
|---|---|
| `make synth-partition`, `floorplan-partition`, `place-partition`, `cts-partition`, `route-partition`, `finish-partition` | partition flow stages, to GDS |
| `make signoff-partition` | the complete sign-off run of the partition |
| `make timing-partition`, `check-partition`, `early-partition` | setup report, floorplan check, early sign-off |
| `make tmr_store-partition-views` | the partition's abstract and timing views for the top |
| `make tmr_store-synth`, `tmr_store-place`, `tmr_store-cts`, `tmr_store-grt`, `tmr_store-route`, `tmr_store-final` | top flow stages, to GDS |
| `make tmr_store-trim-parasitics`, `tmr_store-trim`, `tmr_store-route-fix`, `tmr_store-vt-parasitics`, `tmr_store-skew`, `tmr_store-slew`, `tmr_store-vt`, `tmr_store-hold`, `tmr_store-gds` | the stages on the routed top that `make signoff` runs: sign-off's extraction of `6_final`, the hold-cell trim, the routing repair of the nets that the router's checker marks, sign-off's extraction of `7_route`, SLVT clock-path cells for port registers over 40 ps after the mean, larger drivers for pins over their slew limit, the threshold-voltage swaps at hold endpoints under 2 ps, hold buffers at endpoints still under 3 ps where setup allows (`7_hold`), and the GDS of `7_hold` |
| `make warn-sources`, `ci-warn` | the warning revision's RTL and bench: the patches in `eco/warn/` applied to copies under `build/warn/src`, and its bench at both levels |
| `make warn-partition` | the warn partition from the patched copy on the base floorplan to GDS: synthesis, floorplan from the base, placement, tree, routing, hold ECO, the SLVT swaps (`warn-partition-vt`, four rounds on sign-off's extraction), the slew repair (`warn-partition-slew`: larger drivers, and a buffer at the far loads of a net that no larger driver mends), useful skew at capture registers (`warn-partition-skew`) and the GDS of `7_skew` (`warn-partition-gds`) |
| `make warn-partition-frozen`, `warn-partition-signoff` | macros, rows and grid against the base; the warn partition's complete sign-off (`WARN_SIGNOFF_FLAGS=--record` writes its figures) |
| `make warn-store-grt`, `warn-store`, `warn-store-frozen`, `warn-store-signoff` | the warn top with `REV=warn` on the warn partition's views: to global routing, through every stage to the GDS of `7_hold`, its floorplan against the base top's, its sign-off |
| `make signoff` | both revisions from a clean checkout: every level to GDS (the warn partition from the base partition's floorplan, beside the base's chain), sign-off of all four, the own checks of each revision, the hand-off views of each, and `make check-revisions`; each step is recorded in `build/signoff_steps`, and the same command started again in the same checkout at the same commit goes on from the first step not recorded (`SIGNOFF_RESUME=0` runs all) |
| `make handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of both levels (the SDC with its reference pins written in and checked by a second session), with a manifest, under `build/REV/handoff`; `scripts/check_handoff.py` then checks that the views of each level agree; see `doc/integration.rst` |
| `make check-revisions` | outline and pin shapes of base and warn of each level from their hand-off abstracts (`scripts/check_revisions.py`; seen to fail on an abstract with one pin moved by `tests/cases/moved_pin.py`); it fails until the warn views are built |
| `make tmr_store-early`, `tmr_store-check-floorplan` | early sign-off and floorplan check of the top |
| `make checks` | scan shift through every chain, flat timing, Vt mix, clock tree, hold buffers |
| `make formal`, `xprop`, `memclocks` | merge proof, four-state check after reset, memory clock check |
| `make report-shift-hops` | chain 2's path ends at its lockup latches (core_clk and apb_pclk) in shift mode, setup and hold at SS, TT and FF, from a top's sign-off run (`REV=base` or `warn`) |

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes for the chip team, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the bench of `tmr_store` |
| `model/` | Python reference model with its tests and studies |
| `sim/` | simulation model of the memory macro |
| `formal/` | proof of the write merge |
| `eco/` | the warning revision: RTL and bench patches, and its layout ECO on the base (`eco/warn.mk`) |
| `flow/` | constraints and flow hooks of each level |
| `signoff/` | sign-off configurations and locked limits |
| `scripts/` | the project's own checks |
| `runs/` | run table and records |
