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

**Status.** The base revision is signed off at both levels, each by a
complete `signoff run` in the working tree; a clean-checkout `make signoff`
of this flow is still open. The partition `tmr_partition`
(base revision) is signed off: its complete `signoff run` on the routed and
hold-fixed database gives SIGNOFF PASS (run p6, commit 91e98b7, and again as
run p7 with the bench of commit 37362d3, 28 checks; and from a clean checkout
of commit 783e32a by `make signoff`, 27 checks). Its database is unchanged
since, and its sign-off passed again with the top RTL of the scan change (29
checks). The top's run t12 rebuilt it with the RTL's lockup latches between
partitions (design review F1), after which `equiv` and `rtl` pass; its
sign-off missed setup on one scan input (-17.2 ps) and the port skew of the
east bus stage (59.6 ps against 47.06). Run t13 (flow of commits a482596 to
7c1ce53) placed the top again with the stitching and tree changes for
both, routed it, and added two stages on the routed database: port-skew
swaps to SLVT on the clock path of a late port register, and a slew repair
that resizes the driver of a net over its limit. Its complete sign-off of
`7_vt` gives SIGNOFF PASS (30 checks; setup +10.5 ps at SS, hold +2.4 ps at
FF, port skew 45.7 ps at SS against 47.06, drc, lvs, equiv and rtl
included), and every own check passes on it (scan shift, flat timing, Vt
mix, clock tree, hold buffers). `signoff/pending` holds no row for the base
revision.
See [runs/top_t13.rst](runs/top_t13.rst) for the figures and causes; t12's
record is [runs/top_t12.rst](runs/top_t12.rst).

The warning revision (`warn`) exists as a specification, a reference model,
an RTL patch and a bench patch in `eco/warn/`, with its sign-off
configurations; its partition is built on the frozen base floorplan through
sign-off (run pw5) and is not signed off, and its top is not built (see
"What is open").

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
| setup at SS with OCV | 941.2 ps, slack >= 0 | partition +14.8 ps (sign-off, extracted); top +10.5 ps at SS (sign-off of t13's 7_vt; t12: -17.2 ps); flat +1.2 ps at SS | p7, 37362d3; t13, 7c1ce53 |
| hold at SS and FF | slack >= 0 | partition +18.7 ps at SS, +6.8 ps at FF (sign-off); top +2.4 ps at FF (t13); flat met, +2.4 ps at FF at worst, +16.8 ps at FF through partition pins | p7; t13, 7c1ce53 |
| rearm accepted per cycle | 1.0 | 1.0 | bench workload, 510244c |
| expiry delivered per cycle | 1.0 | 1.0 | bench workload, 510244c |
| sweep of all entries | 64 cycles (at most 128) | 64 cycles | bench workload, 510244c |
| rearm visible to the sweep | within 6 cycles | 4, or 5 after a port wait | bench race, 510244c |
| clear written after its read | within 5 cycles | 4.5 | bench race, 510244c |
| port budgets | rearm in 470, expiry out 425, bus 510 each way, APB 4.0 ns | in the constraints; sign-off `sdc` passes at the partition, early sign-off at the top | p6; CI |
| SLVT share | at most 28% of cells | 6.78% of the block's cells (the top's 4 SLVT clock cells from the port-skew stage included) | p7, t13 (`make check-vt-mix`) |
| partition utilization | 51% base, 55% with the drop | 51.3% routed, outline 109.512 x 122.580 um frozen | p6, 91e98b7 |
| block outline | rectangle, 1.6 to 1 | 500 x 312.5 um, 1.600 | t4, 592bca0 |
| plain channels | at most 12 um | 10.1 um | t2, a94be1f |
| pin edges | bus west in, east out; rearm and expiry north; APB and scan south | as specified, every pin on its layer's tracks (`scripts/check_top_floorplan.py`) | t6, e0c0670 |
| layers | partition M1 to M6, top M1 to M7, M8 and M9 power | sign-off `routing` passes at both levels | p7; t11 |
| port skew at port registers | 5% of the period, 47.06 ps (sign-off) | top t13: 45.7 ps at SS (t12: 59.6 ps) | t13, 7c1ce53 |
| static IR drop | 2.5% per rail (0.75% partition, 1.75% top) | partition 0.65%; top 1.54% (t13), both estimates: scaled typical memory view | p7; t13 |
| partition size | 27,500 cells planned | 23,090 after synthesis, 24,057 placed | p6 |
| top size | 17,000 cells planned | 19,676 placed, 2,976 um2 at sign-off | t13 |

