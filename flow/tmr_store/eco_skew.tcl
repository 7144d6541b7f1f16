# Port skew on the routed top: SKEW_FROM to 7_skew
#
# Sign-off holds every register on a port path within 5% of the period of the registers'
# mean clock arrival, at each corner. A port register that sign-off's extraction puts later
# than SKEW_TARGET ps after the mean, in the mode and corner of this session, gets the LVT
# cells of its clock path made SLVT, one at a time from the register upward, until it is
# within the target. Only cells with at most SKEW_CONE register sinks below them are taken,
# so that the rest of the tree keeps its timing. An SLVT cell shares its LVT twin's
# footprint and shapes, which the stage checks for each cell, so every wire stays. In run
# t13 the one port register over the limit was the last flop of chain 4's top segment,
# which drives scan_out[4] from a clock-gated branch 61.8 ps after the mean at SS; its
# slot's two buffers and clock gate and the leaf above them (84 registers) took it to
# 42.1 ps, and the next cell up clocks 699. With no register over the target the stage
# writes 7_skew unchanged.
#
# SKEW_FROM     stage read (7_route, the routing repair's database)
# SKEW_SPEF     sign-off's SPEF of the session's corner
# REPORT_SDC    the mode's constraints
# SKEW_TARGET   ps after the mean that a port register may stand
# SKEW_CONE     register sinks that a swapped cell may have below it
# SKEW_HELD     the clock ports and the inputs that the mode holds by case analysis

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common eco_stage.tcl]
load_design $::env(SKEW_FROM).odb 6_final.sdc
if {[llength [sta::scenes]] != 1} {
  error "the stage needs one corner a session, found scenes [sta::scenes]"
}
set ::scene [lindex [sta::scenes] 0]
set scene $::scene
set db [ord::get_db]
set block [ord::get_db_block]
foreach flavour {R SL} {
  set lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  if {[$db findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef -library $lef
  }
}
read_spef $::env(SKEW_SPEF)
set ::clock_tree_built 1
source $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "the stage reads times in ps, the session's unit is [sta::unit_scale time] s"
}

proc arrival {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $arrivals core_clk $::scene]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $arrivals core_clk $::scene]]
}

# register sinks below a clock-tree cell
proc cone_sinks {inst} {
  set output [expr {[$inst findITerm Y] ne "NULL" ? [$inst findITerm Y] : [$inst findITerm GCLK]}]
  set net [$output getNet]
  set count 0
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[regexp {^(BUF|INV|HB|ICG)} [[$load getMaster] getName]]} {
      incr count [cone_sinks $load]
    } elseif {![string match clkload* [$load getName]]} {
      incr count
    }
  }
  return $count
}

# The clock-path cells of a register, nearest first
proc clock_path {inst} {
  set cells {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB|ICG)} [[$driver getMaster] getName]]} break
    lappend cells $driver
    set input [expr {[$driver findITerm A] ne "NULL" ? [$driver findITerm A] : [$driver findITerm CLK]}]
    set net [$input getNet]
  }
  return $cells
}

# Port registers: those that drive an output port or take an input port through logic, by the
# netlist's connections (the clock ports and the inputs that the mode holds by case analysis,
# SKEW_HELD, aside), then those of them later than the target
set ports_in [lmap port [all_inputs] {expr {[get_full_name $port] in $::env(SKEW_HELD) ? [continue] : $port}}]
set near_ports [dict create]
foreach cell [concat [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells] \
                [get_fanout -from $ports_in -flat -endpoints_only -only_cells]] {
  dict set near_ports [get_full_name $cell] 1
}
set mean [mean_clock_arrival core_clk $scene]
set port_registers {}
dict for {name -} $near_ports {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [sta::sta_to_db_inst [get_cells $name]]
  }
  if {[[$inst getMaster] isBlock] || [string match $::env(TOP_EARLY_REGISTERS) [$inst getName]]} continue
  if {![regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]]} continue
  set time [arrival $name/CLK]
  if {$time ne "" && $time - $mean > $::env(SKEW_TARGET)} {
    lappend port_registers [list $name/CLK [$inst getName] [expr {$time - $mean}]]
  }
}
utl::info FLW 828 [format "mean %.1f ps; %d registers on port paths, %d of them over %s ps after it" \
  $mean [dict size $near_ports] [llength $port_registers] $::env(SKEW_TARGET)]

set swapped 0
foreach entry $port_registers {
  lassign $entry pin name offset
  set inst [$block findInst $name]
  set before $offset
  foreach cell [clock_path $inst] {
    if {$offset <= $::env(SKEW_TARGET)} break
    set old [$cell getMaster]
    if {![regexp {^(.*)_ASAP7_75t_L$} [$old getName] -> base]} continue
    if {[cone_sinks $cell] > $::env(SKEW_CONE)} {
      puts "SKEW: $name: [$cell getName] clocks [cone_sinks $cell] registers, more than $::env(SKEW_CONE)"
      break
    }
    set new [$db findMaster ${base}_ASAP7_75t_SL]
    if {$new eq "NULL" || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight] ||
        [shapes_of $old] ne [shapes_of $new]} {
      error "no SLVT twin of [$old getName] with its footprint and shapes for [$cell getName]"
    }
    $cell swapMaster $new
    incr swapped
    sta::find_timing_cmd 0
    set offset [expr {[arrival $pin] - [mean_clock_arrival core_clk $scene]}]
    puts [format "SKEW: %s: %s %s -> %s, %+.1f ps after the mean" $name [$cell getName] [$old getName] [$new getName] $offset]
  }
  puts [format "SKEW: %s: %+.1f ps -> %+.1f ps after the mean%s" $name $before $offset \
    [expr {$offset > $::env(SKEW_TARGET) ? ", over the target" : ""}]]
}
utl::info FLW 829 "$swapped clock-path cells made SLVT"

eco_write_stage 7_skew
utl::info FLW 830 "7_skew written"
