"""Copy a hand-off abstract with one signal pin's shapes moved by one track pitch (48 nm).

    python3 tests/cases/moved_pin.py IN.lef OUT.lef [PIN]

scripts/check_revisions.py must then fail on that pin against IN.lef. The first signal pin
is moved unless one is named.
"""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pins = [(match.group(2), match.group(1))
        for match in re.finditer(r"^(\s*PIN (\S+)\s*\n.*?^\s*END \2\s*$)", text, re.S | re.M)]
named = sys.argv[3] if len(sys.argv) > 3 else None
for name, block in pins:
    if (named and name == named) or (not named and "USE SIGNAL" in block):
        break
else:
    sys.exit(f"moved_pin: no pin to move in {source}")


def shift(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(1).split())
    return f"RECT {x1 + 0.048:.3f} {y1:.3f} {x2 + 0.048:.3f} {y2:.3f} ;"


moved = re.sub(r"RECT\s+([-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+)\s*;", shift, block)
if moved == block:
    sys.exit(f"moved_pin: pin {name} has no RECT")
open(target, "w").write(text.replace(block, moved, 1))
print(f"pin {name} moved east by 0.048 um")
