#!/usr/bin/env python3
"""Consistency of one level's hand-off views (make handoff): the same ports, widths and
directions in the abstract, every Liberty view and the netlist; every port that the SDC of
each mode names exists; each Liberty pin has timing arcs, except the clocks and the unread
inputs and constant outputs that the level's sign-off configuration allows; the manifest's
checksums match the files.

The views come from different sessions and tools (write_abstract_lef, write_timing_model,
the flow's netlist, the resolved SDC), so a port lost or renamed in one of them is what this
looks for. It prints one PASS or FAIL line per item and exits 1 on any failure."""

import argparse
import fnmatch
import hashlib
import pathlib
import re
import sys
import tomllib

from check_top_floorplan import Report

CORNERS = ("slow", "fast", "typical")
MODES = ("func", "shift")
POWER_USES = ("POWER", "GROUND")
ROOT = pathlib.Path(__file__).resolve().parent.parent


def read(path):
    if not path.is_file():
        raise SystemExit(f"check_handoff: FAIL, missing {path}")
    return path.read_text()


def expand(name, msb, lsb):
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def lef_ports(text, cell):
    """{bit name: direction} of the signal pins, and the set of supply pins."""
    macro = re.search(rf"^MACRO {re.escape(cell)}\n(.*?)^END {re.escape(cell)}", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"check_handoff: FAIL, no MACRO {cell} in the abstract")
    signals, supplies = {}, set()
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", macro.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in POWER_USES:
            supplies.add(name)
            continue
        if not direction:
            raise SystemExit(f"check_handoff: FAIL, abstract pin {name} has no DIRECTION")
        signals[name] = direction.group(1).lower()
    return signals, supplies


def liberty_ports(text, cell):
    """{bit name: direction}, the bit names without a timing group, and the clock pins."""
    types = {}
    for name, body in re.findall(r'type \("?([^")]+)"?\) \{(.*?)\}', text, re.S):
        width = re.search(r"bit_from : (\d+);.*?bit_to : (\d+);", body, re.S)
        if not width:
            raise SystemExit(f"check_handoff: FAIL, Liberty type {name} has no bit_from and bit_to")
        types[name] = (int(width.group(1)), int(width.group(2)))
    start = re.search(rf'cell ?\("?{re.escape(cell)}"?\) \{{', text)
    if not start:
        raise SystemExit(f"check_handoff: FAIL, no cell {cell} in the Liberty view")
    ports, untimed, clocks = {}, [], set()
    # Walk the cell's groups by brace depth: pins directly in the cell or inside a bus.
    position, depth, stack = start.end(), 1, []
    pattern = re.compile(r'(\w+) ?\("?([^")]*)"?\) \{|\{|\}|(\w+) : ([^;]+);')
    while depth and position < len(text):
        match = pattern.search(text, position)
        if not match:
            break
        position = match.end()
        token = match.group(0)
        if match.group(1):
            depth += 1
            stack.append({"kind": match.group(1), "name": match.group(2), "timing": 0, "attrs": {}})
        elif token == "{":
            depth += 1
            stack.append({"kind": "", "name": "", "timing": 0, "attrs": {}})
        elif token == "}":
            depth -= 1
            if not stack:
                break
            group = stack.pop()
            if group["kind"] == "timing" and stack:
                for outer in stack:
                    outer["timing"] += 1
            if group["kind"] == "pin":
                direction = group["attrs"].get("direction")
                if direction is None:
                    raise SystemExit(f"check_handoff: FAIL, Liberty pin {group['name']} has no direction")
                ports[group["name"]] = direction
                if group["attrs"].get("clock") == "true":
                    clocks.add(group["name"])
                elif not group["timing"]:
                    untimed.append(group["name"])
            elif group["kind"] == "bus":
                bus_type = group["attrs"].get("bus_type")
                if bus_type not in types:
                    raise SystemExit(f"check_handoff: FAIL, Liberty bus {group['name']} has no type")
                bits = expand(group["name"], *types[bus_type])
                missing = [bit for bit in bits if bit not in ports]
                if missing:
                    raise SystemExit(f"check_handoff: FAIL, Liberty bus {group['name']} lacks pins {missing[:4]}")
        elif stack:
            stack[-1]["attrs"][match.group(3)] = match.group(4).strip().strip('"')
    return ports, untimed, clocks


