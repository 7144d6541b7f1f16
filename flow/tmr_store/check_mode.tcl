# One mode's constraints on the placed top, in a session of its own

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

# An object query that finds nothing stops the session, unless it says -quiet
foreach finder {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$finder ::any_$finder
  proc ::$finder {args} [string map [list FINDER $finder] {
    set found [uplevel 1 [list ::any_FINDER {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      error "FINDER $args matches nothing"
    }
    return $found
  }]
}
if {[catch {uplevel #0 [list source $::env(CHECK_SDC)]} message]} {
  puts "CHECK FAIL $::env(CHECK_SDC): $message"
  exit 1
}

# The asynchronous reset pins are bounded by set_max_delay alone, without an input delay
set missing $::env(OBJECTS_DIR)/check_input_delay.txt
check_setup -verbose -no_input_delay > $missing
set undelayed {}
set handle [open $missing]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> port] && $port ni $::env(ASYNC_INPUTS)} {
    lappend undelayed $port
  }
}
close $handle
if {[llength $undelayed]} {
  puts "CHECK FAIL $::env(CHECK_SDC): inputs without set_input_delay: $undelayed"
  exit 1
}

# Scan outputs have no driver with a timing arc until the chains are stitched after placement,
# so they are left out of the endpoint count until then
set free $::env(OBJECTS_DIR)/check_endpoints.txt
check_setup -verbose -unconstrained_endpoints > $free
set unconstrained {}
set handle [open $free]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
    set inserted 0
    foreach pattern $::env(INSERTED_PORTS) {
      if {[string match $pattern $endpoint]} {
        set inserted 1
      }
    }
    if {!$inserted} {
      lappend unconstrained $endpoint
    }
  }
}
close $handle

# In shift mode OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1 (scan_en), so the registers behind it stay untimed there. Sign-off times them, and
# this session only counts such endpoints in that mode.
if {[llength $unconstrained]} {
  if {$::env(CHECK_ENDPOINTS)} {
    puts "CHECK FAIL $::env(CHECK_SDC): [llength $unconstrained] unconstrained endpoints, [lrange $unconstrained 0 9]"
    exit 1
  }
  puts "CHECK NOTE $::env(CHECK_SDC): [llength $unconstrained] unconstrained endpoints"
}
if {![check_setup -verbose -no_output_delay -multiple_clock -no_clock -loops -generated_clocks]} {
  puts "CHECK FAIL $::env(CHECK_SDC): check_setup reports the problems above"
  exit 1
}
puts "CHECK PASS $::env(CHECK_SDC)"
