#!/usr/bin/env python3
"""Memory clock structure of a gate-level netlist: rclk through buffers, wclk through one inverter."""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67|CKBUFx\w+)_ASAP7_75t_[LRS]L?$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_[LRS]L?$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1"}

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of file")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} at token {self.position}")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def expression(self):
        """A connection as a list of bit names, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        kind, value = self.items[self.position]
        if kind == "constant":
            self.take()
            return [f"constant:{value}"]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"unexpected {value!r} in a connection")
        name = self.take()
        if self.peek() != "[":
            return [("bus", name)]
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse(text):
    parser = Parser(text)
    modules = {}
    while parser.peek() is not None:
        parser.take("module")
        module = {"name": parser.take(), "ports": {}, "wires": {}, "cells": [], "assigns": []}
        modules[module["name"]] = module
        parser.skip_to(";")
        while parser.peek() != "endmodule":
            word = parser.take()
            if word in DECLARATIONS:
                width = None
                if parser.peek() == "[":
                    parser.take("[")
                    high = int(parser.take())
                    parser.take(":")
                    low = int(parser.take())
                    parser.take("]")
                    width = (high, low)
                while True:
                    name = parser.take()
                    module["wires"][name] = width
                    if word in ("input", "output", "inout"):
                        module["ports"][name] = word
                    if parser.take() == ";":
                        break
            elif word == "assign":
                left = parser.expression()
                parser.take("=")
                right = parser.expression()
                parser.take(";")
                module["assigns"].append((left, right))
            else:
                cell = {"type": word, "pins": {}}
                if parser.peek() == "#":
                    raise NetlistError(f"parameterized instance of {word} is not expected in a mapped netlist")
                cell["name"] = parser.take()
                parser.take("(")
                while parser.peek() != ")":
                    parser.take(".")
                    pin = parser.take()
                    parser.take("(")
                    cell["pins"][pin] = parser.expression() if parser.peek() != ")" else []
                    parser.take(")")
                    if parser.peek() == ",":
                        parser.take(",")
                parser.take(")")
                parser.take(";")
                module["cells"].append(cell)
        parser.take("endmodule")
    return modules


def expand(module, bits):
    result = []
    for bit in bits:
        if isinstance(bit, tuple):
            name = bit[1]
            if name not in module["wires"]:
                raise NetlistError(f"undeclared net {name}")
            width = module["wires"][name]
            if width is None:
                result.append(name)
            else:
                high, low = width
                step = -1 if high >= low else 1
                result += [f"{name}[{index}]" for index in range(high, low + step, step)]
        else:
            result.append(bit)
    return result


def drivers(module):
    """Driver of every bit: ('port', name), ('cell', cell, pin) or ('assign', source bit)."""
    table = {}

    def add(bit, driver):
        if bit in table:
            raise NetlistError(f"net {bit} has more than one driver")
        table[bit] = driver

    for name, direction in module["ports"].items():
        if direction == "input":
            for bit in expand(module, [("bus", name)]):
                add(bit, ("port", name))
    for left, right in module["assigns"]:
        left_bits = expand(module, left)
        right_bits = expand(module, right)
        if len(left_bits) != len(right_bits):
            raise NetlistError(f"assign of {len(right_bits)} bits to {len(left_bits)}")
        for target, source in zip(left_bits, right_bits):
            add(target, ("assign", source))
    for cell in module["cells"]:
        for pin, bits in cell["pins"].items():
            if pin in OUTPUT_PINS:
                for bit in expand(module, bits):
                    add(bit, ("cell", cell, pin))
    return table


def trace(module, table, bit, clock, leaf_types):
    """Number of inversions from the clock port to bit, or a reason why the path is not clean."""
    inversions = 0
    path = []
    for _ in range(10000):
        driver = table.get(bit)
        if driver is None:
            return None, f"{bit} has no driver"
        if driver[0] == "port":
            if driver[1] != clock:
                return None, f"reaches port {driver[1]}, not {clock}"
            return inversions, " <- ".join(path) or "direct"
        if driver[0] == "assign":
            bit = driver[1]
            continue
        cell = driver[1]
        if cell["type"] not in leaf_types:
            return None, f"driven by instance {cell['name']} of module {cell['type']}"
        if INVERTER.match(cell["type"]):
            inversions += 1
        elif not BUFFER.match(cell["type"]):
            return None, f"passes {cell['type']} {cell['name']}"
        path.append(cell["type"])
        bits = expand(module, cell["pins"].get("A", []))
        if len(bits) != 1:
            return None, f"{cell['name']} has no single A input"
        bit = bits[0]
    return None, f"loop behind {bit}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", type=pathlib.Path,
                        default=ROOT / "build/base/tmr_partition/results/1_2_yosys.v")
    parser.add_argument("--top", default="tmr_partition")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--memory", default="fakeregfile_64x64")
    parser.add_argument("--count", default=16, type=int, help="memory instances expected")
    args = parser.parse_args()

    if not args.netlist.is_file():
        sys.exit(f"check_memory_clocks: FAIL, no netlist {args.netlist}")
    try:
        modules = parse(args.netlist.read_text())
        if args.top not in modules:
            raise NetlistError(f"no module {args.top}")
        module = modules[args.top]
        if module["ports"].get(args.clock) != "input":
            raise NetlistError(f"{args.top} has no input {args.clock}")
        table = drivers(module)
        leaf_types = {cell["type"] for cell in module["cells"]} - set(modules)
        memories = [cell for cell in module["cells"] if cell["type"] == args.memory]

        misses = []
        if len(memories) != args.count:
            misses.append(f"{len(memories)} instances of {args.memory}, expected {args.count}")
        for memory in sorted(memories, key=lambda cell: cell["name"]):
            for pin, wanted in (("rclk", 0), ("wclk", 1)):
                bits = expand(module, memory["pins"].get(pin, []))
                if len(bits) != 1:
                    misses.append(f"{memory['name']} {pin} is not connected to one net")
                    continue
                inversions, detail = trace(module, table, bits[0], args.clock, leaf_types)
                if inversions is None:
                    misses.append(f"{memory['name']} {pin}: {detail}")
                elif inversions != wanted:
                    misses.append(f"{memory['name']} {pin}: {inversions} inversions, expected {wanted} ({detail})")
                else:
                    print(f"{memory['name']} {pin}: {inversions} inversion(s), {detail}")
    except (NetlistError, ValueError) as error:
        sys.exit(f"check_memory_clocks: FAIL, cannot read {args.netlist}: {error}")

    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        sys.exit(f"check_memory_clocks: FAIL, {len(misses)} misses")
    print(f"check_memory_clocks: PASS, {len(memories)} memories")


if __name__ == "__main__":
    main()
