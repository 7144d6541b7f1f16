#!/usr/bin/env python3
"""Hold the placed tmr_store top and its flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

RATIO = 1.6
CHANNEL_LIMIT_UM = 12.0
PARTITIONS = 8
TOP_SIGNAL_LAYER = "M7"
CENTRE_TOLERANCE_UM = 5.0

# Edge of each port group, first match wins
PIN_EDGES = [
    (r"rxbus_in\[", "west", {"M4", "M6"}),
    (r"rxbus_out\[", "east", {"M4", "M6"}),
    (r"(rearm|expiry)_", "north", {"M5"}),
    (r"(apb|scan)_", "south", {"M5"}),
    (r"core_(clk|rst_n)$", "south", {"M5"}),
]
CENTRED_PORTS = {"core_clk", "core_rst_n"}
SCAN_CHAINS = 8
CHAIN_SPREAD = 0.10
# Flops that stay off the chains: four in each reset synchronizer, the first stage of each data synchronizer
PLAIN_FLOPS = 10

DUMP_TCL = r"""
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc box {b} { return "[um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]" }
puts "DUMP die [box [$block getDieArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "block" : [$master getType]}]
  puts "DUMP inst [$inst getName] $kind [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]]"
}
foreach blockage [$block getBlockages] {
  puts "DUMP blockage [expr {[$blockage isSoft] ? "soft" : "hard"}] [box [$blockage getBBox]]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      puts "DUMP pin [$bterm getName] [[$shape getTechLayer] getName] [box $shape]"
    }
  }
  if {![llength [$bterm getBPins]]} {
    puts "DUMP pin [$bterm getName] NONE 0 0 0 0"
  }
}

