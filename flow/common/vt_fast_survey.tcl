# Survey for the SLVT swaps of a routed partition (eco_vt_fast.tcl), one mode and one
# corner a session, on sign-off's extraction of the stage read
#
# FAST_FROM          stage read
# FAST_SPEF          sign-off's SPEF of the session's corner
# REPORT_SDC         the mode's constraints
# FAST_ROLE          setup (a slow session) or hold (a fast session)
# FAST_SETUP_MARGIN  ps: setup endpoints under this slack are listed (setup role)
# FAST_SLEW_TARGET   ps: pins over this slew are listed (setup role)
# FAST_CANDIDATES    surveys of the setup role, whose cells get their hold slack here (hold role)
# FAST_OUT           the survey written here
#
# Lines of the setup role:
#   'setup <endpoint> <slack> <cell> ...'  a setup endpoint under the margin with the LVT
#                                         cells of its worst path, registers left out
#   'slew <pin> <slew> <driver>'          a pin over the target and the cell driving its net
#   'capture <register> <slack>'          the register of a setup endpoint above, with the
#                                         worst setup slack of the paths that it launches
# Lines of the hold role:
#   'hold <cell> <slack>'                 the worst hold slack through any pin of a cell,
#                                         or 'none' where no constrained path runs through it
#   'holdin <register> <pin> <slack>'     for a register of a 'capture' line, the worst hold
#                                         slack of the paths that end at one of its data pins

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_stage.tcl]
eco_timing_session $::env(FAST_FROM) $::env(FAST_SPEF) $::env(REPORT_SDC)

proc is_lvt_logic {cell} {
  return [expr {$cell ne "NULL" && [string match *_ASAP7_75t_L [$cell name]] &&
                ![regexp {^(SDF|DFF|DLL|DHL|ICG)} [$cell name]]}]
}

set handle [open $::env(FAST_OUT) w]
switch $::env(FAST_ROLE) {
  setup {
    # A later path search frees the paths of an earlier one, so each search's figures are
    # taken before the next: the registers' own searches follow the whole list (a search
    # inside the loop crashed the timer in PathExpanded, pw6's third round).
    set count 0
    set registers {}
    foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                    -slack_max $::env(FAST_SETUP_MARGIN) -sort_by_slack] {
      set on_path {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
        if {[is_lvt_logic [[$pin instance] liberty_cell]]} {
          lappend on_path [get_full_name [$pin instance]]
        }
      }
      set endpoint [get_property $path endpoint]
      puts $handle [format "setup %s %.2f %s" [get_full_name $endpoint] [get_property $path slack] $on_path]
      if {![$endpoint is_top_level_port] && [regexp {^(SDF|DFF)} [[[$endpoint instance] liberty_cell] name]]} {
        lappend registers [get_full_name [$endpoint instance]]
      }
      incr count
    }
    # the register that captures, with the worst setup slack of the paths it launches
    foreach flop [lsort -unique $registers] {
      set out [find_timing_paths -path_delay max -from [get_pins $flop/CLK] -group_path_count 1]
      set out_slack [expr {[llength $out] ? [format %.2f [get_property [lindex $out 0] slack]] : "none"}]
      puts $handle [format "capture %s %s" $flop $out_slack]
    }
    utl::info FLW 700 "$count setup endpoints under $::env(FAST_SETUP_MARGIN) ps"

    # every pin over the target: the design limit is lowered to it for this report only
    set_max_transition $::env(FAST_SLEW_TARGET) [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins [dict create]
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin limit slew]} {
        dict set pins $pin $slew
      } elseif {[regexp {VIOLATED} $line]} {
        error "unreadable slew line: $line"
      }
    }
    dict for {pin slew} $pins {
      set driver ""
      foreach other [get_pins -of_objects [get_nets -of_objects [get_pins $pin]]] {
        if {[sta::pin_direction $other] eq "output"} {
          set driver [get_full_name [$other instance]]
        }
      }
      if {$driver eq ""} {
        # a port drives the net
        set driver "-"
      }
      puts $handle [format "slew %s %.1f %s" $pin $slew $driver]
    }
    utl::info FLW 701 "[dict size $pins] pins over $::env(FAST_SLEW_TARGET) ps of slew"
  }
  hold {
    set cells {}
    set captures {}
    foreach file $::env(FAST_CANDIDATES) {
      set source [open $file]
      foreach line [split [read $source] \n] {
        if {[string trim $line] eq ""} continue
        switch [lindex $line 0] {
          setup { lappend cells {*}[lrange $line 3 end] }
          slew { if {[lindex $line 3] ne "-"} { lappend cells [lindex $line 3] } }
          capture { lappend cells [lindex $line 1]; lappend captures [lindex $line 1] }
          default { error "unreadable line in $file: $line" }
        }
      }
      close $source
    }
    foreach cell [lsort -unique $cells] {
      set paths [find_timing_paths -path_delay min -through [get_pins $cell/*] -group_path_count 1]
      if {![llength $paths]} {
        puts $handle "hold $cell none"
      } else {
        puts $handle [format "hold %s %.2f" $cell [get_property [lindex $paths 0] slack]]
      }
    }
    # the hold of the paths that end at each data pin of a capturing register, which a later
    # clock there takes
    foreach flop [lsort -unique $captures] {
      foreach pin [get_pins $flop/*] {
        if {[sta::pin_direction $pin] ne "input" || [get_property $pin lib_pin_name] eq "CLK"} continue
        set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
        set slack [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}]
        puts $handle [format "holdin %s %s %s" $flop [get_property $pin lib_pin_name] $slack]
      }
    }
    utl::info FLW 702 "[llength [lsort -unique $cells]] cells surveyed for hold, [llength [lsort -unique $captures]] registers for the hold of their inputs"
  }
  default {
    error "FAST_ROLE is setup or hold, not $::env(FAST_ROLE)"
  }
}
close $handle
