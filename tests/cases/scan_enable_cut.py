#!/usr/bin/env python3
"""Copy of a netlist with the SE pin of one scan flop tied low, a bad input for check_scan_shift.py."""

import re
import sys

USAGE = "usage: scan_enable_cut.py IN.v OUT.v [INSTANCE]"

if len(sys.argv) not in (3, 4):
    sys.exit(USAGE)
text = open(sys.argv[1]).read()

flops = list(re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
if not flops:
    sys.exit("scan_enable_cut: no scan flop in the netlist")
if len(sys.argv) == 4:
    chosen = [flop for flop in flops if flop.group(1).lstrip("\\") == sys.argv[3].lstrip("\\")]
    if not chosen:
        sys.exit(f"scan_enable_cut: no scan flop {sys.argv[3]}")
    flop = chosen[0]
else:
    # The middle flop of the file then loads its functional D input while the chain shifts.
    flop = flops[len(flops) // 2]

pins, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", flop.group(2))
if count != 1:
    sys.exit(f"scan_enable_cut: {flop.group(1)} has no SE pin")
start, end = flop.span(2)
open(sys.argv[2], "w").write(text[:start] + pins + text[end:])
print(f"scan_enable_cut: SE of {flop.group(1)} tied low")
