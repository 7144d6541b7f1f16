#!/usr/bin/env python3
"""Copy of the top's SPEF in which one partition pin is renamed to no port of the partition,
a bad input for flat_spef.py."""

import re
import sys

USAGE = "usage: spef_foreign_pin.py IN.spef OUT.spef"

if len(sys.argv) != 3:
    sys.exit(USAGE)
text = open(sys.argv[1]).read()
pattern = re.compile(r"^(\*I \S+?:)scan_out\[4\]( O \*D tmr_partition)$", re.M)
text, count = pattern.subn(r"\1no_such_port\2", text, count=1)
if count != 1:
    sys.exit("spef_foreign_pin: no partition pin scan_out[4] in a *CONN section")
open(sys.argv[2], "w").write(text)
print("spef_foreign_pin: one partition pin renamed to no_such_port")
