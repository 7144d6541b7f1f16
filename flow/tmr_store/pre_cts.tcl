# Before the tree: clock wire model, and the through bus's first stage taken off core_clk

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 (19 ohm/um)
set_wire_rc -clock -layer M5

# The first bus stage stands at the west end of the strip, the tree's farthest leaves from
# the root at the south centre. On the stock tree of run t4 it was clocked 39 to 54 ps after
# the registers' mean at FF, where the port budgets count from, so every bus input needed
# about 100 ps of hold buffers, which then missed setup at SS. Its clock pins leave core_clk
# here and get a branch of their own in post_cts.tcl, tuned to lead the mean.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set ::bus_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set name [[$iterm getInst] getName]
  if {[string match $::env(TOP_EARLY_REGISTERS) $name] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend ::bus_clock_pins $name
  }
}
set bus_width [llength [get_ports rxbus_in*]]
if {[llength $::bus_clock_pins] != $bus_width} {
  utl::error FLW 883 "expected $bus_width first-stage bus registers on core_clk, found [llength $::bus_clock_pins]"
}
foreach name $::bus_clock_pins {
  [[$block findInst $name] findITerm CLK] disconnect
}
utl::info FLW 884 "[llength $::bus_clock_pins] first-stage bus clock pins taken off core_clk for the tree"

# Registers and latches in the channels between the partition rows and the die's south and
# north edges (the APB bridge, the reset synchronizers, u_regs's counters). The stock tree
# fed them from leaves in the strip: in run t6 the leaf net of u_regs.dropped_count ran 130
# um down the channel, and three port registers were clocked 107 to 128 ps after the mean.
# Their clock pins leave core_clk here and get a branch of their own in post_cts.tcl.
set south_edge 0
set north_edge [[$block getDieArea] yMax]
set partition_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_rows [[$inst getBBox] yMin] [[$inst getBBox] yMax]
  }
}
set south_edge [tcl::mathfunc::min {*}$partition_rows]
set north_edge [tcl::mathfunc::max {*}$partition_rows]
set ::edge_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match ICG* $master]} continue
  set y [lindex [$inst getLocation] 1]
  if {$y < $south_edge || $y > $north_edge} {
    lappend ::edge_clock_pins [$inst getName]
  }
}
foreach name $::edge_clock_pins {
  [[$block findInst $name] findITerm CLK] disconnect
}
utl::info FLW 890 "[llength $::edge_clock_pins] clock pins in the edge channels taken off core_clk for the tree"
