# Fenghuang-TMR

Fenghuang-TMR is the retransmission timer store of an 800G RDMA NIC. The block,
`tmr_store`, keeps a 16-bit retransmit deadline for each of 32,768 connections,
compares all of them against their rate class's time every 64 cycles, and
reports each armed deadline that has passed on a 24-bit expiry stream. The
entries live in eight instances of one hardened partition, `tmr_partition`,
with 16 two-clock 64x64 register files each (128 in all), around a central strip
that carries the shared logic and the 576-bit receive bus passing through from
west to east. It is built on ASAP7 at 1.0625 GHz (941.2 ps).

![routed top](runs/img/tmr_store_t7_routed_small.png)

The picture is the routed top (run t7): the eight partitions in two rows, the
central strip between them with the two bus stages at its ends and the shared
logic at its centre, and the bus pins on the west and east edges. The routed
partition is pictured in [runs/partition_first_route.rst](runs/partition_first_route.rst).

**Status.** The block is not signed off. The partition `tmr_partition`
(base revision) is signed off: its complete `signoff run` on the routed and
hold-fixed database gives SIGNOFF PASS (run p6, commit 91e98b7, and again as
run p7 with the bench of commit 37362d3, 28 checks). The top's second routed
run (t7, flow of commit bfa47c2) routes to GDS with no router violation. Its
complete `signoff run` on that database with the power grid's V6 vias
respaced (`7_via`) passes 23 checks, drc, lvs, routing and gatesim among
them; static drop is 1.54% against the top's 1.75% (an estimate; `ir` failed
only on the two pending rows that nothing was left under, since removed) and
setup is met at every corner. It fails on hold (-15.2 ps at FF on 4 input paths), the slew of 88 pins on nets
that cross the channels between the partitions, the port skew of one register
(47.25 ps against 47.06) and the clock slew of one pin (99.8 ps against 60).
Each miss stands in `signoff/pending`; see [runs/top_t7.rst](runs/top_t7.rst).
A scripted ECO for those misses (`make tmr_store-eco`) ran and did not
complete (643 router violations); `make signoff` signs off `7_via`. The RTL
is frozen at commit 818e711 (see "RTL freeze" in the specification), and the bench's coverage is checked on every landing. The
figures below come from the runs named in [runs/index.rst](runs/index.rst), at
the commits given there.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS with OCV | 941.2 ps, slack >= 0 | partition +14.8 ps (sign-off, extracted); top met, 0.0 ps (sign-off of 7_via); flat met | p7, 37362d3; t7, bfa47c2 |
| hold at SS and FF | slack >= 0 | partition +18.7 ps at SS, +6.8 ps at FF (sign-off); top -4.6 ps at SS, -15.2 ps at FF on 4 input paths (sign-off of 7_via); flat -27.6 ps at SS, -28.5 ps at FF on the same paths, +12.0 ps through partition pins | p7; t7 |
| rearm accepted per cycle | 1.0 | 1.0 | bench workload, 510244c |
| expiry delivered per cycle | 1.0 | 1.0 | bench workload, 510244c |
| sweep of all entries | 64 cycles (at most 128) | 64 cycles | bench workload, 510244c |
| rearm visible to the sweep | within 6 cycles | 4, or 5 after a port wait | bench race, 510244c |
| clear written after its read | within 5 cycles | 4.5 | bench race, 510244c |
| port budgets | rearm in 470, expiry out 425, bus 510 each way, APB 4.0 ns | in the constraints; sign-off `sdc` passes at the partition, early sign-off at the top | p6; CI |
| SLVT share | at most 28% of cells | 6.79% of the block's cells | p7, t7 (`make check-vt-mix`) |
| partition utilization | 51% base, 55% with the drop | 51.3% routed, outline 109.512 x 122.580 um frozen | p6, 91e98b7 |
| block outline | rectangle, 1.6 to 1 | 500 x 312.5 um, 1.600 | t4, 592bca0 |
| plain channels | at most 12 um | 10.1 um | t2, a94be1f |
| pin edges | bus west in, east out; rearm and expiry north; APB and scan south | as specified, every pin on its layer's tracks (`scripts/check_top_floorplan.py`) | t6, e0c0670 |
| layers | partition M1 to M6, top M1 to M7, M8 and M9 power | sign-off `routing` passes at both levels | p7; t7 |
| static IR drop | 2.5% per rail (0.75% partition, 1.75% top) | partition 0.65%; top 1.53% VDD, 1.54% VSS (both estimates: scaled typical memory view) | p7; t7 |
| partition size | 27,500 cells planned | 23,090 after synthesis, 24,057 placed | p6 |
| top size | 17,000 cells planned | 19,536 placed at sign-off, 2,941 um2 | t7 |

## What is open

- Top sign-off, with each miss and its figure in `signoff/pending` (run t7,
  `7_via`): hold on four input paths from `rearm_data[7]` and `expiry_ready`
  (-15.2 ps at FF), 88 pins over the slew limit on nets that cross the 126 um
  channels between the partitions, where no cell may stand, one port register
  0.19 ps beyond the port-skew limit and one clock pin at 99.8 ps of slew. The
  scripted ECO (`make tmr_store-eco`: clock edits, slew repair, delay cells at
  the hold endpoints, detailed route of the changed nets, with a retry on
  DRT-1231) was run for exactly these and did not complete: its detailed
  route ended with 643 violations, most of them spacing to the supply rails,
  and setup -149.6 ps at SS on the flow's extraction (see
  [runs/top_t7.rst](runs/top_t7.rst)). The cause is not analysed.
- The flow itself does not see the channel nets' slew (global-route
  parasitics), and times the port budgets from one register picked for both
  corners, which stood 25 ps off the mean at FF; a slew margin in the flow
  and hold repair against a one-corner reference are the next flow changes.
- Two items stay open as 'tool:' rows in `signoff/pending`: `equiv` and
  `rtl` at the top read the 64 partition `scan_in` pins behind the flow's
  lockup latches as changed macro inputs, because `[[inserted]]` takes ports
  only (tried again with signoff 1.6d in run t7). The project's own checks
  stand in: `scripts/check_top_floorplan.py` traces every chain through those
  latches, and the scan-shift simulation shifts every chain of both levels.
- The V6 vias are respaced on the routed database (`make tmr_store-via-fix`);
  `pdn.tcl` still builds them 34 nm apart.
- Own checks on the routed top: flat timing fails on the same input paths as
  sign-off (hold -28.5 ps at FF on the flow's extraction; its registers' mean
  includes the partitions' flops). Scan shift, Vt mix and the clock trees
  (both modes) pass; the hold-buffer count is recorded.
- `make signoff` has not been run end to end from a clean checkout; each of
  its stages has been run on this machine.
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
