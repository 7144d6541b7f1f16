# Fenghuang-TMR

Fenghuang-TMR is the retransmission timer store of an 800G RDMA NIC. The block,
`tmr_store`, keeps a 16-bit retransmit deadline for each of 32,768 connections,
compares all of them against their rate class's time every 64 cycles, and
reports each armed deadline that has passed on a 24-bit expiry stream. The
entries live in eight instances of one hardened partition, `tmr_partition`,
with 16 two-clock 64x64 register files each (128 in all), around a central strip
that carries the shared logic and the 576-bit receive bus passing through from
west to east. It is built on ASAP7 at 1.0625 GHz (941.2 ps).

![routed top](runs/img/tmr_store_t10_routed_small.png)

The picture is the routed top (run t10): the eight partitions in two rows, the
central strip between them with the two bus stages at its ends and the shared
logic at its centre, and the bus pins on the west and east edges. The routed
partition is pictured in [runs/partition_first_route.rst](runs/partition_first_route.rst).

**Status.** The block is not signed off. The partition `tmr_partition`
(base revision) is signed off: its complete `signoff run` on the routed and
hold-fixed database gives SIGNOFF PASS (run p6, commit 91e98b7, and again as
run p7 with the bench of commit 37362d3, 28 checks; and from a clean checkout
of commit 783e32a by `make signoff`, 27 checks, the lock not being found
there). The top's latest run (t10, flow of commit 0ba0347) routes to GDS
with no router violation. Its complete `signoff run` on that database with
the power grid's V6 vias respaced (`7_via`) passes 24 checks, clocks, drc,
lvs, routing, gatesim and ir among them (static drop 1.54% against the
top's 1.75%, an estimate), and meets hold at every corner. It fails on setup
(-6.1 ps at SS on 10 endpoints from `expiry_ready`) and on the slew of 5 pins on four nets that
cross the channels between the partitions (338.3 ps against 320), and
`equiv` and `rtl` stay open on their 'tool:' rows. Each miss stands in
`signoff/pending`; see [runs/top_t10.rst](runs/top_t10.rst), and
[runs/top_t9.rst](runs/top_t9.rst), [runs/top_t8.rst](runs/top_t8.rst) and
[runs/top_t7.rst](runs/top_t7.rst) for the runs before. The scripted ECO for
such misses (`make tmr_store-eco`) ran on t7 and did not complete (643 router
violations); `make signoff` signs off `7_via`. The RTL is frozen at commit
818e711 (see "RTL freeze" in the specification), and the bench's coverage is
checked on every landing. The figures below come from the runs named in
[runs/index.rst](runs/index.rst), at the commits given there.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS with OCV | 941.2 ps, slack >= 0 | partition +14.8 ps (sign-off, extracted); top -6.1 ps on 10 endpoints (sign-off of 7_via; t9: -35.3 ps, t7: met); flat met (0.0 ps at SS) | p7, 37362d3; t10, 0ba0347 |
| hold at SS and FF | slack >= 0 | partition +18.7 ps at SS, +6.8 ps at FF (sign-off); top met at every corner and mode (sign-off of 7_via; t9: -3.3 ps at FF on 2 endpoints); flat -1.3 ps at SS in func and -11.1 ps at SS in shift on `scan_in[1]` into the APB chain's first register (its port budget counts from another register than sign-off's), +12.8 ps at FF through partition pins | p7; t10 |
| rearm accepted per cycle | 1.0 | 1.0 | bench workload, 510244c |
| expiry delivered per cycle | 1.0 | 1.0 | bench workload, 510244c |
| sweep of all entries | 64 cycles (at most 128) | 64 cycles | bench workload, 510244c |
| rearm visible to the sweep | within 6 cycles | 4, or 5 after a port wait | bench race, 510244c |
| clear written after its read | within 5 cycles | 4.5 | bench race, 510244c |
| port budgets | rearm in 470, expiry out 425, bus 510 each way, APB 4.0 ns | in the constraints; sign-off `sdc` passes at the partition, early sign-off at the top | p6; CI |
| SLVT share | at most 28% of cells | 6.77% of the block's cells | p7, t10 (`make check-vt-mix`) |
| partition utilization | 51% base, 55% with the drop | 51.3% routed, outline 109.512 x 122.580 um frozen | p6, 91e98b7 |
| block outline | rectangle, 1.6 to 1 | 500 x 312.5 um, 1.600 | t4, 592bca0 |
| plain channels | at most 12 um | 10.1 um | t2, a94be1f |
| pin edges | bus west in, east out; rearm and expiry north; APB and scan south | as specified, every pin on its layer's tracks (`scripts/check_top_floorplan.py`) | t6, e0c0670 |
| layers | partition M1 to M6, top M1 to M7, M8 and M9 power | sign-off `routing` passes at both levels | p7; t10 |
| static IR drop | 2.5% per rail (0.75% partition, 1.75% top) | partition 0.65%; top 1.53% VDD, 1.54% VSS (both estimates: scaled typical memory view) | p7; t7 to t10 |
| partition size | 27,500 cells planned | 23,090 after synthesis, 24,057 placed | p6 |
| top size | 17,000 cells planned | 19,896 placed, 2,998 um2 at sign-off | t10 |

