"""Copy a tmr_partition database with one macro moved east by one M5 track (48 nm).

    openroad -no_init -exit -python tests/cases/moved_macro.py IN.odb OUT.odb

scripts/check_frozen_floorplan.py must then fail on that macro against IN.odb.
"""

import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
moved = macros[0]
x, y = moved.getLocation()
status = moved.getPlacementStatus()
moved.setPlacementStatus("PLACED")
moved.setLocation(x + 48, y)
moved.setPlacementStatus(status)
print(f"{moved.getName()} moved from {x} {y} to {x + 48} {y}")

odb.write_db(db, target)
