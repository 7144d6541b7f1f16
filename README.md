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
of commit 783e32a by `make signoff`, 27 checks, the lock not being found
there). The top's latest run (t11, flow of commits cebcc13 to 3f42387) routes to GDS and
then takes three scripted stages on the routed database: a hold-cell trim,
a routing repair of three named nets, and threshold-voltage swaps of ten
named cells. Its complete `signoff run` on the result with the power grid's
V6 vias respaced (`7_via`) ends SIGNOFF OPEN: every check passes, slack
(setup and hold at every corner and mode), clocks, electrical, routing,
drc, lvs, gatesim and ir among them (static drop 1.54% against the top's
1.75%, an estimate; 27 checks pass), but `equiv` and `rtl`, which stay open on their
'tool:' rows in `signoff/pending`: the command's `[[inserted]]` takes ports
only, so the 64 partition `scan_in` pins behind the flow's lockup latches
read as changed macro inputs. Only SIGNOFF PASS counts, so the top stays
open on those two rows. See [runs/top_t11.rst](runs/top_t11.rst), and
[runs/top_t10.rst](runs/top_t10.rst) back to
[runs/top_t7.rst](runs/top_t7.rst) for the runs before. `make signoff`
from a clean checkout of commit 46d24fc (t11's flow) rebuilt both levels
to the same databases, byte for byte from the top's routed database on,
and its sign-offs and own checks gave t11's results (runs/top_t11.rst,
"Repeated from a clean checkout").
The RTL is frozen at commit 818e711 (see "RTL freeze" in the
specification), and the bench's coverage is checked on every landing. The
figures below come from the runs named in [runs/index.rst](runs/index.rst),
at the commits given there.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS with OCV | 941.2 ps, slack >= 0 | partition +14.8 ps (sign-off, extracted); top met at every corner (sign-off of 7_via: 0.0 ps at SS on two scan lockup latches that borrow, +1.8 ps next; t10: -6.1 ps); flat met (0.0 ps at SS) | p7, 37362d3; t11, cebcc13 |
| hold at SS and FF | slack >= 0 | partition +18.7 ps at SS, +6.8 ps at FF (sign-off); top met at every corner and mode (sign-off of 7_via, worst +1.9 ps at FF, +10.7 ps at SS; t10: +3.7 ps); flat met, +10.7 ps at SS and +0.3 ps at FF in shift after seven RVT swaps on four `scan_in` paths (first pass: -20.7 ps at SS in shift), +12.5 ps at FF through partition pins | p7; t11 |
| rearm accepted per cycle | 1.0 | 1.0 | bench workload, 510244c |
| expiry delivered per cycle | 1.0 | 1.0 | bench workload, 510244c |
| sweep of all entries | 64 cycles (at most 128) | 64 cycles | bench workload, 510244c |
| rearm visible to the sweep | within 6 cycles | 4, or 5 after a port wait | bench race, 510244c |
| clear written after its read | within 5 cycles | 4.5 | bench race, 510244c |
| port budgets | rearm in 470, expiry out 425, bus 510 each way, APB 4.0 ns | in the constraints; sign-off `sdc` passes at the partition, early sign-off at the top | p6; CI |
| SLVT share | at most 28% of cells | 6.77% of the block's cells | p7, t11 (`make check-vt-mix`) |
| partition utilization | 51% base, 55% with the drop | 51.3% routed, outline 109.512 x 122.580 um frozen | p6, 91e98b7 |
| block outline | rectangle, 1.6 to 1 | 500 x 312.5 um, 1.600 | t4, 592bca0 |
| plain channels | at most 12 um | 10.1 um | t2, a94be1f |
| pin edges | bus west in, east out; rearm and expiry north; APB and scan south | as specified, every pin on its layer's tracks (`scripts/check_top_floorplan.py`) | t6, e0c0670 |
| layers | partition M1 to M6, top M1 to M7, M8 and M9 power | sign-off `routing` passes at both levels | p7; t11 |
| static IR drop | 2.5% per rail (0.75% partition, 1.75% top) | partition 0.65%; top 1.53% VDD, 1.54% VSS (both estimates: scaled typical memory view) | p7; t7 to t11 |
| partition size | 27,500 cells planned | 23,090 after synthesis, 24,057 placed | p6 |
| top size | 17,000 cells planned | 19,923 placed, 3,001 um2 at sign-off | t11 |

