#!/usr/bin/env python3
"""Write the bump feed points of tmr_store as [power] sources in signoff/tmr_store.toml."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

BUMP_PITCH_UM = 50.0
PAD_UM = 16.0
POINT_STEP_UM = 4.0
LAYER = "M9"
# VDD and VSS bumps form two interleaved grids, each on the full pitch
FIRST_BUMP_UM = {"VDD": (12.5, 12.5), "VSS": (37.5, 37.5)}
BEGIN = "# Bump feed points, written by flow/tmr_store/bump_sources.py"
END = "# End of bump feed points"

DUMP_TCL = r"""
read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set core [$block getCoreArea]
puts "DUMP core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set layer [$box getTechLayer]
      if {[$layer getName] ne "M9"} { continue }
      puts "DUMP strap $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
}
puts "DUMP end"
"""


def read_straps(odb):
    if not os.path.isfile(odb):
        sys.exit(f"ERROR cannot read {odb}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP_TCL)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                                env=dict(os.environ, BUMP_ODB=odb), capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"ERROR openroad did not run: {error}")
    finally:
        os.unlink(script.name)
    if result.returncode != 0:
        sys.exit(f"ERROR openroad failed on {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")

    core = None
    straps = {"VDD": [], "VSS": []}
    complete = False
    for line in result.stdout.splitlines():
        if not line.startswith("DUMP "):
            continue
        fields = line.split()[1:]
        try:
            if fields[0] == "core":
                core = tuple(map(float, fields[1:5]))
            elif fields[0] == "strap":
                straps[fields[1]].append(tuple(map(float, fields[2:6])))
            elif fields[0] == "end":
                complete = True
            else:
                raise ValueError
        except (ValueError, IndexError, KeyError):
            sys.exit(f"ERROR unparsed line from openroad: {line}")
    if not complete or core is None:
        sys.exit(f"ERROR incomplete dump of {odb}")
    for net, boxes in straps.items():
        if not boxes:
            sys.exit(f"ERROR no {LAYER} straps of {net} in {odb}")
    return core, straps


def feed_points(core, straps):
    points = {}
    bumps = {net: 0 for net in FIRST_BUMP_UM}
    half = PAD_UM / 2
    for net, (x0, y0) in FIRST_BUMP_UM.items():
        points[net] = []
        y = y0
        while y + half <= core[3]:
            x = x0
            while x + half <= core[2]:
                if x - half >= core[0] and y - half >= core[1]:
                    under = []
                    for sx0, sy0, sx1, sy1 in straps[net]:
                        centre = (sx0 + sx1) / 2
                        if x - half <= centre <= x + half:
                            low, high = max(y - half, sy0), min(y + half, sy1)
                            step = low
                            while step <= high + 1e-6:
                                under.append((centre, step))
                                step += POINT_STEP_UM
                    if not under:
                        sys.exit(f"ERROR the {net} bump at ({x}, {y}) covers no {LAYER} strap of its own")
                    points[net].extend(under)
                    bumps[net] += 1
                x += BUMP_PITCH_UM
            y += BUMP_PITCH_UM
    print(f"bumps: {bumps['VDD']} VDD, {bumps['VSS']} VSS, each a {PAD_UM:g} um pad")
    return points


def toml_block(points):
    lines = [BEGIN, "[power]"]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        for x, y in points[net]:
            lines.append(f'  ["{LAYER}", {x:.3f}, {y:.3f}],')
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="a tmr_store database with its power grid")
    parser.add_argument("--config", required=True, help="signoff/tmr_store.toml")
    args = parser.parse_args()

    core, straps = read_straps(args.odb)
    points = feed_points(core, straps)
    block = toml_block(points)

    with open(args.config) as handle:
        text = handle.read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    if pattern.search(text):
        text = pattern.sub(lambda match: block, text)
    else:
        text = text.rstrip("\n") + "\n\n" + block
    with open(args.config, "w") as handle:
        handle.write(text)
    print(f"{len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points written to {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
