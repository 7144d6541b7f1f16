# Fenghuang-TMR

Fenghuang-TMR is the retransmission timer store of an 800G RDMA NIC. The block,
`tmr_store`, keeps a 16-bit retransmit deadline for each of 32,768 connections,
compares all of them against their rate class's time every 64 cycles, and
reports each armed deadline that has passed on a 24-bit expiry stream. The
entries live in eight instances of one hardened partition, `tmr_partition`,
with 16 two-clock 64x64 register files each (128 in all), around a central strip
that carries the shared logic and the 576-bit receive bus passing through from
west to east. It is built on ASAP7 at 1.0625 GHz (941.2 ps).

![routed top](runs/img/tmr_store_t11_routed_small.png)

The picture is the routed top (run t11): the eight partitions in two rows, the
central strip between them with the two bus stages at its ends and the shared
logic at its centre, and the bus pins on the west and east edges. The routed
partition is pictured in [runs/partition_first_route.rst](runs/partition_first_route.rst).

**Status.** The block is not signed off. The partition `tmr_partition`
(base revision) is signed off: its complete `signoff run` on the routed and
hold-fixed database gives SIGNOFF PASS (run p6, commit 91e98b7, and again as
run p7 with the bench of commit 37362d3, 28 checks; and from a clean checkout
of commit 783e32a by `make signoff`, 27 checks). Its database is unchanged
since. The top's last complete run before this revision of the flow (t11)
ended SIGNOFF OPEN on `equiv` and `rtl` alone, because the RTL and the
layout drove the partitions' `scan_in` pins differently. The RTL now holds
the lockup latches between partitions and runs each chain through the
partitions first (design review F1), and the stages after routing find
their own targets on the database they read. Run t12 rebuilt the top with
these changes from synthesis to GDS (flow of commits 048f219 to ec0bd25):
`equiv` and `rtl` now pass (6 of 6 items each), so the two 'tool:' rows
are gone, and the scan-shift simulation passes on every chain. Its
complete sign-off of `7_vt` ends SIGNOFF FAIL with 26 checks passed: one
functional-mode setup path into a scan input (-17.2 ps at SS, from a top
segment's lockup latch into a register of the early bus branch) and the
port skew of the east bus stage (59.6 ps against 47.06) stand in
`signoff/pending`; hold is met (+0.7 ps at FF after two RVT swaps that the
Vt stage found), and `levels` and `record` failed only because the
partition's own sign-off ran at the same time (`levels` passes run alone).
The partition's sign-off gave SIGNOFF PASS again on this commit (29 checks).
See
[runs/top_t12.rst](runs/top_t12.rst) for the figures and causes; t11's
record is [runs/top_t11.rst](runs/top_t11.rst).

The warning revision (`warn`) exists as a specification, a reference model,
an RTL patch and a bench patch in `eco/warn/`, with its sign-off
configurations; its layout is not built yet (see "What is open").

The RTL is frozen at commit 818e711 (see "RTL freeze" in the
specification); the one change since, the scan order and its lockup
latches, has its reason in the design review (F1). The bench's coverage is
checked on every landing. The figures below come from the runs named in
[runs/index.rst](runs/index.rst), at the commits given there.

The locked limits in `signoff/*.limits.toml` are copies of the locked
files, which are kept outside this repository where `signoff lock` looks
for them (`signoff help project`). The `lock` check compares the two on
every landing, and reports when the locked files are not found.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS with OCV | 941.2 ps, slack >= 0 | partition +14.8 ps (sign-off, extracted); top t12 (7_vt): -17.2 ps at SS on one scan input in the functional mode, not met (t11: 0.0 ps); flat -17.2 ps, the same path | p7, 37362d3; t12, ec0bd25 |
| hold at SS and FF | slack >= 0 | partition +18.7 ps at SS, +6.8 ps at FF (sign-off); top t12 (7_vt): +0.7 ps at FF, +20.2 ps at SS, after two RVT swaps found by the Vt stage; flat met, +0.7 ps at FF at worst, +10.8 ps at FF through partition pins | p7; t12, ec0bd25 |
| rearm accepted per cycle | 1.0 | 1.0 | bench workload, 510244c |
| expiry delivered per cycle | 1.0 | 1.0 | bench workload, 510244c |
| sweep of all entries | 64 cycles (at most 128) | 64 cycles | bench workload, 510244c |
| rearm visible to the sweep | within 6 cycles | 4, or 5 after a port wait | bench race, 510244c |
| clear written after its read | within 5 cycles | 4.5 | bench race, 510244c |
| port budgets | rearm in 470, expiry out 425, bus 510 each way, APB 4.0 ns | in the constraints; sign-off `sdc` passes at the partition, early sign-off at the top | p6; CI |
| SLVT share | at most 28% of cells | 6.78% of the block's cells | p7, t12 (`make check-vt-mix`) |
| partition utilization | 51% base, 55% with the drop | 51.3% routed, outline 109.512 x 122.580 um frozen | p6, 91e98b7 |
| block outline | rectangle, 1.6 to 1 | 500 x 312.5 um, 1.600 | t4, 592bca0 |
| plain channels | at most 12 um | 10.1 um | t2, a94be1f |
| pin edges | bus west in, east out; rearm and expiry north; APB and scan south | as specified, every pin on its layer's tracks (`scripts/check_top_floorplan.py`) | t6, e0c0670 |
| layers | partition M1 to M6, top M1 to M7, M8 and M9 power | sign-off `routing` passes at both levels | p7; t11 |
| port skew at port registers | 5% of the period, 47.06 ps (sign-off) | top t12: 59.6 ps at SS on the east bus stage, not met (t11: 46.13 ps) | t12, ec0bd25 |
| static IR drop | 2.5% per rail (0.75% partition, 1.75% top) | partition 0.65%; top 1.46% (t12; t11: 1.54%), both estimates: scaled typical memory view | p7; t12 |
| partition size | 27,500 cells planned | 23,090 after synthesis, 24,057 placed | p6 |
| top size | 17,000 cells planned | 19,685 placed, 2,975 um2 at sign-off | t12 |

## What is open

- Top sign-off of the base revision (run t12, see its record). Open:
  the functional-mode setup path from chain 0's top lockup latch into
  `u_rxbus_pipe.west_stage[570]/SI` (-18.79 ps at SS), because the
  stitching let a segment begin on a register of the early bus branch
  behind a latch on the register tree; the port skew of the east bus
  stage (59.8 ps at SS against 47.06, 278 of 662 port registers over),
  because the register tree's mean fell below the east stage's leaves;
  and `levels`, until the partition's own sign-off is run again on the
  changed top RTL. Each needs a new placement (t13): the stitch order and
  the east stage's leaves.
- `make signoff` from a clean checkout has not been run on this revision
  of the flow; its last clean run was of commit 46d24fc (t11's flow: 241
  minutes, the same databases and figures as t11).
- The flow and sign-off: the flow still asks the rearm, expiry and bus
  inputs for 30 ps, and the scan lockup latches for 30 ps, more hold than
  sign-off does (`flow/tmr_store/flow.sdc`), because its estimates of the
  clock branches differed from the routed extraction by up to 35 ps (t8).
  The bus branch's trunk now carries the tree builder's non-default rule
  against the coupling that caused most of that. On t12 the flow's routed
  report, with its own extraction read for each corner, gave the same
  worst setup (-18.8 ps at SS) and hold (-1.9 ps at FF) paths as sign-off
  within 0.1 ps; the inputs that carry the extra hold were not compared
  path by path, so the extra hold and the hold-cell trim stay (the trim
  took one HB4xp67 off the `expiry_ready` path in t12).
- The east bus stage stays on the stock tree: a branch of its own (t12's
  first tree) left the rest of the tree badly built (see the
  specification, "Clocking"). Port skew therefore still rests on the
  stock tree's leaves at the east end (t11: 46.13 ps against 47.06 at SS).
- The warning revision: the specification, interface and model cover it
  (170 model tests pass, both revisions), the review of its plan is in the
  design review (W1 to W9), and `eco/warn/` holds its RTL and bench
  patches, which `make warn-sources` applies to copies under
  `build/warn/src`; `make ci-warn` runs its bench at both levels. Its first
  RTL adds 1,951 cells (+471.8 um2, +17%) to the partition at synthesis,
  against the sheet's estimate of about 2,200 cells; with the 8 to 24% that
  cells grow to routing that is an estimated 56.6 to 57.3% in the frozen
  outline against 55%: not met on the estimate, and not yet measured on a
  layout. The first form of the lane added 10,555 cells (+1,038 um2); one
  class decode shared by both selects brought it down. The layout ECO on the frozen base
  (`eco/warn.mk`), its sign-off configurations and its hand-off views are
  not complete, and release 1.0 is not declared.
- Three of the 50 mutants drawn at the top and four at the partition survive
  the bench (the bars are met). Six change a reset value that the clearing
  pass or a valid bit covers, load a write bank while no write is enabled, or
  rewrite a memory's last word, which no port shows. One moves a class
  accumulator's reset value by 16 in 2^22, a phase that a short run cannot
  see.

## Using it

The project needs these tools on the path: the machine's `signoff` command
(the sign-off; only SIGNOFF PASS counts), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, SymbiYosys with Z3, and Python 3 with pytest.

The test command is `make ci`, which `.ci/run` calls after installing what is
missing. It runs the reference model's tests, the bench and its mutants at both
levels, the partition through placement with its floorplan check, the
early sign-off of both levels, and the warning revision's bench at both levels.

| target | what it does |
|---|---|
| `make synth-partition`, `floorplan-partition`, `place-partition`, `cts-partition`, `route-partition`, `finish-partition` | partition flow stages, to GDS |
| `make signoff-partition` | the complete sign-off run of the partition |
| `make timing-partition`, `check-partition`, `early-partition` | setup report, floorplan check, early sign-off |
| `make tmr_store-partition-views` | the partition's abstract and timing views for the top |
| `make tmr_store-synth`, `tmr_store-place`, `tmr_store-cts`, `tmr_store-grt`, `tmr_store-route`, `tmr_store-final` | top flow stages, to GDS |
| `make tmr_store-trim-parasitics`, `tmr_store-trim`, `tmr_store-route-fix`, `tmr_store-vt-parasitics`, `tmr_store-vt`, `tmr_store-gds` | the stages on the routed top that `make signoff` runs: sign-off's extraction of `6_final`, the hold-cell trim, the routing repair of the nets that the router's checker marks, sign-off's extraction of `7_route`, the threshold-voltage swaps at hold endpoints under 2 ps, and the GDS of `7_vt` |
| `make warn-sources`, `ci-warn` | the warning revision's RTL and bench: the patches in `eco/warn/` applied to copies under `build/warn/src`, and its bench at both levels |
| `make signoff` | every level from a clean checkout to GDS, sign-off of both levels, the own checks and the hand-off views |
| `make handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of both levels (the SDC with its reference pins written in and checked by a second session), with a manifest, under `build/REV/handoff`; `scripts/check_handoff.py` then checks that the views of each level agree; see `doc/integration.rst` |
| `make tmr_store-early`, `tmr_store-check-floorplan` | early sign-off and floorplan check of the top |
| `make checks` | scan shift through every chain, flat timing, Vt mix, clock tree, hold buffers |
| `make formal`, `xprop`, `memclocks` | merge proof, four-state check after reset, memory clock check |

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