## What is open

- Top sign-off (run t11, `7_via`): SIGNOFF OPEN on the two 'tool:' rows
  of `signoff/pending`, `equiv` and `rtl`, which read the 64 partition
  `scan_in` pins behind the flow's lockup latches as changed macro inputs,
  because `[[inserted]]` takes ports only (tried again with signoff 1.6d in
  runs t7 to t11). The project's own checks stand in:
  `scripts/check_top_floorplan.py` traces every chain through those
  latches, and the scan-shift simulation shifts every chain of both levels.
- The routing repair and the threshold-voltage swaps take their nets and
  cells by name from the sign-off and own checks of the run before them
  (`top.mk`), which
  holds while the flow repeats exactly; a change upstream of them needs
  their lists read again from a new sign-off. The hold-cell trim finds its
  cells itself.
- The hold ECO of the partition's kind (`make tmr_store-eco`: delay cells
  at the hold endpoints, detailed route of the changed nets) ran on t7 and
  ended with 643 router violations. Run t11 found the likely cause, the
  clock nets' non-default rules, which `eco_route.tcl` now takes off for
  its route; `eco_hold.tcl` was not changed or run again.
- The flow times the port budgets from one register picked for both
  corners, and its estimates of the clock branches differ from the routed
  extraction by up to 35 ps; it asks the rearm, expiry and bus inputs for
  30 ps and the scan lockup latches for 30 ps more hold than sign-off does.
  In t11 that extra hold left HB4 delay cells on the input paths of 11
  endpoints that missed setup at SS; the trim made two of them BUFx4.
- The V6 vias are respaced on the routed database (`make tmr_store-via-fix`);
  `pdn.tcl` still builds them 34 nm apart.
- Own checks on the routed top (run t11, `7_via`, flow of commit 3f42387):
  scan shift, flat timing (hold +0.3 ps at FF in shift at worst), Vt mix
  (6.77% SLVT) and the clock trees pass; the hold-buffer count is recorded.
  Flat timing had failed on four `scan_in` paths (-20.7 ps at SS in shift,
  paths sign-off passed), which took seven RVT swaps. Flat timing and the
  clock-tree check read all three threshold-voltage flavours since t11's
  swaps, and flat timing fails on a cell that no library describes (its
  first t11 run had linked the RVT cell as a black box without failing).
- `make signoff` was run from a clean clone of commit 46d24fc (t11's
  flow), as root with an empty HOME, in 241 minutes, exit status 0: the
  partition signed off again (SIGNOFF PASS, 27 checks; the lock, which
  lives outside the repository, was not found there), the top's four
  stages after routing wrote databases with the same SHA-256 as t11's, its
  sign-off ended SIGNOFF OPEN on the two 'tool:' rows with all 119 report
  figures equal to t11's, the own checks gave t11's results, and the
  hand-off views were written. The hand-off's resolved constraints and
  `scripts/check_handoff.py` came later (commits ccee4f7 to 68fe616) and
  ran on this checkout's databases, which are the same.
- The merge proof's induction step took 189 s of its 240 s time-out in
  that run; the time-out is now 600 s (`formal/formal.mk`).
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
| `make tmr_store-trim-parasitics`, `tmr_store-trim`, `tmr_store-route-fix`, `tmr_store-vt`, `tmr_store-via-fix` | the stages on the routed top that `make signoff` runs: sign-off's extraction of `6_final`, the hold-cell trim, the routing repair, the threshold-voltage swaps, the power-grid via respacing and the GDS again |
| `make tmr_store-eco-parasitics`, `tmr_store-eco` | the hold ECO of run t7 (not part of `make signoff`) |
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
| `flow/` | constraints and flow hooks of each level |
| `signoff/` | sign-off configurations and locked limits |
| `scripts/` | the project's own checks |
| `runs/` | run table and records |
