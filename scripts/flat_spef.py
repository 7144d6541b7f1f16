#!/usr/bin/env python3
"""Join the top's and the partitions' parasitics of every net that crosses a partition pin.

OpenSTA keeps one parasitic network for a net across the hierarchy. With the partition's
SPEF read for each copy (read_spef -path) and the top's read after it, a net through a
partition pin took the top's network alone: the loads or the driver inside the partition
were missing from it, and their wire delay read as zero. In run t6 that made a partition's
scan output reach its lockup latch 53 ps early, and flat timing read a hold miss of -68.5 ps
where the partition's view gave +52.2 ps.

This script writes the top's SPEF again with each such net joined to the partition side of
every pin it crosses: the partition's network of that port, its internal pins named through
the instance (u_part4/scan_out_buffer_4:Y), joined at the pin's node. Coupling capacitors
become grounded ones, as OpenSTA's read_spef treats them by default. Nets that touch no
partition pin are written as they were, with names in full.
"""

import argparse
import re
import sys


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conns = []  # (kind, node, rest of line)
        self.caps = []  # (node, other node or None, value)
        self.res = []  # (node, node, value)


def parse(path):
    """Header lines, port lines, name map and nets of one SPEF, names resolved."""
    names = {}
    header = []
    ports = []
    nets = []
    section = "header"
    net = None
    part = None

    def resolve(token):
        # *12:Y, *12 or a plain name; the part after the last ':' is a pin or node index
        if token.startswith("*"):
            base, sep, suffix = token[1:].partition(":")
            key = "*" + base
            if key not in names:
                raise ValueError(f"{path}: no name for {token}")
            return names[key] + sep + suffix
        return token

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            try:
                if section == "header":
                    if text == "*NAME_MAP":
                        section = "map"
                    elif text == "*PORTS":
                        section = "ports"
                    elif text.startswith("*D_NET"):
                        section = "nets"
                    else:
                        header.append(text)
                        continue
                if section == "map":
                    if text == "*NAME_MAP":
                        continue
                    if text == "*PORTS":
                        section = "ports"
                        continue
                    if text.startswith("*D_NET"):
                        section = "nets"
                    else:
                        key, value = text.split(None, 1)
                        names[key] = value
                        continue
                if section == "ports":
                    if text == "*PORTS":
                        continue
                    if text.startswith("*D_NET"):
                        section = "nets"
                    else:
                        ports.append(text)
                        continue
                # nets
                fields = text.split()
                if fields[0] == "*D_NET":
                    net = Net(resolve(fields[1]), float(fields[2]))
                    nets.append(net)
                    part = None
                elif fields[0] in ("*CONN", "*CAP", "*RES"):
                    part = fields[0]
                elif fields[0] == "*END":
                    net = None
                    part = None
                elif part == "*CONN" and fields[0] in ("*I", "*P"):
                    net.conns.append((fields[0], resolve(fields[1]), " ".join(fields[2:])))
                elif part == "*CAP" and len(fields) == 3:
                    net.caps.append((resolve(fields[1]), None, float(fields[2])))
                elif part == "*CAP" and len(fields) == 4:
                    net.caps.append((resolve(fields[1]), resolve(fields[2]), float(fields[3])))
                elif part == "*RES" and len(fields) == 4:
                    net.res.append((resolve(fields[1]), resolve(fields[2]), float(fields[3])))
                else:
                    raise ValueError(f"{path}:{number}: unparsed line: {text}")
            except (ValueError, IndexError, AttributeError) as error:
                sys.exit(f"ERROR {path}:{number}: {error}")
    if not nets:
        sys.exit(f"ERROR {path}: no nets")
    return header, ports, nets


def own_node(net, node):
    return node.startswith(net.name + ":") or node in {conn[1] for conn in net.conns}


def grounded(net, rename):
    """The net's capacitors, coupling ones grounded on its own node, nodes renamed."""
    caps = []
    for node, other, value in net.caps:
        if other is not None and not own_node(net, node):
            node = other
        caps.append((rename(node), value))
    return caps


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--partition", required=True, help="the partition's SPEF")
    parser.add_argument("--cell", default="tmr_partition", help="the partition's cell name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, ports, top_nets = parse(args.top)
    _, partition_ports, partition_nets = parse(args.partition)
    port_names = {line.split()[0] for line in partition_ports}
    if not port_names:
        sys.exit(f"ERROR {args.partition}: no ports")

    # the partition's network of each port
    port_net = {}
    for net in partition_nets:
        for kind, node, _ in net.conns:
            if kind == "*P":
                port_net[node] = net
    missing = sorted(port_names - set(port_net))
    instances = {conn[1].rpartition(":")[0] for net in top_nets for conn in net.conns
                 if conn[0] == "*I" and conn[2].split()[-1:] == [args.cell]}
    if not instances:
        sys.exit(f"ERROR {args.top}: no pin of a {args.cell} instance")

    joined = 0
    written = 0
    with open(args.out, "w") as out:
        for line in header:
            out.write(line + "\n")
        out.write("\n*PORTS\n")
        for line in ports:
            out.write(line + "\n")
        out.write("\n")
        for net in top_nets:
            crossings = []
            for kind, node, rest in net.conns:
                instance, _, pin = node.rpartition(":")
                if kind == "*I" and instance in instances:
                    if pin not in port_names:
                        sys.exit(f"ERROR {net.name} reaches {node}, which is no port of the partition")
                    # a port that nothing inside reads has no network of its own there
                    crossings.append((instance, pin))
            if not crossings:
                rename = lambda node: node
                conns = net.conns
                caps = grounded(net, rename)
                res = net.res
                total = net.total
            else:
                joined += 1
                junction = {}
                for index, (instance, pin) in enumerate(crossings):
                    junction[f"{instance}:{pin}"] = f"{net.name}:{900000 + index}"
                rename_top = lambda node: junction.get(node, node)
                conns = [conn for conn in net.conns if conn[1] not in junction]
                caps = grounded(net, rename_top)
                res = [(rename_top(a), rename_top(b), value) for a, b, value in net.res]
                total = net.total
                for index, (instance, pin) in enumerate(crossings):
                    if pin not in port_net:
                        continue
                    inner = port_net[pin]
                    base = 1000000 * (index + 1)

                    def rename_inner(node, inner=inner, instance=instance, pin=pin, base=base):
                        if node == pin:
                            return junction[f"{instance}:{pin}"]
                        if node.startswith(inner.name + ":"):
                            return f"{net.name}:{base + int(node.rsplit(':', 1)[1])}"
                        return f"{instance}/{node}"

                    for kind, node, rest in inner.conns:
                        if kind == "*P":
                            if node != pin:
                                sys.exit(f"ERROR {inner.name} of the partition joins ports {pin} and {node}")
                            continue
                        conns.append((kind, rename_inner(node), rest))
                    caps += grounded(inner, rename_inner)
                    res += [(rename_inner(a), rename_inner(b), value) for a, b, value in inner.res]
                    total += inner.total
            out.write(f"*D_NET {net.name} {total:g}\n*CONN\n")
            for kind, node, rest in conns:
                out.write(f"{kind} {node} {rest}\n")
            out.write("*CAP\n")
            for index, (node, value) in enumerate(caps, 1):
                out.write(f"{index} {node} {value:g}\n")
            out.write("*RES\n")
            for index, (a, b, value) in enumerate(res, 1):
                out.write(f"{index} {a} {b} {value:g}\n")
            out.write("*END\n\n")
            written += 1
    print(f"flat_spef: {written} top nets written, {joined} joined across the pins of "
          f"{len(instances)} {args.cell} instances; partition ports without a net: {len(missing)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
