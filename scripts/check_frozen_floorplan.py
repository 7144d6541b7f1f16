#!/usr/bin/env python3
"""Compare the macros, rows and supply grid of a layout with the frozen layout it was built on.

    openroad -no_init -exit -python scripts/check_frozen_floorplan.py FROZEN.odb LAYOUT.odb
"""

import collections
import os
import sys

import odb


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"check_frozen_floorplan: no database at {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"check_frozen_floorplan: {path} holds no design")
    return db.getChip().getBlock()


def macros(block):
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        halo = inst.getHalo()
        found[inst.getName()] = (
            inst.getMaster().getName(),
            tuple(inst.getLocation()),
            str(inst.getOrient()),
            inst.isFixed(),
            None if halo is None else (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()),
        )
    return found


def rows(block):
    return collections.Counter(
        (tuple(row.getOrigin()), str(row.getOrient()), row.getSite().getName(), row.getSiteCount(), row.getSpacing())
        for row in block.getRows())


def grid(block):
    shapes = collections.Counter()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    shapes[(net.getName(), "via", via.getName(), tuple(box.getViaXY()))] += 1
                else:
                    shapes[(net.getName(), box.getTechLayer().getName(),
                            box.xMin(), box.yMin(), box.xMax(), box.yMax())] += 1
    return shapes


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    frozen_path, layout_path = sys.argv[1:3]
    frozen, layout = load(frozen_path), load(layout_path)
    print(f"check_frozen_floorplan: {layout_path} against {frozen_path}")
    misses = []

    # macros by name
    frozen_macros, layout_macros = macros(frozen), macros(layout)
    for name in sorted(set(frozen_macros) | set(layout_macros)):
        before, after = frozen_macros.get(name), layout_macros.get(name)
        if before != after:
            misses.append(f"macro {name}: {before} in the frozen layout, {after} now")
    print(f"macros       {len(layout_macros)} of {len(frozen_macros)} compared")
    if not frozen_macros:
        misses.append("the frozen layout holds no macro")

    # rows after the cuts around the macros
    frozen_rows, layout_rows = rows(frozen), rows(layout)
    difference = (frozen_rows - layout_rows) + (layout_rows - frozen_rows)
    print(f"rows         {sum(layout_rows.values())} of {sum(frozen_rows.values())}, "
          f"{sum(difference.values())} differ")
    if difference:
        misses.append(f"{sum(difference.values())} rows differ, for example {next(iter(difference))}")

    # supply grid, shape by shape
    frozen_grid, layout_grid = grid(frozen), grid(layout)
    lost, added = frozen_grid - layout_grid, layout_grid - frozen_grid
    print(f"supply grid  {sum(layout_grid.values())} shapes and vias of {sum(frozen_grid.values())}, "
          f"{sum(lost.values())} lost, {sum(added.values())} added")
    if lost or added:
        example = next(iter(lost or added))
        misses.append(f"supply grid: {sum(lost.values())} shapes lost and {sum(added.values())} added, "
                      f"for example {example}")

    for miss in misses:
        print(f"MISS  {miss}")
    if misses:
        print(f"check_frozen_floorplan: FAIL, {len(misses)} misses")
        sys.exit(1)
    print("check_frozen_floorplan: PASS")


if __name__ == "__main__":
    main()
