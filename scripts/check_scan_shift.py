#!/usr/bin/env python3
"""Scan shift simulation through every chain of the tmr_partition and tmr_store netlists."""

import argparse
import gzip
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBRARY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
LIBRARY_FLAVOURS = ("LVT", "SLVT", "RVT")
MEMORY = "fakeregfile_64x64"
CHAINS = 8
TOP_OF = {"partition": "tmr_partition", "store": "tmr_store"}
DRIVER_OF = {"partition": "scan_shift_partition", "store": "scan_shift_store"}
PHYSICAL_TYPES = "CORE_SPACER CORE_WELLTAP CORE_ENDCAP CORE_ANTENNACELL"


class CheckError(Exception):
    pass


def run(command, log, timeout):
    """Run a tool with its output in log; a time-out or a non-zero exit is an error."""
    started = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")
    return time.monotonic() - started


# Netlists

def netlist_from(path, work, timeout=900):
    """A Verilog netlist as given, or one written from an OpenROAD database without its physical cells."""
    if not path.is_file():
        raise CheckError(f"missing {path}")
    if path.suffix != ".odb":
        return path
    if shutil.which("openroad") is None:
        raise CheckError("openroad not found, so no netlist can be written from " + str(path))
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / (path.stem + ".v")
    netlist.unlink(missing_ok=True)
    script = work / (path.stem + "_write_netlist.tcl")
    script.write_text(
        f"read_db {path}\n"
        "set physical {}\n"
        "foreach library [[ord::get_db] getLibs] {\n"
        "  foreach master [$library getMasters] {\n"
        f"    if {{[$master getType] in {{{PHYSICAL_TYPES}}} || [string match DECAP* [$master getName]]}} {{\n"
        "      lappend physical [$master getName]\n"
        "    }\n"
        "  }\n"
        "}\n"
        f"write_verilog -remove_cells $physical {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], work / (path.stem + "_write_netlist.log"),
        timeout)
    if not netlist.is_file() or netlist.stat().st_size == 0:
        raise CheckError(f"openroad wrote no netlist from {path}")
    return netlist


NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def netlist_tokens(text, source):
    items = []
    for match in NETLIST_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"{source}:{line}: unexpected {match.group()!r}")
        items.append((kind, match.group()))
    return items


