#!/usr/bin/env python3
"""Outline and pins of two revisions of one level (base and warn) from their hand-off abstracts.

    python3 scripts/check_revisions.py BASE.lef WARN.lef [--cell NAME]

A chip team swaps one revision's views for the other's without moving anything, so the two
abstracts must give the same macro size, origin, symmetry and class, the same pins with the
same direction and use, and the same port shapes on every pin, layer by layer and rectangle by
rectangle, as exact decimals. Obstructions are not compared, since they follow the cells
inside. It prints one PASS or FAIL line per item and exits 1 on any failure; a file that
cannot be read, a macro that is missing and a LEF statement it does not know fail too.
"""

import argparse
import decimal
import pathlib
import re
import sys

from check_top_floorplan import Report

# statements of a pin's PORT that this reads; any other statement there fails
PORT_STATEMENTS = ("LAYER", "RECT", "CLASS")
# outline statements that both abstracts must hold
REQUIRED = ("CLASS", "SIZE")


def macro_body(text, cell, source):
    names = re.findall(r"^MACRO (\S+)\s*$", text, re.M)
    if cell is None:
        if len(names) != 1:
            raise SystemExit(f"check_revisions: FAIL, {source} holds {len(names)} macros, name one with --cell")
        cell = names[0]
    found = re.search(rf"^MACRO {re.escape(cell)}\s*\n(.*?)^END {re.escape(cell)}\s*$", text, re.S | re.M)
    if not found:
        raise SystemExit(f"check_revisions: FAIL, no MACRO {cell} in {source}")
    return cell, found.group(1)


def statement(body, keyword):
    found = re.findall(rf"^\s*{keyword}\s+([^;]*);", body, re.M)
    return " ".join(found[0].split()) if len(found) == 1 else ("missing" if not found else "repeated")


def port_shapes(pin, body, source):
    """Sorted (layer, rectangle in um, exact decimals) pairs of every PORT of a pin."""
    shapes = []
    ports = re.findall(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", body, re.S | re.M)
    if not ports:
        raise SystemExit(f"check_revisions: FAIL, pin {pin} in {source} has no PORT")
    for port in ports:
        layer = None
        for line in port.split(";"):
            words = line.split()
            if not words:
                continue
            if words[0] not in PORT_STATEMENTS:
                raise SystemExit(f"check_revisions: FAIL, pin {pin} in {source}: unread statement {line.strip()!r}")
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    raise SystemExit(f"check_revisions: FAIL, pin {pin} in {source}: RECT before any LAYER")
                try:
                    corners = tuple(decimal.Decimal(value) for value in words[1:])
                except decimal.InvalidOperation:
                    raise SystemExit(f"check_revisions: FAIL, pin {pin} in {source}: unread {line.strip()!r}")
                if len(corners) != 4:
                    raise SystemExit(f"check_revisions: FAIL, pin {pin} in {source}: RECT of {len(corners)} numbers")
                shapes.append((layer, corners))
    return sorted(shapes)


def read_abstract(path, cell):
    path = pathlib.Path(path)
    if not path.is_file():
        raise SystemExit(f"check_revisions: FAIL, missing {path}")
    text = path.read_text()
    cell, body = macro_body(text, cell, path)
    outline = {key: statement(body, key) for key in ("CLASS", "SIZE", "ORIGIN", "SYMMETRY", "FOREIGN")}
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        pins[name] = {
            "direction": statement(pin_body, "DIRECTION"),
            "use": statement(pin_body, "USE"),
            "shapes": port_shapes(name, pin_body, path),
        }
    if not pins:
        raise SystemExit(f"check_revisions: FAIL, no pins in {path}")
    return cell, outline, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("base")
    parser.add_argument("other")
    parser.add_argument("--cell")
    args = parser.parse_args()
    report = Report()
    base_cell, base_outline, base_pins = read_abstract(args.base, args.cell)
    other_cell, other_outline, other_pins = read_abstract(args.other, args.cell or base_cell)
    report.check(base_cell == other_cell, f"macro {base_cell} in both abstracts")
    for key, value in base_outline.items():
        # an abstract may leave ORIGIN, SYMMETRY and FOREIGN out, but not its class or size
        needed = key in REQUIRED
        report.check(value == other_outline[key] and value != "repeated" and not (needed and value == "missing"),
                     f"{key} {value} in {args.base}, {other_outline[key]} in {args.other}")
    only = sorted(set(base_pins) ^ set(other_pins))
    report.check(not only, f"{len(base_pins)} and {len(other_pins)} pins, "
                 f"{len(only)} in one abstract only{': ' + ', '.join(only[:8]) if only else ''}")
    differing = []
    shapes = 0
    for name in sorted(set(base_pins) & set(other_pins)):
        base, other = base_pins[name], other_pins[name]
        shapes += len(base["shapes"])
        if base != other:
            moved = sorted(set(base["shapes"]) ^ set(other["shapes"]))
            differing.append(f"{name} ({base['direction']}/{other['direction']}, "
                             f"{moved[0][0] + ' ' + ' '.join(str(value) for value in moved[0][1]) if moved else 'same shapes'})")
    report.check(not differing, f"{shapes} port shapes compared on the common pins, {len(differing)} pins differ"
                 f"{': ' + '; '.join(differing[:4]) if differing else ''}")
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
