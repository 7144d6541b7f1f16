#!/usr/bin/env python3
"""Copy a register-file Liberty view with its internal power scaled to a target."""

import argparse
import re
import sys


def fail(message):
    print(f"scale_memory_power: {message}", file=sys.stderr)
    sys.exit(1)


def walk(lines):
    """Yield each line with the names of the groups open around it, such as pin(rclk)."""
    stack = []
    for number, line in enumerate(lines, 1):
        yield line, list(stack)
        for match in re.finditer(r"(\w+\s*\([^()]*\))\s*\{|\}", line):
            if match.group(0) == "}":
                if not stack:
                    fail(f"unbalanced brace on line {number}")
                stack.pop()
            else:
                stack.append(re.sub(r"\s+", "", match.group(1)))
    if stack:
        fail("unclosed group at the end of the view")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--clock-pins", default="rclk wclk")
    parser.add_argument("--frequency-ghz", type=float, required=True)
    parser.add_argument("--power-mw", type=float, required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().splitlines()
    text = "\n".join(lines)

    # Energy comes in volts times the load unit, so pF gives pJ.
    load_unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    leakage_unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.eE+-]+)", text, re.M)
    if not load_unit or load_unit.group(1) != "pf" or not leakage_unit or not leakage:
        fail("expected pF loads and a cell leakage in the view")
    leakage_mw = float(leakage.group(1)) * {"uW": 1e-3, "nW": 1e-6, "mW": 1.0}[leakage_unit.group(1)]

    # clock energy of one cycle: both edges of every clock pin
    clock_pins = args.clock_pins.split()
    clock_pj = 0.0
    found = set()
    for line, groups in walk(lines):
        values = re.search(r'values\s*\(\s*"([^"]*)"', line)
        pins = [group[4:-1] for group in groups if group.startswith("pin(")]
        if values and "internal_power()" in groups and pins and pins[-1] in clock_pins:
            clock_pj += max(float(value) for value in values.group(1).split(","))
            found.add(pins[-1])
    if found != set(clock_pins):
        fail(f"no internal power on clock pins {sorted(set(clock_pins) - found)}")

    clock_mw = clock_pj * args.frequency_ghz
    factor = (args.power_mw - leakage_mw) / clock_mw
    if not 0 < factor <= 1:
        fail(f"scale factor {factor:.3f} from {clock_mw:.2f} mW of clock power is out of range")

    # scale every internal-power table, signal pins too
    scaled = 0
    output = []
    for line, groups in walk(lines):
        values = re.search(r'values\s*\(\s*"([^"]*)"', line)
        if values and "internal_power()" in groups:
            numbers = [float(value) * factor for value in values.group(1).split(",")]
            line = line[:values.start(1)] + ", ".join(f"{number:.5f}" for number in numbers) + line[values.end(1):]
            scaled += 1
        output.append(line)
    if scaled == 0:
        fail("no internal-power table found")

    output.insert(1, f"    /* internal power scaled by {factor:.4f} for {args.power_mw} mW at {args.frequency_ghz} GHz */")
    with open(args.target, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"{args.target}: {scaled} tables scaled by {factor:.4f} "
          f"({clock_mw:.2f} mW of clock power, {leakage_mw:.3f} mW of leakage)")


if __name__ == "__main__":
    main()
