# Memory clocks off core_clk while the tree is built

# The tree builder puts register files on a macro tree of their own, clocked
# far from the flops. Their rclk pins and the inputs of the write-clock
# inverters leave core_clk here and join the finished register tree in
# post_cts.tcl, at a point that leads the flops.

set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]

set ::memory_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {($master eq "fakeregfile_64x64" && $pin eq "rclk") ||
      ([string match INV* $master] && [string match *write_clk [[[$inst findITerm Y] getNet] getName]])} {
    lappend ::memory_clock_pins [list [$inst getName] $pin]
  }
}
if {[llength $::memory_clock_pins] != 32} {
  utl::error FLW 961 "expected 16 rclk pins and 16 write-clock inverters on core_clk, found [llength $::memory_clock_pins]"
}
foreach entry $::memory_clock_pins {
  lassign $entry name pin
  [[$block findInst $name] findITerm $pin] disconnect
}
utl::info FLW 962 "[llength $::memory_clock_pins] memory clock pins taken off core_clk for the tree"
