# Fenghuang-TMR

Fenghuang-TMR is the retransmission timer store of an 800G RDMA NIC. The block,
`tmr_store`, keeps a 16-bit retransmit deadline for each of 32,768 connections,
compares all of them against their rate class's time every 64 cycles, and
reports each armed deadline that has passed on a 24-bit expiry stream. The
entries live in eight instances of one hardened partition, `tmr_partition`,
with 16 two-clock 64x64 register files each (128 in all), around a central strip
that carries the shared logic and the 576-bit receive bus passing through from
west to east. It is built on ASAP7 at 1.0625 GHz (941.2 ps).

![placed partition](runs/img/tmr_partition_placed.png)

The picture is the placed partition (run p2): four columns of four memories,
with the compare lanes and write registers in the two channels between them
and extraction, merge and FIFO in the central region under the pins.

**Status.** Not signed off. Both levels are synthesized and placed on the
designed floorplan. Clock trees, routing, GDS and a complete `signoff run` are
not done yet. The figures below come from the runs named in
[runs/index.rst](runs/index.rst), at the commits given there.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 941.2 ps at SS, 0.63 V, 100 C | partition WNS +5.2 ps, top +58.5 ps after placement, ideal clocks (estimate: typical-only memory view) | p2, t2, a94be1f |
| hold at SS and FF | met | not run | |
| rearm accepted per cycle | 1.0 | 1.0 | bench workload, 1d645fb |
| expiry delivered per cycle | 1.0 | 1.0 | bench workload, 1d645fb |
| sweep of all entries | 64 cycles (at most 128) | 64 cycles | bench workload, 1d645fb |
| rearm visible to the sweep | within 6 cycles | 4, or 5 after a port wait (by design; race run pins the 4) | bench race, 1d645fb |
| clear written after its read | within 5 cycles | 4.5 | bench race, 1d645fb |
| port budgets | rearm in 470, expiry out 425, bus 510 each way, APB 4.0 ns | in the constraints; early sign-off of both levels | CI |
| SLVT share | at most 28% of cells | 7.8% (partition, placed) | p2, a94be1f |
| partition utilization | 51% base, 55% with the drop | 52.6% placed, not routed | p2, a94be1f |
| block outline | rectangle, 1.6 to 1 | 500 x 312.5 um, 1.600 | t2, a94be1f |
| plain channels | at most 12 um | 10.1 um | t2, a94be1f |
| pin edges | bus west in, east out; rearm and expiry north; APB and scan south | as specified (`scripts/check_top_floorplan.py`) | t2, a94be1f |
| layers | partition M1 to M6, top M1 to M7, M8 and M9 power | as set in the flows | p2, t2 |
| static IR drop | 2.5% per rail | not run | |
| partition size | 27,500 cells planned | 23,106 after synthesis | p1, 9f95693 |
| top size | 17,000 cells planned | 11,861 after synthesis | t2, a94be1f |

## What is open

- Clock trees, routing, GDS and the complete sign-off run at both levels.
- The final partition outline, from the first routed run.
- The warning revision (`warn`), which comes as a patch in `eco/`.
- Three of the 50 mutants drawn survive the bench (the bar is met): the reset
  value of `grouped_index` in the extractor, bit 4 of one class accumulator's
  reset value, and the reset term of the merge's clearing-pass write.
- Scan-shift simulation, flat timing, skew and insertion checks, and the
  hand-off views.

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
| `make synth-partition`, `floorplan-partition`, `place-partition` | partition flow stages |
| `make timing-partition`, `check-partition`, `early-partition` | setup report, floorplan check, early sign-off |
| `make tmr_store-partition-views` | the partition's abstract and timing views for the top |
| `make tmr_store-synth`, `tmr_store-place`, `tmr_store-early` | top flow stages and early sign-off |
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