## What is open

- Top sign-off, with each miss and its figure in `signoff/pending` (run t10,
  `7_via`): setup -6.1 ps at SS on 10 endpoints from `expiry_ready`, whose
  path carries the HB4 that the flow's 30 ps of extra input hold put there,
  and 5 pins over the slew limit (worst 338.3 ps against 320) on four channel
  nets that run 126 to 129 um of M7 and 60 to 100 um more to loads in the edge
  channels, from BUFx12f drivers. [runs/top_t10.rst](runs/top_t10.rst) gives
  the causes and the next steps. Port skew passed in t10 with no margin
  (t9: 13 registers of the last bus stage 1 to 2 ps over).
- The scripted ECO (`make tmr_store-eco`: clock edits, slew repair, delay
  cells at the hold endpoints, detailed route of the changed nets, with a
  retry on DRT-1231) ran on t7 and did not complete: its detailed route
  ended with 643 violations, most of them spacing to the supply rails, and
  setup -149.6 ps at SS on the flow's extraction (see
  [runs/top_t7.rst](runs/top_t7.rst)). The cause is not analysed.
- The flow times the port budgets from one register picked for both
  corners, and its estimates of the clock branches differ from the routed
  extraction by up to 35 ps; it asks the rearm, expiry and bus inputs for
  30 ps and the scan lockup latches for 30 ps more hold than sign-off does,
  rather than repairing against a one-corner reference on routed
  parasitics. On the rearm and expiry inputs that margin now costs setup.
- Two items stay open as 'tool:' rows in `signoff/pending`: `equiv` and
  `rtl` at the top read the 64 partition `scan_in` pins behind the flow's
  lockup latches as changed macro inputs, because `[[inserted]]` takes ports
  only (tried again with signoff 1.6d in runs t7 to t10). The project's own checks
  stand in: `scripts/check_top_floorplan.py` traces every chain through those
  latches, and the scan-shift simulation shifts every chain of both levels.
- The V6 vias are respaced on the routed database (`make tmr_store-via-fix`);
  `pdn.tcl` still builds them 34 nm apart.
- Own checks on the routed top (run t10): flat timing fails on one input
  path, `scan_in[1]` into `u_apb_bridge.access_address[1]` (hold -1.3 ps at
  SS in func, -11.1 ps in shift), which sign-off passes: flat timing counts
  the partitions' flops into the registers' mean, so its port budgets count
  from another register. Setup is met flat, and paths through partition
  pins have +12.8 ps of hold at FF. Scan shift, Vt mix (6.77% SLVT) and the
  clock trees pass; the hold-buffer count is recorded.
- `make signoff` was run from a clean clone of commit 783e32a (t8's flow),
  as root with an empty HOME: it rebuilt the partition from synthesis to its
  hold ECO (SIGNOFF PASS, 27 checks; the lock, which lives outside the
  repository, was not found there) and the top to `7_via`, whose sign-off
  repeated t8's figures to the last digit (setup -17.239 ps, hold -33.008
  ps at FF, 26 slew pins). Its own checks gave t8's results (flat timing
  fails as recorded, the rest pass), it wrote the hand-off views of both
  levels, and it ended with make's error for the failing items, as it
  should; 265 minutes at a lower priority beside other runs. The flow at
  the latest commit (t10's) has not been run from a clean checkout.
- The warning revision (`warn`), which comes as a patch in `eco/`.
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
levels, the partition through placement with its floorplan check, and the
early sign-off of both levels.

| target | what it does |
|---|---|
| `make synth-partition`, `floorplan-partition`, `place-partition`, `cts-partition`, `route-partition`, `finish-partition` | partition flow stages, to GDS |
| `make signoff-partition` | the complete sign-off run of the partition |
| `make timing-partition`, `check-partition`, `early-partition` | setup report, floorplan check, early sign-off |
| `make tmr_store-partition-views` | the partition's abstract and timing views for the top |
| `make tmr_store-synth`, `tmr_store-place`, `tmr_store-cts`, `tmr_store-grt`, `tmr_store-route`, `tmr_store-final` | top flow stages, to GDS |
| `make tmr_store-eco-parasitics`, `tmr_store-eco`, `tmr_store-via-fix` | sign-off's extraction of the routed top, the scripted ECO on it, the power-grid via respacing and the GDS again |
| `make signoff` | every level from a clean checkout to GDS, sign-off of both levels, the own checks and the hand-off views |
| `make handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of both levels, with a manifest, under `build/REV/handoff` |
| `make tmr_store-early`, `tmr_store-check-floorplan` | early sign-off and floorplan check of the top |
| `make checks` | scan shift through every chain, flat timing, Vt mix, clock tree, hold buffers |
| `make formal`, `xprop`, `memclocks` | merge proof, four-state check after reset, memory clock check |

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the bench of `tmr_store` |
| `model/` | Python reference model with its tests and studies |
| `sim/` | simulation model of the memory macro |
| `formal/` | proof of the write merge |
| `flow/` | constraints and flow hooks of each level |
| `signoff/` | sign-off configurations and locked limits |
| `scripts/` | the project's own checks |
| `runs/` | run table and records |
