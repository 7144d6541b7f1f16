"""Copy a placed tmr_partition database with one west-column macro turned to R0.

    openroad -no_init -exit -python tests/cases/rotated_macro.py IN.odb OUT.odb

scripts/check_floorplan.py must then fail on the orientation of that macro.
"""

import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))
turned = macros[0]
left, bottom = turned.getBBox().xMin(), turned.getBBox().yMin()
turned.setPlacementStatus("PLACED")
turned.setOrient("R0")
turned.setLocation(left, bottom)
turned.setPlacementStatus("FIRM")
print(f"{turned.getName()} turned to R0")

odb.write_db(db, target)
