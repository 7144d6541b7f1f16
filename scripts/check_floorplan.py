#!/usr/bin/env python3
"""Hold a placed tmr_partition database and its flow settings to the floorplan and scan targets.

Run under OpenROAD's Python, from `make check-partition`, or by hand:
    MAX_ROUTING_LAYER=M6 SCAN_CHAINS=8 openroad -no_init -exit -python scripts/check_floorplan.py DATABASE.odb
"""

import argparse
import os
import sys

import odb

MAX_UTILIZATION_PCT = 55.0
CHAIN_SPREAD = 0.10
SIGNAL_TOP_LAYER = "M6"
PIN_LAYERS = {"M4", "M5", "M6"}
SUPPLY_PIN_LAYER = "M6"
COLUMN_ORIENTATIONS = ["MY", "R0", "MY", "R0"]
MACRO_MASTER = "fakeregfile_64x64"
MIN_HALO_UM = 1.0


class Misses:
    def __init__(self):
        self.lines = []

    def add(self, text):
        self.lines.append(text)
        print(f"MISS  {text}")


def setting(name, given):
    value = given if given is not None else os.environ.get(name)
    if value in (None, ""):
        sys.exit(f"check_floorplan: {name} is not set, so the flow's settings cannot be checked")
    return value


def micron(block, value):
    return value / block.getDbUnitsPerMicron()


def utilization(block, misses):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        box = inst.getBBox()
        used += box.getDX() * box.getDY()
    percent = 100.0 * used / core_area
    print(f"utilization  {percent:.1f}% of {micron(block, core.dx()):.3f} x {micron(block, core.dy()):.3f} um")
    if percent > MAX_UTILIZATION_PCT:
        misses.add(f"utilization {percent:.1f}% is above {MAX_UTILIZATION_PCT}%")


def macros_of(block, misses):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 16 or any(inst.getMaster().getName() != MACRO_MASTER for inst in macros):
        misses.add(f"expected 16 {MACRO_MASTER}, found {[inst.getMaster().getName() for inst in macros]}")
    return macros


def keep_outs(block, macros, misses):
    dbu = block.getDbUnitsPerMicron()
    standard = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    for macro in macros:
        halo = macro.getHalo()
        if halo is None:
            misses.add(f"{macro.getName()} has no halo")
            continue
        sides = [halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()]
        if min(sides) < MIN_HALO_UM * dbu:
            misses.add(f"{macro.getName()} halo {[side / dbu for side in sides]} um is under {MIN_HALO_UM} um")
        box = macro.getBBox()
        left, bottom = box.xMin() - halo.xMin(), box.yMin() - halo.yMin()
        right, top = box.xMax() + halo.xMax(), box.yMax() + halo.yMax()
        inside = [inst.getName() for inst in standard
                  if inst.getBBox().xMin() < right and left < inst.getBBox().xMax()
                  and inst.getBBox().yMin() < top and bottom < inst.getBBox().yMax()]
        if inside:
            misses.add(f"{len(inside)} cells in the keep-out of {macro.getName()}, for example {inside[0]}")
    print(f"keep-outs    {len(macros)} macros checked")


def orientations(block, macros, misses):
    columns = {}
    for macro in macros:
        columns.setdefault(macro.getBBox().xMin(), []).append(macro)
    if len(columns) != len(COLUMN_ORIENTATIONS):
        misses.add(f"macros stand in {len(columns)} columns, not {len(COLUMN_ORIENTATIONS)}")
        return
    for number, x in enumerate(sorted(columns)):
        wanted = COLUMN_ORIENTATIONS[number]
        found = sorted({str(macro.getOrient()) for macro in columns[x]})
        print(f"column {number}     x {micron(block, x):.3f} um, {len(columns[x])} macros, {', '.join(found)}")
        if len(columns[x]) != 4:
            misses.add(f"column {number} holds {len(columns[x])} macros, not 4")
        for macro in columns[x]:
            if str(macro.getOrient()) != wanted:
                misses.add(f"{macro.getName()} in column {number} is {macro.getOrient()}, not {wanted}")


