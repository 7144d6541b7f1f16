# After global placement: port buffers to their pins, free the bus stages, stitch the scan
# chains, join new cells to the supplies

# The global placer pulls each port buffer towards its loads. In run t6 the buffer of
# expiry_ready stood 139.5 um from its pin, so the port's own driver took 140 ps over that
# wire at SS and the skid buffer's data registers missed setup by 34.9 ps. Each port buffer
# goes beside its pin; repair_design then buffers the wire to the loads.
proc port_buffers_to_pins {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
      set master [$inst getMaster]
      set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $x $y
      incr moved
    }
  }
  utl::info FLW 894 "$moved port buffers set beside their pins"
}
port_buffers_to_pins

source $::env(TOP_FLOW_DIR)/bus_release.tcl
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl
global_connect
