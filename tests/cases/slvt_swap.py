#!/usr/bin/env python3
"""Copy of a database with every LVT cell swapped to its SLVT twin, a bad input for check_vt_mix.py."""

import sys

import odb

USAGE = "usage: openroad -no_init -no_splash -exit -python slvt_swap.py IN.odb OUT.odb"

if len(sys.argv) != 3:
    sys.exit(USAGE)

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

swapped = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if not name.endswith("_ASAP7_75t_L") or name.startswith(("TAPCELL", "FILL", "DECAP")):
        continue
    twin = db.findMaster(name[:-1] + "SL")
    if twin is not None and inst.swapMaster(twin):
        swapped += 1

odb.write_db(db, sys.argv[2])
print(f"slvt_swap: {swapped} cells swapped to SLVT")