def verilog_ports(text, cell):
    module = re.search(rf"^module {re.escape(cell)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise SystemExit(f"check_handoff: FAIL, no module {cell} in the netlist")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(1), re.M):
        for name in (part.strip() for part in names.split(",")):
            bits = expand(name, int(msb), int(lsb)) if msb else [name]
            for bit in bits:
                ports[bit] = direction
    return ports


def allowed_untimed(config, ports):
    """Bit names of the unread inputs and constant outputs that the sign-off configuration
    allows; a bus's name means every bit, as in the configuration."""
    allowed = set()
    for entry in tomllib.loads(read(config)).get("allow", []):
        if entry.get("what") not in ("unread_input", "constant_output"):
            continue
        for name in entry["names"]:
            bits = [bit for bit in ports if bit == name or re.fullmatch(re.escape(name) + r"\[\d+\]", bit)]
            if not bits:
                raise SystemExit(f"check_handoff: FAIL, {config} allows {name}, which is no port")
            allowed.update(bits)
    return allowed


def glob_pattern(pattern):
    """An SDC port pattern, where brackets are a bus index and * the only wildcard, for fnmatch."""
    return "".join("[[]" if char == "[" else "[]]" if char == "]" else char for char in pattern)


def sdc_patterns(text):
    patterns = []
    for group in re.findall(r"get_ports \{([^}]*)\}|get_ports (\S+?)\]", text):
        patterns.extend((group[0] or group[1]).split())
    return patterns


def compare(report, label, reference, other):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(bit for bit in set(reference) & set(other) if reference[bit] != other[bit])
    report.check(not (missing or extra or turned),
                 f"{label}: {len(other)} ports"
                 + (f", missing {missing[:4]} ({len(missing)})" if missing else "")
                 + (f", extra {extra[:4]} ({len(extra)})" if extra else "")
                 + (f", other direction {turned[:4]} ({len(turned)})" if turned else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=pathlib.Path, help="a level's hand-off folder, named after its cell")
    parser.add_argument("--cell", help="the cell name (default: the folder's name)")
    parser.add_argument("--config", type=pathlib.Path,
                        help="the level's sign-off configuration (default: signoff/CELL.toml)")
    args = parser.parse_args()
    cell = args.cell or args.folder.name
    folder = args.folder
    report = Report()

    lef, supplies = lef_ports(read(folder / f"{cell}.lef"), cell)
    report.check(bool(lef), f"abstract {cell}.lef: {len(lef)} signal ports")
    report.check(supplies == {"VDD", "VSS"}, f"abstract supply pins {sorted(supplies)} (expected VDD, VSS)")
    compare(report, f"netlist {cell}.v against the abstract", lef, verilog_ports(read(folder / f"{cell}.v"), cell))
    allowed = allowed_untimed(args.config or ROOT / "signoff" / f"{cell}.toml", lef)
    for corner in CORNERS:
        ports, untimed, clocks = liberty_ports(read(folder / f"{cell}_{corner}.lib"), cell)
        # write_timing_model lists the supply pins as plain inputs
        report.check(supplies <= set(ports), f"Liberty {cell}_{corner}.lib lists the supply pins {sorted(supplies)}")
        signals = {name: direction for name, direction in ports.items() if name not in supplies}
        compare(report, f"Liberty {cell}_{corner}.lib against the abstract", lef, signals)
        report.check(bool(clocks), f"Liberty {cell}_{corner}.lib clock pins {sorted(clocks)}")
        unexpected = sorted(set(untimed) - supplies - allowed)
        report.check(not unexpected,
                     f"Liberty {cell}_{corner}.lib: {len(set(untimed) - supplies)} signal pins without a timing arc, "
                     + (f"not allowed unread or constant: {unexpected[:6]} ({len(unexpected)})" if unexpected
                        else "each an allowed unread input or constant output"))
    for mode in MODES:
        text = read(folder / f"{cell}_{mode}.sdc")
        patterns = sdc_patterns(text)
        unmatched = sorted({p for p in patterns if not any(fnmatch.fnmatchcase(bit, glob_pattern(p)) for bit in lef)})
        report.check(bool(patterns) and not unmatched,
                     f"constraints {cell}_{mode}.sdc: {len(set(patterns))} port names, "
                     + (f"unmatched {unmatched}" if unmatched else "each matches a port"))
        report.check("/opt/signoff" not in text and "at_mean_arrival" not in text,
                     f"constraints {cell}_{mode}.sdc stand without the sign-off command's sdc.tcl")

    manifest = read(folder / "MANIFEST.txt")
    listed = dict((name, digest) for digest, name in re.findall(r"^([0-9a-f]{64})  (\S+)$", manifest, re.M))
    present = sorted(path.name for path in folder.iterdir() if path.name != "MANIFEST.txt")
    wrong = [name for name in present
             if listed.get(name) != hashlib.sha256((folder / name).read_bytes()).hexdigest()]
    report.check(sorted(listed) == present and not wrong,
                 f"MANIFEST.txt: {len(listed)} checksums for {len(present)} files"
                 + (f", differing {wrong}" if wrong else ""))

    print(f"check_handoff: {cell}, {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
