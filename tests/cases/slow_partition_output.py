#!/usr/bin/env python3
"""Copy of a tmr_partition netlist with 40 delay cells on exp_valid, a bad input for flat_timing.py."""

import re
import sys

USAGE = "usage: slow_partition_output.py IN.v OUT.v"
STAGES = 40
CELL = "HB4xp67_ASAP7_75t_L"

if len(sys.argv) != 3:
    sys.exit(USAGE)
text = open(sys.argv[1]).read()

start = text.find("module tmr_partition ")
end = text.find("endmodule", start)
if start < 0 or end < 0:
    sys.exit("slow_partition_output: no tmr_partition module")
module = text[start:end]
module, count = re.subn(r"\.(Y|Q|QN)\(exp_valid\)", r".\1(exp_valid_slow_0)", module)
if count != 1:
    sys.exit(f"slow_partition_output: {count} drivers of exp_valid, expected 1")

lines = [f" wire exp_valid_slow_{stage};" for stage in range(STAGES)]
for stage in range(STAGES):
    output = "exp_valid" if stage == STAGES - 1 else f"exp_valid_slow_{stage + 1}"
    lines.append(f" {CELL} exp_valid_slow_cell_{stage} (.A(exp_valid_slow_{stage}), .Y({output}));")
open(sys.argv[2], "w").write(text[:start] + module + "\n".join(lines) + "\n" + text[end:])
print(f"slow_partition_output: {STAGES} x {CELL} on exp_valid")