def pins(block, misses):
    die = block.getDieArea()
    edges = {}
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        shapes = [(box, box.getTechLayer().getName()) for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not shapes:
            misses.add(f"pin {bterm.getName()} has no shape")
            continue
        for box, layer in shapes:
            if supply:
                if layer != SUPPLY_PIN_LAYER:
                    misses.add(f"supply pin {bterm.getName()} on {layer}, not {SUPPLY_PIN_LAYER}")
                continue
            if layer not in PIN_LAYERS:
                misses.add(f"pin {bterm.getName()} on {layer}, not on {'/'.join(sorted(PIN_LAYERS))}")
            side = ("north" if box.yMax() == die.yMax() else "south" if box.yMin() == die.yMin()
                    else "west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax() else "inside")
            edges.setdefault(side, []).append(bterm.getName())
    print("pins         " + ", ".join(f"{len(names)} {side}" for side, names in sorted(edges.items())))
    for side, names in edges.items():
        if side != "north":
            misses.add(f"{len(names)} signal pins on the {side} side, for example {names[0]}")


def scan_loads(net):
    """SI pins and ports reached from a net through buffers and inverters."""
    found, seen, todo = [], set(), [net]
    while todo:
        current = todo.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        found.extend(bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif name.startswith(("BUF", "INV", "HB")):
                for other in inst.getITerms():
                    if other.isOutputSignal():
                        todo.append(other.getNet())
    return found


def chains(block, count, misses):
    flops = {inst.getName(): inst for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith("ICG")}
    excluded = sorted(name for name, inst in flops.items() if not inst.getMaster().getName().startswith("SDF"))
    on_chain = set()
    lengths = []
    for number in range(count):
        port = block.findBTerm(f"scan_in[{number}]")
        end = f"scan_out[{number}]"
        if port is None or port.getNet() is None:
            misses.add(f"scan_in[{number}] is missing or drives nothing")
            continue
        net, length = port.getNet(), 0
        while True:
            loads = scan_loads(net)
            flops_next = [load for load in loads if not isinstance(load, str)]
            if end in loads and not flops_next:
                break
            if len(flops_next) != 1:
                misses.add(f"chain {number} forks or breaks after {length} flops ({len(flops_next)} SI loads)")
                break
            flop = flops_next[0]
            if flop.getName() in on_chain:
                misses.add(f"chain {number} loops at {flop.getName()}")
                break
            on_chain.add(flop.getName())
            length += 1
            net = flop.findITerm("QN").getNet()
        lengths.append(length)
    print(f"scan chains  {len(lengths)} of {', '.join(map(str, lengths))} flops; "
          f"{len(excluded)} flops without scan")
    if len(lengths) != count:
        misses.add(f"{len(lengths)} chains traced, not {count}")
    if lengths and min(lengths) > 0 and max(lengths) > (1 + CHAIN_SPREAD) * min(lengths):
        misses.add(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {CHAIN_SPREAD:.0%}")
    missing = sorted(set(flops) - on_chain - set(excluded))
    if missing:
        misses.add(f"{len(missing)} scan flops on no chain, for example {missing[0]}")
    for name in excluded:
        print(f"  without scan: {name} ({flops[name].getMaster().getName()})")


def layers(block, top_layer, misses):
    print(f"layers       flow top layer {top_layer}, database {block.getMaxRoutingLayer()}")
    if top_layer != SIGNAL_TOP_LAYER:
        misses.add(f"MAX_ROUTING_LAYER is {top_layer}, not {SIGNAL_TOP_LAYER}")
    tech = block.getDataBase().getTech()
    limit = tech.findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
    stored = block.getMaxRoutingLayer()
    if stored > limit:
        misses.add(f"the database routes signals up to level {stored}, above {SIGNAL_TOP_LAYER}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", nargs="?", default=os.environ.get("CHECK_ODB"))
    parser.add_argument("--top-layer", default=None)
    parser.add_argument("--chains", default=None)
    options = parser.parse_args()
    if not options.database or not os.path.isfile(options.database):
        sys.exit(f"check_floorplan: no database at {options.database}")
    top_layer = setting("MAX_ROUTING_LAYER", options.top_layer)
    chain_count = int(setting("SCAN_CHAINS", options.chains))

    db = odb.dbDatabase.create()
    odb.read_db(db, options.database)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"check_floorplan: {options.database} holds no design")
    block = chip.getBlock()
    print(f"check_floorplan: {options.database}")

    misses = Misses()
    utilization(block, misses)
    macros = macros_of(block, misses)
    keep_outs(block, macros, misses)
    orientations(block, macros, misses)
    pins(block, misses)
    chains(block, chain_count, misses)
    layers(block, top_layer, misses)

    if misses.lines:
        print(f"check_floorplan: FAIL, {len(misses.lines)} misses")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