# Scan chains, from each scan_in port along SI, lockup latches and partitions to a port.
# Repeaters are looked through. Tokens: F (top flop, with its clock port), L (lockup
# latch), P (partition), O (scan_out port).
proc clock_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set upstream "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set upstream [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set upstream [[$driver findITerm A] getNet]
      }
    }
    set net $upstream
  }
  return none
}
proc chain_loads {net chain} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} { lappend found [list O [$bterm getName] NULL] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] && $pin eq "scan_in\[$chain\]"} {
      lappend found [list P [$inst getName] [[$inst findITerm "scan_out\[$chain\]"] getNet]]
    } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
      lappend found [list F:[clock_port [[$inst findITerm CLK] getNet]] [$inst getName] [[$inst findITerm QN] getNet]]
    } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
      lappend found [list L [$inst getName] [[$inst findITerm Q] getNet]]
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend found {*}[chain_loads $out $chain] }
    }
  }
  return $found
}
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "DUMP chain $chain broken at_port"
    continue
  }
  set net [$bterm getNet]
  set tokens {}
  set seen [dict create]
  while {1} {
    set loads [chain_loads $net $chain]
    if {[llength $loads] != 1} {
      lappend tokens "broken:[llength $loads]"
      break
    }
    lassign [lindex $loads 0] kind name next
    if {[dict exists $seen $name]} {
      lappend tokens loop
      break
    }
    dict set seen $name 1
    lappend tokens [expr {$kind eq "P" ? "P:$name" : $kind}]
    if {$kind eq "O" || $next eq "NULL"} break
    set net $next
  }
  # Runs are folded to keep the line short
  set folded {}
  foreach token $tokens {
    if {[llength $folded] && [lindex $folded end 0] eq $token} {
      lset folded end 1 [expr {[lindex $folded end 1] + 1}]
    } else {
      lappend folded [list $token 1]
    }
  }
  puts "DUMP chain $chain [join [lmap entry $folded {join $entry *}] ,]"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { incr plain_flops }
}
puts "DUMP flops $scan_flops $plain_flops"
puts "DUMP end"
"""


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("PASS " if ok else "FAIL ") + text)
        if not ok:
            self.failures += 1


def read_placed(odb):
    if not os.path.isfile(odb):
        sys.exit(f"ERROR cannot read {odb}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP_TCL)
    try:
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-exit", script.name],
            env=dict(os.environ, CHECK_ODB=odb), capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"ERROR openroad did not run: {error}")
    finally:
        os.unlink(script.name)
    if result.returncode != 0:
        sys.exit(f"ERROR openroad failed on {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")

    placed = {"die": None, "insts": [], "blockages": [], "pins": {}, "chains": {}, "flops": None,
              "complete": False}
    for line in result.stdout.splitlines():
        if not line.startswith("DUMP "):
            continue
        fields = line.split()[1:]
        try:
            if fields[0] == "die":
                placed["die"] = tuple(map(float, fields[1:5]))
            elif fields[0] == "inst":
                name, kind, orient, status = fields[1:5]
                placed["insts"].append((name, kind, orient, status, tuple(map(float, fields[5:9]))))
            elif fields[0] == "blockage":
                placed["blockages"].append((fields[1], tuple(map(float, fields[2:6]))))
            elif fields[0] == "pin":
                placed["pins"].setdefault(fields[1], []).append((fields[2], tuple(map(float, fields[3:7]))))
            elif fields[0] == "chain":
                tokens = []
                for run in fields[2].split(","):
                    token, count = run.rsplit("*", 1)
                    tokens.extend([token] * int(count))
                placed["chains"][int(fields[1])] = tokens
            elif fields[0] == "flops":
                placed["flops"] = (int(fields[1]), int(fields[2]))
            elif fields[0] == "end":
                placed["complete"] = True
            else:
                raise ValueError
        except (ValueError, IndexError):
            sys.exit(f"ERROR unparsed line from openroad: {line}")
    if not placed["complete"] or placed["die"] is None:
        sys.exit(f"ERROR incomplete dump of {odb}")
    return placed


def read_settings(config):
    if not os.path.isfile(config):
        sys.exit(f"ERROR cannot read {config}")
    settings = {}
    with open(config) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def runs(tokens):
    """Tokens with repeats folded, for a readable chain."""
    folded = []
    for token in tokens:
        if folded and folded[-1][0] == token:
            folded[-1][1] += 1
        else:
            folded.append([token, 1])
    return " ".join(token if count == 1 else f"{token}x{count}" for token, count in folded)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed database of tmr_store")
    parser.add_argument("--config", required=True, help="flow/tmr_store/config.mk")
    args = parser.parse_args()

    settings = read_settings(args.config)
    placed = read_placed(args.odb)
    report = Report()

    # Outline
    x0, y0, x1, y1 = placed["die"]
    width, height = x1 - x0, y1 - y0
    report.check(abs(width / height - RATIO) < 1e-4,
                 f"outline {width:.3f} x {height:.3f} um, ratio {width / height:.4f} (target {RATIO})")

    # Partitions and orientations
    blocks = {name: (orient, status, box) for name, kind, orient, status, box in placed["insts"] if kind == "block"}
    report.check(len(blocks) == PARTITIONS, f"{len(blocks)} partitions placed (target {PARTITIONS})")
    numbered = {}
    for name in blocks:
        match = re.search(r"(\d+)\D*$", name)
        if match:
            numbered[int(match.group(1))] = name
    report.check(sorted(numbered) == list(range(PARTITIONS)), "partitions numbered 0 to 7")
    middle = (y0 + y1) / 2
    for number, name in sorted(numbered.items()):
        orient, status, box = blocks[name]
        south = number < 4
        want = "R0" if south else "MX"
        in_row = box[3] <= middle if south else box[1] >= middle
        report.check(orient == want and in_row and status in ("FIRM", "LOCKED", "COVER"),
                     f"{name} {orient} {status} in the {'south' if south else 'north'} row (target {want}, fixed)")

    # Plain channels between neighbours in a row
    cells = [box for name, kind, orient, status, box in placed["insts"] if kind != "block"]
    hard = [box for kind, box in placed["blockages"] if kind == "hard"]
    for row in (range(0, 4), range(4, 8)):
        names = [numbered[n] for n in row if n in numbered]
        for left, right in zip(names, names[1:]):
            left_box, right_box = blocks[left][2], blocks[right][2]
            gap = right_box[0] - left_box[2]
            channel = (left_box[2], max(left_box[1], right_box[1]), right_box[0], min(left_box[3], right_box[3]))
            inside = sum(1 for box in cells if overlaps(box, channel))
            covered = any(b[0] <= channel[0] and b[2] >= channel[2] and b[1] <= channel[1] and b[3] >= channel[3]
                          for b in hard)
            report.check(0 < gap <= CHANNEL_LIMIT_UM and inside == 0 and covered,
                         f"channel {left}-{right} {gap:.3f} um, {inside} cells, "
                         f"{'blocked' if covered else 'not blocked'} (limit {CHANNEL_LIMIT_UM} um, no cells)")

    # Pin edges and layers
    unplaced = [name for name, shapes in placed["pins"].items() if any(layer == "NONE" for layer, _ in shapes)]
    report.check(not unplaced, f"{len(unplaced)} ports without a pin {unplaced[:5]}")
    edge_misses = []
    layer_misses = []
    for name, shapes in sorted(placed["pins"].items()):
        if name in ("VDD", "VSS"):
            continue
        rule = next(((edge, layers) for pattern, edge, layers in PIN_EDGES if re.match(pattern, name)), None)
        if rule is None:
            edge_misses.append(f"{name}: no edge rule")
            continue
        edge, layers = rule
        for layer, (px0, py0, px1, py1) in shapes:
            if layer == "NONE":
                continue
            on_edge = {"west": px0 <= x0 + 1e-3, "east": px1 >= x1 - 1e-3,
                       "south": py0 <= y0 + 1e-3, "north": py1 >= y1 - 1e-3}[edge]
            if not on_edge:
                edge_misses.append(f"{name}: not on the {edge} edge")
            if layer not in layers:
                layer_misses.append(f"{name}: {layer}")
            if name in CENTRED_PORTS and abs((px0 + px1) / 2 - (x0 + x1) / 2) > CENTRE_TOLERANCE_UM:
                edge_misses.append(f"{name}: not at the centre of the edge")
    report.check(not edge_misses, f"pin edges, {len(edge_misses)} misses {edge_misses[:5]}")
    report.check(not layer_misses, f"pin layers, {len(layer_misses)} misses {layer_misses[:5]}")

    # Routing layers of the flow
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    report.check(top == TOP_SIGNAL_LAYER, f"MAX_ROUTING_LAYER {top} (target {TOP_SIGNAL_LAYER})")
    report.check(bottom is not None and layer_number(bottom) is not None and layer_number(bottom) <= 2,
                 f"MIN_ROUTING_LAYER {bottom} (target M1 or M2)")
    high = [name for name, shapes in placed["pins"].items()
            if name not in ("VDD", "VSS") and any(layer_number(layer) and layer_number(layer) > 7
                                                  for layer, _ in shapes)]
    report.check(not high, f"{len(high)} signal pins above {TOP_SIGNAL_LAYER}")

    # Scan chains: u_part0 to u_part7 in floorplan order with a lockup latch between
    # neighbours, then a lockup latch and the top segment (on one chain, apb_pclk flops and
    # a second lockup latch ahead of the core_clk flops), then the port
    partitions = ["P:u_part0"] + [token for number in range(1, PARTITIONS) for token in ("L", f"P:u_part{number}")]
    lengths = []
    for chain in range(SCAN_CHAINS):
        tokens = placed["chains"].get(chain, ["missing"])
        core = tokens.count("F:core_clk")
        apb = tokens.count("F:apb_pclk")
        segment = (["F:apb_pclk"] * apb + ["L"] if apb else []) + ["F:core_clk"] * core
        ok = tokens == partitions + ["L"] + segment + ["O"]
        lengths.append(core + apb)
        report.check(ok and core > 0, f"chain {chain}: u_part0 to u_part7 behind lockup latches, then "
                     f"{apb} apb_pclk and {core} core_clk flops in its top segment"
                     + ("" if ok else f" (found {runs(tokens)})"))
    scan_flops, plain_flops = placed["flops"] if placed["flops"] else (0, 0)
    report.check(sum(lengths) == scan_flops and scan_flops > 0,
                 f"{sum(lengths)} of {scan_flops} scan flops on the chains")
    report.check(plain_flops == PLAIN_FLOPS, f"{plain_flops} flops off the chains (target {PLAIN_FLOPS})")
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / (sum(lengths) / len(lengths))
        report.check(spread <= CHAIN_SPREAD, f"top segments of {min(lengths)} to {max(lengths)} flops, "
                     f"spread {100 * spread:.1f}% (limit {100 * CHAIN_SPREAD:.0f}%)")

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
