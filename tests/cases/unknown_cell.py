#!/usr/bin/env python3
"""Copy of a tmr_store netlist with one logic cell's master renamed to a cell no library
describes, a bad input for flat_timing.py, which must fail rather than time around it."""

import re
import sys

USAGE = "usage: unknown_cell.py IN.v OUT.v"
if len(sys.argv) != 3:
    sys.exit(USAGE)
text = open(sys.argv[1]).read()
# the first two-input NAND of the netlist
text, count = re.subn(r"^(\s*)NAND2x1_ASAP7_75t_L(\s)", r"\1NAND2x1_NO_SUCH_CELL\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit("unknown_cell: no NAND2x1_ASAP7_75t_L instance to rename")
open(sys.argv[2], "w").write(text)
print("unknown_cell: one NAND2x1_ASAP7_75t_L renamed to NAND2x1_NO_SUCH_CELL")
