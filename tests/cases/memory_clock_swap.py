#!/usr/bin/env python3
"""Copy of a partition database with one memory's clocks rewired, a bad input for check_clock_tree.tcl."""

import sys

import odb

USAGE = "usage: openroad -no_init -no_splash -exit -python memory_clock_swap.py IN.odb OUT.odb"

if len(sys.argv) != 3:
    sys.exit(USAGE)

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

memories = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_64x64"),
                  key=lambda inst: inst.getName())
if not memories:
    sys.exit("memory_clock_swap: no memory in the database")
memory = memories[0]
read_clock = memory.findITerm("rclk")
write_clock = memory.findITerm("wclk")
read_net = read_clock.getNet()


def flop_clocks(net):
    return sum(1 for iterm in net.getITerms()
               if iterm.getMTerm().getName() == "CLK" and iterm.getInst().getMaster().getName().startswith("SDFH"))


leaf = max((net for net in block.getNets() if net.getSigType() == "CLOCK"), key=flop_clocks)
if flop_clocks(leaf) == 0:
    sys.exit("memory_clock_swap: no register leaf net found")

# rclk goes to the busiest register leaf, so it no longer leads the flops, and
# wclk to the old rclk net, off the inverted branch.
read_clock.disconnect()
read_clock.connect(leaf)
write_clock.disconnect()
write_clock.connect(read_net)
odb.write_db(db, sys.argv[2])
print(f"memory_clock_swap: {memory.getName()} rclk on {leaf.getName()}, wclk on {read_net.getName()}")