## What is open

- `make signoff` from a clean checkout has not been run on this revision
  of the flow (its last clean run was of commit 46d24fc, t11's flow, 241
  minutes). One started on commit 96fdba7 was stopped in the partition's
  hold ECO, because the top's first detailed route of t13 did not end (see
  the record) and the clean run's top would have met the same route.
- The stitching lets a top segment end on a flop of a late clock-gated
  branch: in t13 the last flop of chain 4, which drives `scan_out[4]`,
  stood 61.8 ps after the registers' mean at SS, and the port-skew stage
  brought it to 42.1 ps with four SLVT clock cells. The earliest port
  register, `u_expiry_merge.g_buffer[2].credit_q`, stands 45.7 ps before
  the mean at SS against the limit of 47.06 (t13's first sign-off). The
  next placement should end each segment on a flop of the register tree.
- The flow's repair at global route reads slew on its own estimate: one net
  (`net12683`) came out at 343.1 ps against 320 in sign-off's extraction
  and needed the slew stage. A slew margin in the flow's repair would take
  the stage's work back into the flow.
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
  seventh pass on; the flow now stops routing after nine passes and leaves
  the rest to the routing repair (the ninth pass took 20 to 1).
- The warning revision: the specification, interface and model cover it
  (170 model tests pass, both revisions), the review of its plan is in the
  design review (W1 to W9), and `eco/warn/` holds its RTL and bench
  patches, which `make warn-sources` applies to copies under
  `build/warn/src`; `make ci-warn` runs its bench at both levels. The
  partition's layout ECO on the frozen base floorplan is built through
  sign-off (run pw5, the fourth RTL form of the compare path): SIGNOFF FAIL
  with 24 checks passed, `frozen` (pins, pin order, outline) among them;
  open are setup -7.9 ps at SS on the compare path (pw3: -30.9), 37 pins
  over the slew limit, the VDD drop (0.80% against 0.75%), and the goals:
  3,131 cells added at synthesis against about 2,200 and 57.1% routed
  against 55%. Each stands in `signoff/pending`. The warn top, the
  hand-off views of both warn levels, the outline-and-pin comparison of
  the revisions (`make check-revisions`, which fails until the warn views
  exist) and release 1.0 are not done. The drop waits on the transport
  firmware team's approval of the warning semantics, and the base revision
  is delivered as well.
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
| `make tmr_store-trim-parasitics`, `tmr_store-trim`, `tmr_store-route-fix`, `tmr_store-vt-parasitics`, `tmr_store-skew`, `tmr_store-slew`, `tmr_store-vt`, `tmr_store-gds` | the stages on the routed top that `make signoff` runs: sign-off's extraction of `6_final`, the hold-cell trim, the routing repair of the nets that the router's checker marks, sign-off's extraction of `7_route`, SLVT clock-path cells for port registers over 40 ps after the mean, larger drivers for pins over their slew limit, the threshold-voltage swaps at hold endpoints under 2 ps, and the GDS of `7_vt` |
| `make warn-sources`, `ci-warn` | the warning revision's RTL and bench: the patches in `eco/warn/` applied to copies under `build/warn/src`, and its bench at both levels |
| `make signoff` | every level from a clean checkout to GDS, sign-off of both levels, the own checks and the hand-off views |
| `make handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of both levels (the SDC with its reference pins written in and checked by a second session), with a manifest, under `build/REV/handoff`; `scripts/check_handoff.py` then checks that the views of each level agree; see `doc/integration.rst` |
| `make check-revisions` | outline and pin shapes of base and warn of each level from their hand-off abstracts (`scripts/check_revisions.py`; seen to fail on an abstract with one pin moved by `tests/cases/moved_pin.py`); it fails until the warn views are built |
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
