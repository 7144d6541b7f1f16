#!/usr/bin/env python3
"""Copy of a level's hand-off folder with two faults, a bad input for check_handoff.py: one
pin renamed in the slow Liberty view, and the functional SDC naming a port that does not
exist. The manifest is copied unchanged, so its checksum of the Liberty view no longer holds."""

import pathlib
import re
import shutil
import sys

USAGE = "usage: handoff_broken.py HANDOFF_FOLDER OUT_FOLDER (OUT_FOLDER is named after the cell)"
if len(sys.argv) != 3:
    sys.exit(USAGE)
source, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
cell = source.name
if out.name != cell:
    sys.exit(USAGE)
shutil.rmtree(out, ignore_errors=True)
shutil.copytree(source, out)

liberty = out / f"{cell}_slow.lib"
text, count = re.subn(r'pin\("([a-z_]+_valid)"\)', r'pin("\1_renamed")', liberty.read_text(), count=1)
if count != 1:
    sys.exit("handoff_broken: no *_valid pin to rename in the slow Liberty view")
liberty.write_text(text)

sdc = out / f"{cell}_func.sdc"
sdc.write_text(sdc.read_text() + "set_load 4 [get_ports {no_such_port}]\n")
print(f"handoff_broken: {out}: one *_valid pin renamed in {liberty.name}, no_such_port named in {sdc.name}")