def constant_bits(text):
    width, _, value = text.partition("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise CheckError(f"constant {text} holds x or z")
    number = int(digits, base)
    return [f"constant:{(number >> index) & 1}" for index in reversed(range(int(width)))]


class NetlistParser:
    def __init__(self, text, source):
        self.items = netlist_tokens(text, source)
        self.position = 0
        self.source = source

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise CheckError(f"{self.source}: unexpected end of file")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise CheckError(f"{self.source}: expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def range(self):
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        return high, low

    def bits(self, module):
        """A connection as bit names, most significant first."""
        if self.peek() == "{":
            self.take("{")
            found = []
            while True:
                found += self.bits(module)
                if self.take() == "}":
                    return found
        kind, value = self.items[self.position]
        self.position += 1
        if kind == "constant":
            return constant_bits(value)
        if kind not in ("name", "escaped"):
            raise CheckError(f"{self.source}: unexpected {value!r} in a connection of {module.name}")
        if self.peek() == "[":
            high, low = self.range()
        elif module.widths.get(value):
            high, low = module.widths[value]
        else:
            return [value]
        step = -1 if high >= low else 1
        return [f"{value}[{index}]" for index in range(high, low + step, step)]

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take())
            found[module.name] = module
            while self.take() != ";":
                pass
            while self.peek() != "endmodule":
                self.statement(module)
            self.take("endmodule")
        return found

    def statement(self, module):
        word = self.take()
        if word in ("input", "output", "inout", "wire"):
            width = self.range() if self.peek() == "[" else None
            while True:
                name = self.take()
                module.widths[name] = width
                if word != "wire":
                    module.ports[name] = word
                if self.take() == ";":
                    return
        if word == "assign":
            left = self.bits(module)
            self.take("=")
            right = self.bits(module)
            self.take(";")
            if len(left) != len(right):
                raise CheckError(f"{self.source}: assign of {len(right)} bits to {len(left)} in {module.name}")
            module.assigns += list(zip(left, right))
            return
        master = word
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.bits(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def read_netlist(path):
    return NetlistParser(path.read_text(), path.name).modules()


def memory_pins(path):
    """Port directions and widths of the memory model."""
    text = path.read_text()
    pins = {}
    for direction, high, low, name in re.findall(
            r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", text):
        pins[name] = (direction, (int(high), int(low)) if high else None)
    if not pins:
        raise CheckError(f"no ports found in {path}")
    return pins


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+|\\', re.DOTALL)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_group(text, start):
    """The group that begins at start, parsed into attributes and subgroups."""
    tokens = []
    depth = 0
    for match in LIBERTY_TOKEN.finditer(text, start):
        token = match.group()
        if token.isspace() or token.startswith("/*") or token in ("\\\n", "\\"):
            continue
        tokens.append(token)
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                break
    position = 0

    def parse():
        nonlocal position
        kind = tokens[position]
        position += 1
        arguments = []
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
        group = Group(kind, arguments)
        if tokens[position] != "{":
            raise CheckError(f"Liberty group {kind} has no body")
        position += 1
        while tokens[position] != "}":
            name = tokens[position]
            following = tokens[position + 1]
            if following == ":":
                value = tokens[position + 2].strip('"')
                position += 3
                if tokens[position] == ";":
                    position += 1
                group.attributes[name] = value
            elif following == "(":
                close = tokens.index(")", position)
                if close + 1 < len(tokens) and tokens[close + 1] == "{":
                    group.groups.append(parse())
                else:
                    position = close + 1
                    if tokens[position] == ";":
                        position += 1
            else:
                raise CheckError(f"unparsed Liberty text near {name} {following}")
        position += 1
        return group

    return parse()


def read_cells(names):
    """Liberty cell groups of the named masters, from the kit's libraries."""
    wanted = set(names)
    cells = {}
    files = sorted(path for group in LIBRARY_GROUPS for flavour in LIBRARY_FLAVOURS
                   for path in LIBRARY_DIR.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
    if not files:
        raise CheckError(f"no ASAP7 libraries under {LIBRARY_DIR}")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = liberty_group(text, match.start())
    return cells


EXPRESSION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_]*)|(?P<constant>[01])|(?P<symbol>[!'()*&+|^]))")


class Expression:
    """A Liberty function, as Verilog text and as a Python evaluator."""

    def __init__(self, text):
        self.text = text
        self.items = []
        position = 0
        while position < len(text):
            match = EXPRESSION_TOKEN.match(text, position)
            if match is None:
                if text[position:].strip() == "":
                    break
                raise CheckError(f"unparsed Liberty function {text!r}")
            position = match.end()
            self.items.append((match.lastgroup, match.group(match.lastgroup)))
        self.position = 0
        self.tree = self.either()
        if self.position != len(self.items):
            raise CheckError(f"unparsed Liberty function {text!r}")

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def either(self):
        tree = self.product()
        while self.peek() in ("+", "|", "^"):
            operator = "^" if self.items[self.position][1] == "^" else "|"
            self.position += 1
            tree = (operator, tree, self.product())
        return tree

    def product(self):
        tree = self.factor()
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.position += 1
            tree = ("&", tree, self.factor())
        return tree

    def factor(self):
        if self.position >= len(self.items):
            raise CheckError(f"unparsed Liberty function {self.text!r}")
        kind, value = self.items[self.position]
        self.position += 1
        if value == "!":
            tree = ("~", self.factor())
        elif value == "(":
            tree = self.either()
            if self.peek() != ")":
                raise CheckError(f"unparsed Liberty function {self.text!r}")
            self.position += 1
        elif kind == "name":
            tree = ("pin", value)
        elif kind == "constant":
            tree = ("constant", int(value))
        else:
            raise CheckError(f"unparsed Liberty function {self.text!r}")
        while self.peek() == "'":
            self.position += 1
            tree = ("~", tree)
        return tree

    def names(self, tree=None):
        tree = self.tree if tree is None else tree
        if tree[0] == "pin":
            return {tree[1]}
        if tree[0] == "constant":
            return set()
        return set().union(*(self.names(part) for part in tree[1:]))

    def verilog(self, tree=None):
        tree = self.tree if tree is None else tree
        if tree[0] == "pin":
            return tree[1]
        if tree[0] == "constant":
            return f"1'b{tree[1]}"
        if tree[0] == "~":
            return f"~({self.verilog(tree[1])})"
        return f"({self.verilog(tree[1])} {tree[0]} {self.verilog(tree[2])})"

    def value(self, inputs, tree=None):
        tree = self.tree if tree is None else tree
        if tree[0] == "pin":
            return inputs[tree[1]]
        if tree[0] == "constant":
            return tree[1]
        if tree[0] == "~":
            return 1 - self.value(inputs, tree[1])
        left, right = self.value(inputs, tree[1]), self.value(inputs, tree[2])
        return {"&": left & right, "|": left | right, "^": left ^ right}[tree[0]]


class Cell:
    """What the chain trace and the model need of one Liberty cell."""

    def __init__(self, name, group):
        self.name = name
        self.group = group
        self.pins = {}
        self.functions = {}
        for pin in group.find("pin"):
            direction = pin.attributes.get("direction")
            if direction not in ("input", "output"):
                continue
            for pin_name in pin.arguments:
                self.pins[pin_name] = direction
                if direction == "output" and "function" in pin.attributes:
                    self.functions[pin_name] = Expression(pin.attributes["function"])
                if "three_state" in pin.attributes:
                    raise CheckError(f"{name}: tristate outputs are not modelled")
        self.flop = (group.find("ff") or [None])[0]
        self.latch = (group.find("latch") or [None])[0]
        self.gate = group.attributes.get("clock_gating_integrated_cell")
        self.inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        self.outputs = [pin for pin, direction in self.pins.items() if direction == "output"]
        self.repeater = self.repeater_parity()
        self.scan = self.scan_parity()
        self.latch_data = Expression(self.latch.attributes["data_in"]).names() if self.latch else set()

    def state(self):
        return self.flop or self.latch

    def output_parity(self, pin):
        """Inversion from the state to an output pin: 0, 1, or None if the pin is not a copy of it."""
        state = self.state()
        function = self.functions.get(pin)
        if state is None or function is None or not function.names() <= set(state.arguments):
            return None
        first, second = state.arguments
        values = [function.value({first: bit, second: 1 - bit}) for bit in (0, 1)]
        return {(0, 1): 0, (1, 0): 1}.get(tuple(values))

    def repeater_parity(self):
        """0 for a buffer, 1 for an inverter, None for any other cell."""
        if self.state() or self.gate or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = self.functions.get(self.outputs[0])
        if function is None:
            return None
        pin = self.inputs[0]
        values = tuple(function.value({pin: bit}) for bit in (0, 1))
        return {(0, 1): 0, (1, 0): 1}.get(values)

    def scan_parity(self):
        """Inversion from SI to the state with SE high, for a scan flop, else None."""
        if self.flop is None or "SI" not in self.pins or "SE" not in self.pins:
            return None
        next_state = Expression(self.flop.attributes["next_state"])
        others = sorted(next_state.names() - {"SI", "SE"})
        seen = set()
        for other in range(1 << len(others)):
            inputs = {name: (other >> index) & 1 for index, name in enumerate(others)}
            inputs["SE"] = 1
            seen.add(tuple(next_state.value({**inputs, "SI": bit}) for bit in (0, 1)))
        if seen == {(0, 1)}:
            return 0
        if seen == {(1, 0)}:
            return 1
        raise CheckError(f"{self.name}: SI does not set the state while SE is high")

    def model(self):
        ports = self.inputs + self.outputs
        lines = [f"module {self.name} ({', '.join(ports)});"]
        lines += [f"  input {pin};" for pin in self.inputs]
        lines += [f"  output {pin};" for pin in self.outputs]
        if self.gate:
            lines += self.gate_model()
        elif self.state():
            lines += self.state_model()
        for pin in self.outputs:
            if pin in self.functions:
                lines.append(f"  assign {pin} = {self.functions[pin].verilog()};")
            elif not self.gate:
                raise CheckError(f"{self.name}: output {pin} has no function")
        lines.append("endmodule")
        return "\n".join(lines)

    def gate_model(self):
        if self.gate != "latch_posedge_precontrol":
            raise CheckError(f"{self.name}: clock gate of kind {self.gate} is not modelled")
        roles = {}
        for pin in self.group.find("pin"):
            for role in ("clock", "enable", "test", "out"):
                if pin.attributes.get(f"clock_gate_{role}_pin") == "true":
                    roles[role] = pin.arguments[0]
        if set(roles) != {"clock", "enable", "test", "out"}:
            raise CheckError(f"{self.name}: clock gate pins not found")
        return [
            "  reg enable_state;",
            f"  always_latch if (!{roles['clock']}) enable_state <= {roles['enable']} | {roles['test']};",
            f"  assign {roles['out']} = {roles['clock']} & enable_state;",
        ]

    def state_model(self):
        state = self.state()
        first, second = state.arguments
        attribute = state.attributes
        lines = [f"  reg {first};", f"  wire {second};"]
        clear = Expression(attribute["clear"]).verilog() if "clear" in attribute else None
        preset = Expression(attribute["preset"]).verilog() if "preset" in attribute else None
        both = {"L": "1'b0", "H": "1'b1"}
        first_both = both.get(attribute.get("clear_preset_var1"), "1'b0")
        second_both = both.get(attribute.get("clear_preset_var2"), f"~{first_both}")
        if clear and preset:
            lines.append(f"  assign {second} = (({clear}) & ({preset})) ? {second_both} : ~{first};")
        else:
            lines.append(f"  assign {second} = ~{first};")
        if self.flop is not None:
            lines.append(f"  wire clock_edge = {Expression(attribute['clocked_on']).verilog()};")
            lines.append(f"  wire next_state = {Expression(attribute['next_state']).verilog()};")
            events = ["posedge clock_edge"]
            if clear:
                lines.append(f"  wire clear_state = {clear};")
                events.append("posedge clear_state")
            if preset:
                lines.append(f"  wire preset_state = {preset};")
                events.append("posedge preset_state")
            lines.append(f"  always @({' or '.join(events)})")
            lines.append("    " + self.priority(clear, preset, first, first_both, "next_state"))
        else:
            enable = Expression(attribute["enable"]).verilog()
            data = Expression(attribute["data_in"]).verilog()
            lines.append("  always_latch")
            lines.append("    " + self.priority(clear, preset, first, first_both, data, enable))
        return lines

    @staticmethod
    def priority(clear, preset, state, both, data, enable=None):
        steps = []
        if clear and preset:
            steps.append(f"if (({clear}) & ({preset})) {state} <= {both};")
        if clear:
            steps.append(f"if ({clear}) {state} <= 1'b0;")
        if preset:
            steps.append(f"if ({preset}) {state} <= 1'b1;")
        steps.append(f"if ({enable}) {state} <= {data};" if enable else f"{state} <= {data};")
        return " else ".join(steps)


def empty_model(name):
    """A physical cell with no logic pins."""
    return f"module {name};\nendmodule"


# Chain trace

class Level:
    """Nets, drivers and loads of one netlist module."""

    def __init__(self, module, modules, cells, memory):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.drives = {}
        for master, name, pins in module.instances:
            directions = self.directions(master, modules, cells, memory)
            for pin, bits in pins.items():
                for index, bit in self.pin_bits(master, pin, bits, modules, memory):
                    direction = directions.get(pin)
                    if direction is None:
                        raise CheckError(f"{module.name}: {master} has no pin {pin} (instance {name})")
                    net = self.find(bit)
                    if direction == "output":
                        self.drives[(name, pin, index)] = net
                    else:
                        self.loads.setdefault(net, []).append((master, name, pin, index))

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    @staticmethod
    def directions(master, modules, cells, memory):
        if master in cells:
            return cells[master].pins
        if master in modules:
            return {pin: "output" if kind == "output" else "input" for pin, kind in modules[master].ports.items()}
        if master == MEMORY:
            return {pin: kind for pin, (kind, _) in memory.items()}
        return {}

    @staticmethod
    def pin_bits(master, pin, bits, modules, memory):
        width = None
        if master in modules:
            width = modules[master].widths.get(pin)
        elif master == MEMORY and pin in memory:
            width = memory[pin][1]
        if width is None:
            if len(bits) > 1:
                raise CheckError(f"{len(bits)} bits on the single pin {pin} of {master}")
            return [(None, bit) for bit in bits]
        high, low = width
        step = -1 if high >= low else 1
        indexes = list(range(high, low + step, step))
        if len(indexes) != len(bits):
            raise CheckError(f"{len(bits)} bits on the {len(indexes)}-bit pin {pin} of {master}")
        return list(zip(indexes, bits))


class Tracer:
    def __init__(self, modules, cells, memory):
        self.modules = modules
        self.cells = cells
        self.memory = memory
        self.levels = {}
        self.traced = {}

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = Level(self.modules[name], self.modules, self.cells, self.memory)
        return self.levels[name]

    def endpoints(self, level, net, end):
        """Chain elements that a net reaches through buffers and inverters, with their inversion."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, parity = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end:
                found.append(("end", None, None, parity))
            for master, name, pin, index in level.loads.get(current, []):
                cell = self.cells.get(master)
                if cell is not None:
                    if cell.repeater is not None:
                        output = level.drives.get((name, cell.outputs[0], None))
                        if output is not None:
                            queue.append((output, parity ^ cell.repeater))
                    elif pin == "SI" and cell.scan is not None:
                        found.append(("flop", master, name, parity))
                    elif pin in cell.latch_data:
                        found.append(("latch", master, name, parity))
                elif master in self.modules and pin == "scan_in":
                    found.append(("module", master, (name, index), parity))
        return found

    def chain(self, module_name, chain):
        """Flop stages, inversion parity, flop instances and a summary of one chain of a module."""
        key = (module_name, chain)
        if key in self.traced:
            return self.traced[key]
        level = self.level(module_name)
        module = self.modules[module_name]
        if module.widths.get("scan_in") is None or module.widths.get("scan_out") is None:
            raise CheckError(f"{module_name} has no scan_in and scan_out buses")
        net = level.find(f"scan_in[{chain}]")
        end = level.find(f"scan_out[{chain}]")
        stages, parity, latches = 0, 0, 0
        flops, parts = [], []
        visited = set()
        while True:
            found = self.endpoints(level, net, end)
            if len(found) == 1 and found[0][0] == "end" and not stages:
                raise CheckError(f"{module_name} chain {chain}: scan_in reaches scan_out through no flop")
            if len(found) != 1:
                names = ", ".join(f"{kind} {name}" for kind, _, name, _ in found) or "nothing"
                raise CheckError(f"{module_name} chain {chain}: net {net} reaches {names}, expected exactly one chain element")
            kind, master, name, hop_parity = found[0]
            parity ^= hop_parity
            if kind == "end":
                break
            if name in visited:
                raise CheckError(f"{module_name} chain {chain} runs through {name} twice")
            visited.add(name)
            if kind == "module":
                instance, index = name
                sub_stages, sub_parity, _, _ = self.chain(master, index)
                stages += sub_stages
                parity ^= sub_parity
                parts.append(f"{instance} chain {index} ({sub_stages})")
                net = level.drives.get((instance, "scan_out", index))
                if net is None:
                    raise CheckError(f"{module_name}: {instance} scan_out[{index}] drives nothing")
                continue
            cell = self.cells[master]
            output = None
            for pin in cell.outputs:
                if cell.output_parity(pin) is not None and (name, pin, None) in level.drives:
                    output = pin
            if output is None:
                raise CheckError(f"{module_name} chain {chain}: {name} ({master}) drives no net from its state")
            parity ^= cell.output_parity(output)
            if kind == "flop":
                parity ^= cell.scan
                stages += 1
                flops.append(name)
            else:
                latches += 1
            net = level.drives[(name, output, None)]
        summary = f"{len(flops)} flops"
        if latches:
            summary += f", {latches} lockup latches"
        if parts:
            summary += ", then " + ", ".join(parts)
        self.traced[key] = (stages, parity, flops, summary)
        return self.traced[key]

    def scan_flops(self, module_name):
        return {name for master, name, _ in self.modules[module_name].instances
                if master in self.cells and self.cells[master].scan is not None}


# Simulation

def pattern_for(lengths, seed):
    """Per cycle, one bit for each chain, for three lengths of the longest chain.

    Random bits show a wrong length or inversion, which a short repeating pattern can hide.
    """
    generator = random.Random(seed)
    cycles = 3 * max(lengths) + 8
    return [[generator.getrandbits(1) for _ in lengths] for _ in range(cycles)]


def write_pattern(path, pattern):
    with open(path, "w") as handle:
        for bits in pattern:
            handle.write(f"{sum(bit << index for index, bit in enumerate(bits)):02x}\n")


def read_trace(path, cycles):
    if not path.is_file():
        raise CheckError(f"the simulation wrote no trace {path}")
    lines = path.read_text().split()
    if len(lines) != cycles:
        raise CheckError(f"{path} holds {len(lines)} cycles, expected {cycles}")
    values = []
    for number, line in enumerate(lines, 1):
        if not re.fullmatch(r"[0-9a-f]{2}", line):
            raise CheckError(f"{path}:{number}: unparsed line {line!r}")
        values.append(int(line, 16))
    return [[(value >> chain) & 1 for chain in range(CHAINS)] for value in values]


def compare(pattern, trace, chain, length, parity):
    """Errors of one chain, and the latency and inversion that the output shows if it is not the traced one."""
    def mismatches(delay, inversion):
        return (cycle for cycle in range(delay - 1, len(trace))
                if trace[cycle][chain] != pattern[cycle - delay + 1][chain] ^ inversion)

    count = sum(1 for _ in mismatches(length, parity))
    checked = len(trace) - length + 1
    observed = None
    if count:
        candidates = ((delay, inversion) for delay in range(1, len(trace) // 2) for inversion in (0, 1))
        observed = next((pair for pair in candidates if next(mismatches(*pair), None) is None), None)
    return count, checked, observed


def verilator_build(level, files, work, jobs, timeout):
    if shutil.which("verilator") is None:
        raise CheckError("verilator not found")
    build = work / "obj"
    shutil.rmtree(build, ignore_errors=True)
    command = [
        "verilator", "--binary", "--timing", "--top-module", DRIVER_OF[level],
        "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-PINMISSING",
        "-Wno-TIMESCALEMOD", "-O1", "-CFLAGS", "-O1", "-j", str(jobs), "--Mdir", str(build),
        "-o", "scan_shift", *map(str, files),
    ]
    seconds = run(command, work / "verilator.log", timeout)
    binary = build / "scan_shift"
    if not binary.is_file():
        raise CheckError(f"verilator built no {binary}")
    return binary, seconds


def check_level(level, netlists, args, tracer, cells_file):
    work = args.out / TOP_OF[level]
    work.mkdir(parents=True, exist_ok=True)
    top = TOP_OF[level]

    lengths, parities = [], []
    print(f"{top}: chains traced in {', '.join(path.name for path in netlists)}")
    chained = set()
    for chain in range(CHAINS):
        stages, parity, flops, summary = tracer.chain(top, chain)
        lengths.append(stages)
        parities.append(parity)
        chained.update(flops)
        print(f"  chain {chain}: {stages} stages, {'inverted' if parity else 'not inverted'} ({summary})")
    missing = tracer.scan_flops(top) - chained
    if missing:
        raise CheckError(f"{top}: {len(missing)} scan flops on no chain, for example {sorted(missing)[0]}")

    pattern = pattern_for(lengths, seed=args.seed)
    pattern_file = work / "pattern.hex"
    trace_file = work / "trace.hex"
    write_pattern(pattern_file, pattern)
    trace_file.unlink(missing_ok=True)

    files = [cells_file, args.memory, *reversed(netlists), args.driver]
    binary, build_seconds = verilator_build(level, files, work, args.jobs, args.build_timeout)
    simulate = [str(binary), f"+cycles={len(pattern)}", f"+pattern={pattern_file}", f"+trace={trace_file}",
                "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    run_seconds = run(simulate, work / "simulation.log", args.run_timeout)
    log_text = (work / "simulation.log").read_text()
    if f"SCAN SHIFT DONE {len(pattern)} cycles" not in log_text:
        raise CheckError(f"the simulation of {top} did not finish, see {work / 'simulation.log'}")
    trace = read_trace(trace_file, len(pattern))
    print(f"  built in {build_seconds:.0f} s, {len(pattern)} shift cycles at 100 MHz in {run_seconds:.0f} s")

    failed = []
    for chain in range(CHAINS):
        count, checked, observed = compare(pattern, trace, chain, lengths[chain], parities[chain])
        verdict = "pass" if count == 0 else "FAIL"
        line = f"  chain {chain}: {verdict}, {checked} bits checked, {count} wrong"
        if observed:
            line += f"; output matches a chain of {observed[0]} stages, {'inverted' if observed[1] else 'not inverted'}"
        elif count:
            line += "; output matches no latency"
        print(line)
        if count:
            failed.append(chain)
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    results = ROOT / "build/base"
    parser.add_argument("--level", choices=("partition", "store", "both"), default="both")
    parser.add_argument("--partition-netlist", type=pathlib.Path,
                        default=results / "tmr_partition/results/6_final.v",
                        help="Verilog netlist, or an OpenROAD database to write one from")
    parser.add_argument("--top-netlist", type=pathlib.Path, default=results / "tmr_store/results/6_final.v")
    parser.add_argument("--memory", type=pathlib.Path, default=ROOT / "sim/fakeregfile_64x64.sv")
    parser.add_argument("--driver", type=pathlib.Path, default=ROOT / "tests/cases/scan_shift_driver.sv")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/checks/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=3600, help="seconds for each Verilator build")
    parser.add_argument("--run-timeout", type=int, default=1800, help="seconds for each simulation")
    args = parser.parse_args()
    args.out = args.out.absolute()

    try:
        for path in (args.memory, args.driver):
            if not path.is_file():
                raise CheckError(f"missing {path}")
        levels = ["partition", "store"] if args.level == "both" else [args.level]
        partition = netlist_from(args.partition_netlist, args.out / "netlists")
        netlists = {"partition": [partition]}
        if "store" in levels:
            netlists["store"] = [netlist_from(args.top_netlist, args.out / "netlists"), partition]

        modules = {}
        for path in set(path for paths in netlists.values() for path in paths):
            for name, module in read_netlist(path).items():
                if name in modules:
                    raise CheckError(f"module {name} is defined twice")
                modules[name] = module
        for level in levels:
            if TOP_OF[level] not in modules:
                raise CheckError(f"no module {TOP_OF[level]} in {', '.join(map(str, netlists[level]))}")

        # cell models for every master that no netlist defines
        masters = {master for module in modules.values() for master, _, _ in module.instances}
        masters -= set(modules) | {MEMORY}
        groups = read_cells(masters)
        cells = {name: Cell(name, group) for name, group in groups.items()}
        models = [cell.model() for cell in cells.values()]
        for name in sorted(masters - set(cells)):
            pins = {pin for module in modules.values() for master, _, found in module.instances
                    if master == name for pin, bits in found.items() if bits}
            if pins:
                raise CheckError(f"no Liberty cell for {name}")
            models.append(empty_model(name))
        args.out.mkdir(parents=True, exist_ok=True)
        cells_file = args.out / "cell_models.v"
        cells_file.write_text("// Models of the ASAP7 cells, written from the kit's Liberty\n"
                              + "\n\n".join(models) + "\n")

        tracer = Tracer(modules, cells, memory_pins(args.memory))
        failed = []
        for level in levels:
            failed += [f"{TOP_OF[level]} chain {chain}"
                       for chain in check_level(level, netlists[level], args, tracer, cells_file)]
    except CheckError as error:
        print(f"check_scan_shift: FAIL, {error}")
        return 1

    if failed:
        print(f"check_scan_shift: FAIL, {', '.join(failed)}")
        return 1
    print(f"check_scan_shift: PASS, {CHAINS} chains at each of {', '.join(TOP_OF[level] for level in levels)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
