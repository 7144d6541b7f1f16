#!/usr/bin/env python3
"""SLVT share of the standard cells of tmr_partition, tmr_store and the whole block, under OpenROAD's Python."""

import argparse
import pathlib
import re
import sys

import odb

ROOT = pathlib.Path(__file__).resolve().parent.parent
# the specification's limit
MAX_SLVT_PCT = 28.0
PARTITION_MASTER = "tmr_partition"
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ENDCAP", "CORE_ANTENNACELL"}
PHYSICAL_NAMES = ("FILL", "DECAP", "TAPCELL")


def count(path):
    """Cells by flavour, physical-only cells, and instances of each macro master."""
    if not path.is_file():
        sys.exit(f"check_vt_mix: FAIL, missing {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"check_vt_mix: FAIL, {path} holds no block")
    block = chip.getBlock()

    flavours = {name: 0 for name in FLAVOURS.values()}
    physical = 0
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            macros[name] = macros.get(name, 0) + 1
            continue
        if master.getType() in PHYSICAL_TYPES or name.startswith(PHYSICAL_NAMES):
            physical += 1
            continue
        match = SUFFIX.search(name)
        if match is None:
            sys.exit(f"check_vt_mix: FAIL, {path.name}: no threshold flavour in the name of {name}")
        flavours[FLAVOURS[match.group(1)]] += 1
    if not sum(flavours.values()):
        sys.exit(f"check_vt_mix: FAIL, {path} has no standard cells")
    return block.getName(), flavours, physical, macros


def share(flavours):
    return 100.0 * flavours["SLVT"] / sum(flavours.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--partition", type=pathlib.Path,
                        default=ROOT / "build/base/tmr_partition/results/6_final.odb")
    parser.add_argument("--top", type=pathlib.Path,
                        default=ROOT / "build/base/tmr_store/results/6_final.odb")
    args = parser.parse_args()

    partition_name, partition, partition_physical, partition_macros = count(args.partition)
    top_name, top, top_physical, top_macros = count(args.top)
    if partition_name != PARTITION_MASTER:
        sys.exit(f"check_vt_mix: FAIL, {args.partition} holds {partition_name}, not {PARTITION_MASTER}")
    copies = top_macros.get(PARTITION_MASTER, 0)
    if not copies:
        sys.exit(f"check_vt_mix: FAIL, {args.top} has no {PARTITION_MASTER} instance")

    # The block counts every partition copy with the top's own cells.
    block = {name: copies * partition[name] + top[name] for name in partition}
    rows = [
        (partition_name, partition, partition_physical),
        (top_name, top, top_physical),
        (f"block ({copies} x {partition_name} + {top_name})", block, copies * partition_physical + top_physical),
    ]

    print(f"{'level':<40} {'cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>6} {'SLVT %':>7} {'excluded':>9}")
    misses = []
    for name, flavours, physical in rows:
        percent = share(flavours)
        print(f"{name:<40} {sum(flavours.values()):>8} {flavours['SLVT']:>8} {flavours['LVT']:>8} "
              f"{flavours['RVT']:>6} {percent:>7.2f} {physical:>9}")
        if percent > MAX_SLVT_PCT:
            misses.append(f"{name} {percent:.2f}%")
    print(f"not counted: fill, tap and decap cells, and the macros {', '.join(sorted({**partition_macros, **top_macros}))}")

    if misses:
        print(f"check_vt_mix: FAIL, SLVT above {MAX_SLVT_PCT}%: {', '.join(misses)}")
        sys.exit(1)
    print(f"check_vt_mix: PASS, block SLVT {share(block):.2f}% (at most {MAX_SLVT_PCT}%)")


if __name__ == "__main__":
    main()
